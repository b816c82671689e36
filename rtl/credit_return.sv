module credit_return
  import reduce_pkg::*;
#(
  parameter int CREDITS = 4
)
(
  input  logic clk,
  input  logic reset,
  input  logic release_credit,
  output logic credit
);

  localparam int OWED_BITS = $clog2(CREDITS + 2);
  localparam int DELAY_BITS = $clog2(CREDIT_START_DELAY);

  logic [DELAY_BITS-1:0] start_delay;
  logic [OWED_BITS-1:0]  owed;
  logic [OWED_BITS-1:0]  owed_released;
  logic [OWED_BITS-1:0]  owed_drained;
  logic                  started;

  // the whole grant is owed after reset and goes out once the start delay has run
  assign started = start_delay == '0;

  // the release input only selects between two prepared counts, which keeps the path from
  // the response pins short
  assign owed_released = started ? owed : owed + 1'b1;
  assign owed_drained = owed - OWED_BITS'(started && owed != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      start_delay <= DELAY_BITS'(CREDIT_START_DELAY - 1);
      owed <= OWED_BITS'(CREDITS);
      credit <= 1'b0;
    end else begin
      if (!started) begin
        start_delay <= start_delay - 1'b1;
      end
      owed <= release_credit ? owed_released : owed_drained;
      credit <= started && (owed != '0 || release_credit);
    end
  end

endmodule
