module element_lane
  import partition_pkg::*;
(
  input  logic                                clk,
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

  always_ff @(posedge clk) begin
    for (int adder = 0; adder < FIRST_LEVEL_ADDERS; adder++) begin
      if (first_hold_select[adder]) begin
        first_hold <= first_sum[adder];
      end
    end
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

  always_ff @(posedge clk) begin
    if (second_hold_load) begin
      second_hold <= second_sum;
    end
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
