module bist_start_detect (
  input  logic clk,
  input  logic reset,
  input  logic start_toggle,
  input  logic trst_n,
  output logic start,
  output logic abort
);

  logic toggle_synced;
  logic tap_released;

  sync_2 u_toggle_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (start_toggle),
    .data_out (toggle_synced)
  );

  sync_2 u_trst_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (trst_n),
    .data_out (tap_released)
  );

  assign abort = !tap_released;

  // a TAP reset clears the toggle as it falls, and the two synchronizers can
  // resolve a cycle apart, so the toggle is delayed by two more stages to let
  // the reset be seen first and its change be ignored
  logic [1:0] toggle_delayed;
  logic       toggle_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      toggle_delayed  <= '0;
      toggle_previous <= 1'b0;
    end else begin
      toggle_delayed  <= {toggle_delayed[0], toggle_synced};
      toggle_previous <= toggle_delayed[1];
    end
  end

  // arm only once the synchronized level has reached the edge detector
  localparam int SETTLE_CYCLES = 7;

  logic [2:0] settle_count;
  logic       armed;

  always_ff @(posedge clk) begin
    if (reset || !tap_released) begin
      settle_count <= '0;
    end else if (!armed) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign armed = (settle_count == 3'(SETTLE_CYCLES));

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= armed & tap_released & (toggle_delayed[1] != toggle_previous);
    end
  end

endmodule
