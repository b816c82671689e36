module sync_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic [2:0] stages;

  // asynchronous set, so reset asserts without a clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 3'b111;
    end else begin
      stages <= {stages[1:0], 1'b0};
    end
  end

  // scan test drives reset straight from the pin
  assign reset = test_mode ? !rst_n : stages[2];

endmodule
