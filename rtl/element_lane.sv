module element_lane
  import partition_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic [FIRST_LEVEL_ADDERS-1:0][15:0] first_augend,
  input  logic [FIRST_LEVEL_ADDERS-1:0][15:0] first_addend,
  input  logic [FIRST_LEVEL_ADDERS-1:0]       first_hold_select,
  input  logic                                second_hold_load,
  output logic [15:0]                         sum
);

  // member pairs
  logic [FIRST_LEVEL_ADDERS-1:0][31:0] first_sum;

  for (genvar adder = 0; adder < FIRST_LEVEL_ADDERS; adder++) begin : g_first_level
    fp32_adder #(
      .FRACTION_BITS (7)
    ) u_adder (
      .clk    (clk),
      .augend (first_augend[adder]),
      .addend (first_addend[adder]),
      .sum    (first_sum[adder])
    );
  end

  // the first pair of each quad waits for the second, which always leaves adder 0
  logic [31:0] first_hold;
  logic [31:0] first_hold_next;
  logic        first_hold_clk;

  clock_gate u_first_hold_gate (
    .clk       (clk),
    .enable    (|first_hold_select),
    .scan_en   (scan_en),
    .gated_clk (first_hold_clk)
  );

  always_comb begin
    first_hold_next = first_sum[0];
    for (int adder = 1; adder < FIRST_LEVEL_ADDERS; adder++) begin
      if (first_hold_select[adder]) begin
        first_hold_next = first_sum[adder];
      end
    end
  end

  always_ff @(posedge first_hold_clk) begin
    first_hold <= first_hold_next;
  end

  // quads
  logic [31:0] second_sum;
  logic [31:0] second_hold;

  fp32_adder u_second_level (
    .clk    (clk),
    .augend (first_hold),
    .addend (first_sum[0]),
    .sum    (second_sum)
  );

  logic        second_hold_clk;

  clock_gate u_second_hold_gate (
    .clk       (clk),
    .enable    (second_hold_load),
    .scan_en   (scan_en),
    .gated_clk (second_hold_clk)
  );

  always_ff @(posedge second_hold_clk) begin
    second_hold <= second_sum;
  end

  // all eight members
  logic [31:0] third_sum;

  fp32_adder u_third_level (
    .clk    (clk),
    .augend (second_hold),
    .addend (second_sum),
    .sum    (third_sum)
  );

  bf16_round u_round (
    .value   (third_sum),
    .rounded (sum)
  );

endmodule
