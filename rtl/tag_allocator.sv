module tag_allocator
  import reduce_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                take,
  output logic                ready,
  output logic [TAG_BITS-1:0] tag,

  input  logic                offer,
  input  logic                give,
  input  logic [TAG_BITS-1:0] give_tag
);

  // tags not handed out since reset come from a counter ahead of the stored
  // list. This gives the order 0 to 127 after reset without a reset value on
  // every list entry.
  logic [TAG_BITS:0]   fresh;
  logic                fresh_left;

  logic [TAG_BITS-1:0] entry [TAG_COUNT];
  logic [TAG_BITS-1:0] read_pointer;
  logic [TAG_BITS-1:0] write_pointer;
  logic [TAG_BITS-1:0] stored;
  logic                stored_any;

  logic                refill;
  logic                pop;
  logic                bypass;
  logic                push;

  assign fresh_left = !fresh[TAG_BITS];
  assign stored_any = stored != '0;

  assign refill = take || !ready;
  assign pop = refill && !fresh_left && stored_any;
  assign bypass = refill && !fresh_left && !stored_any && give;
  assign push = give && !bypass;

  // head of the list, presented from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b1;
      tag <= '0;
      fresh <= (TAG_BITS+1)'(1);
    end else if (refill) begin
      if (fresh_left) begin
        ready <= 1'b1;
        tag <= fresh[TAG_BITS-1:0];
        fresh <= fresh + 1'b1;
      end else if (stored_any) begin
        ready <= 1'b1;
        tag <= entry[read_pointer];
      end else if (give) begin
        ready <= 1'b1;
        tag <= give_tag;
      end else begin
        ready <= 1'b0;
      end
    end
  end

  // released tags behind the head, written on every offered release because
  // the slot at the write pointer is always empty. Only push moves the
  // pointer, which keeps the release checks out of the 128 entry enables.
  // two entries to a gate, since an entry holds only seven bits
  for (genvar pair = 0; pair < TAG_COUNT / 2; pair++) begin : g_entry_pair
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (offer && write_pointer[TAG_BITS-1:1] == (TAG_BITS-1)'(pair)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic [TAG_BITS-1:0] entry_q;

      always_ff @(posedge entry_clk) begin
        if (write_pointer[0] == 1'(slot)) begin
          entry_q <= give_tag;
        end
      end

      assign entry[2 * pair + slot] = entry_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (push && !pop) begin
        stored <= stored + 1'b1;
      end else if (pop && !push) begin
        stored <= stored - 1'b1;
      end
    end
  end

endmodule
