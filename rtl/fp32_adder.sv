module fp32_adder #(
  parameter int FRACTION_BITS = 23
) (
  input  logic                     clk,
  input  logic [FRACTION_BITS+8:0] augend,
  input  logic [FRACTION_BITS+8:0] addend,
  output logic [31:0]              sum
);

  // narrower operands are binary32 values with trailing zero fraction bits, such as BF16
  localparam int SIGN = FRACTION_BITS + 8;
  localparam int PAD = 23 - FRACTION_BITS;

  logic [7:0] augend_exponent;
  logic [7:0] addend_exponent;
  logic [FRACTION_BITS-1:0] augend_fraction;
  logic [FRACTION_BITS-1:0] addend_fraction;

  assign augend_exponent = augend[SIGN-1 -: 8];
  assign addend_exponent = addend[SIGN-1 -: 8];
  assign augend_fraction = augend[FRACTION_BITS-1:0];
  assign addend_fraction = addend[FRACTION_BITS-1:0];

  // operand classes
  logic augend_subnormal;
  logic addend_subnormal;
  logic augend_special;
  logic addend_special;
  logic augend_nan;
  logic addend_nan;
  logic augend_infinite;
  logic addend_infinite;

  assign augend_subnormal = augend_exponent == 8'd0;
  assign addend_subnormal = addend_exponent == 8'd0;
  assign augend_special = &augend_exponent;
  assign addend_special = &addend_exponent;
  assign augend_nan = augend_special & |augend_fraction;
  assign addend_nan = addend_special & |addend_fraction;
  assign augend_infinite = augend_special & ~|augend_fraction;
  assign addend_infinite = addend_special & ~|addend_fraction;

  // order by magnitude
  logic swap;
  logic larger_sign_next;
  logic [FRACTION_BITS-1:0] larger_fraction;
  logic [FRACTION_BITS-1:0] smaller_fraction;
  logic larger_subnormal;
  logic smaller_subnormal;

  assign swap = addend[SIGN-1:0] > augend[SIGN-1:0];
  assign larger_sign_next = swap ? addend[SIGN] : augend[SIGN];
  assign larger_fraction = swap ? addend_fraction : augend_fraction;
  assign smaller_fraction = swap ? augend_fraction : addend_fraction;
  assign larger_subnormal = swap ? addend_subnormal : augend_subnormal;
  assign smaller_subnormal = swap ? augend_subnormal : addend_subnormal;

  // exponent distance, both ways ahead of the order
  logic [7:0] augend_scale;
  logic [7:0] addend_scale;
  logic [7:0] larger_scale;
  logic [7:0] forward_distance;
  logic [7:0] backward_distance;
  logic [7:0] distance;
  logic [4:0] shift;

  assign augend_scale = {augend_exponent[7:1], augend_exponent[0] | augend_subnormal};
  assign addend_scale = {addend_exponent[7:1], addend_exponent[0] | addend_subnormal};
  assign larger_scale = swap ? addend_scale : augend_scale;
  assign forward_distance = augend_scale - addend_scale;
  assign backward_distance = addend_scale - augend_scale;
  assign distance = swap ? backward_distance : forward_distance;

  // any distance past 26 leaves only the sticky bit, so 31 serves for all of them
  assign shift = |distance[7:5] ? 5'd31 : distance[4:0];

  // first stage register
  logic larger_sign;
  logic [FRACTION_BITS:0] larger_significand;
  logic [FRACTION_BITS:0] smaller_significand;
  logic [7:0] scale;
  logic [4:0] alignment;
  logic subtract;
  logic near;
  logic invalid;
  logic infinite;

  always_ff @(posedge clk) begin
    larger_sign <= larger_sign_next;
    larger_significand <= {~larger_subnormal, larger_fraction};
    smaller_significand <= {~smaller_subnormal, smaller_fraction};
    scale <= larger_scale;
    alignment <= shift;
    subtract <= augend[SIGN] ^ addend[SIGN];
    near <= ~|distance[7:1];
    invalid <= augend_nan | addend_nan | (augend_infinite & addend_infinite & (augend[SIGN] ^ addend[SIGN]));
    infinite <= augend_infinite | addend_infinite;
  end

  // alignment with guard, round and sticky bits
  logic [23:0] larger_full;
  logic [23:0] smaller_full;
  logic [49:0] aligned;
  logic sticky;

  assign larger_full = 24'(larger_significand) << PAD;
  assign smaller_full = 24'(smaller_significand) << PAD;
  assign aligned = {smaller_full, 26'd0} >> alignment;
  assign sticky = |aligned[23:0];

  // significand sum, never negative
  logic [27:0] total_next;

  assign total_next = {1'b0, larger_full, 3'd0} + ({1'b0, aligned[49:24], sticky} ^ {28{subtract}}) + {27'd0, subtract};

  // the mark stops a cancellation shift where the exponent would fall below its minimum
  logic [24:0] floor_mark_next;

  assign floor_mark_next = 25'h100_0000 >> (scale - 8'd1);

  // second stage register
  logic [27:0] total;
  logic [24:0] floor_mark;
  logic [7:0] sum_scale;
  logic sum_sign;
  logic sum_subtract;
  logic sum_near;
  logic sum_invalid;
  logic sum_infinite;

  always_ff @(posedge clk) begin
    total <= total_next;
    floor_mark <= floor_mark_next;
    sum_scale <= scale;
    sum_sign <= larger_sign;
    sum_subtract <= subtract;
    sum_near <= near;
    sum_invalid <= invalid;
    sum_infinite <= infinite;
  end

  // rounding path: at most one place of normalization
  logic carry;
  logic left;
  logic [23:0] round_significand;
  logic guard;
  logic round_sticky;
  logic [7:0] round_exponent;
  logic overflow;
  logic round_up;
  logic [30:0] rounded;

  assign carry = total[27];
  assign left = sum_subtract & ~sum_near & ~total[26];
  assign overflow = carry & (sum_scale == 8'd254);

  always_comb begin
    if (carry) begin
      round_significand = total[27:4];
      guard = total[3];
      round_sticky = |total[2:0];
      round_exponent = sum_scale + 8'd1;
    end else if (left) begin
      round_significand = total[25:2];
      guard = total[1];
      round_sticky = total[0];
      round_exponent = sum_scale - 8'd1;
    end else begin
      round_significand = total[26:3];
      guard = total[2];
      round_sticky = |total[1:0];
      round_exponent = sum_scale;
    end
  end

  // a carry out of the fraction moves the exponent on, up to infinity
  assign round_up = guard & (round_sticky | round_significand[0]);
  assign rounded = {round_exponent & {8{round_significand[23]}}, round_significand[22:0]} + {30'd0, round_up};

  // cancellation path: only at a distance of one place or less, and exact
  logic cancel;
  logic [24:0] difference;
  logic [24:0] marked;
  logic [4:0] cancel_shift;
  logic [23:0] normalized;
  logic [7:0] cancel_exponent;
  logic [30:0] cancelled;

  assign cancel = sum_subtract & sum_near & ~total[26];
  assign difference = total[26:2];
  assign marked = difference | floor_mark;

  always_comb begin
    cancel_shift = 5'd0;
    for (int position = 0; position < 25; position++) begin
      if (marked[position]) begin
        cancel_shift = 5'(24 - position);
      end
    end
  end

  assign normalized = 24'(difference << cancel_shift >> 1);
  assign cancel_exponent = sum_scale - {3'd0, cancel_shift};
  assign cancelled = {cancel_exponent & {8{normalized[23]}}, normalized[22:0]};

  // result select
  logic [31:0] result;

  always_comb begin
    if (sum_invalid) begin
      result = 32'h7FC0_0000;
    end else if (sum_infinite | overflow) begin
      result = {sum_sign, 8'hFF, 23'd0};
    end else if (cancel) begin
      result = {sum_sign & |difference, cancelled};
    end else begin
      result = {sum_sign, rounded};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
