module credit_counter
  import reduce_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic credit,
  input  logic consume,
  output logic available,
  output logic available_next
);

  logic                         credit_q;
  logic [CREDIT_COUNT_BITS-1:0] count;
  logic [CREDIT_COUNT_BITS-1:0] count_next;

  assign count_next = count + CREDIT_COUNT_BITS'(credit_q) - CREDIT_COUNT_BITS'(consume);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
      count <= '0;
    end else begin
      credit_q <= credit;
      count <= count_next;
    end
  end

  assign available = count != '0;

  // the count after this cycle's edge
  assign available_next = !reset && count_next != '0;

endmodule
