module request_input
  import reduce_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // request pins
  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_credit,

  // to the lookup
  input  logic        hold_requests,
  input  logic        lookup_ready,
  output logic        packet_valid,
  output logic [63:0] packet,

  output logic        drop_responses
);

  localparam int POINTER_BITS = $clog2(REQUEST_CREDITS);
  localparam int QUIET_BITS = $clog2(RESPONSE_LIFETIME + 1);

  logic                    input_valid;
  logic [63:0]             input_data;
  logic [63:0]             entries [REQUEST_CREDITS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [QUIET_BITS-1:0]   quiet_count;
  logic                    dequeue;
  logic                    quiet;

  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      input_data <= req_data;
    end
  end

  // quiet period after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count <= QUIET_BITS'(RESPONSE_LIFETIME);
    end else if (quiet) begin
      quiet_count <= quiet_count - 1'b1;
    end
  end

  assign quiet = quiet_count != '0;

  // the tracker judges a flit one cycle after the pins, so its drop window lags by one
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_responses <= 1'b1;
    end else begin
      drop_responses <= quiet;
    end
  end

  // request FIFO, kept from overflowing by the request credits
  assign dequeue = count != '0 && !quiet && !hold_requests && lookup_ready;

  for (genvar entry = 0; entry < REQUEST_CREDITS; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_entries_gate (
      .clk       (clk),
      .enable    (input_valid && write_pointer == POINTER_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [63:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= input_data;
    end

    assign entries[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (dequeue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(input_valid) - (POINTER_BITS + 1)'(dequeue);
    end
  end

  assign packet_valid = dequeue;
  assign packet = entries[read_pointer];

  // credit return
  credit_return #(
    .CREDITS (REQUEST_CREDITS)
  ) u_credit (
    .clk            (clk),
    .reset          (reset),
    .release_credit (dequeue),
    .credit         (req_credit)
  );

endmodule
