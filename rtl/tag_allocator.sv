module tag_allocator
  import reduce_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 take,
  output logic                 ready,
  output logic [TAG_BITS-1:0]  tag,

  input  logic                 offer,
  input  logic                 give,
  input  logic [TAG_BITS-1:0]  give_tag,

  // tags that may start a life with their present generation
  input  logic [TAG_COUNT-1:0] reusable
);

  // tags not handed out since reset come from a counter ahead of the stored
  // list. This gives the order 0 to 127 after reset without a reset value on
  // every list entry.
  logic [TAG_BITS:0]   fresh;
  logic                fresh_left;

  logic                present;
  logic                head_reusable;

  logic [TAG_BITS-1:0] entry [TAG_COUNT];
  logic [TAG_BITS-1:0] read_pointer;
  logic [TAG_BITS-1:0] write_pointer;
  logic [TAG_BITS-1:0] stored;
  logic                stored_any;
  logic                stored_one;
  logic [TAG_BITS-1:0] next_tag;

  logic                refill;
  logic                pop;
  logic                bypass;
  logic                push;

  assign fresh_left = !fresh[TAG_BITS];
  assign stored_any = stored != '0;
  assign stored_one = stored == TAG_BITS'(1);

  assign refill = take || !present;
  assign pop = refill && !fresh_left && stored_any;
  assign bypass = refill && !fresh_left && !stored_any && give;
  assign push = give && !bypass;

  // head of the list, presented from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      present <= 1'b1;
      tag <= '0;
      fresh <= (TAG_BITS+1)'(1);
    end else if (refill) begin
      if (fresh_left) begin
        present <= 1'b1;
        tag <= fresh[TAG_BITS-1:0];
        fresh <= fresh + 1'b1;
      end else if (stored_any) begin
        present <= 1'b1;
        tag <= next_tag;
      end else if (give) begin
        present <= 1'b1;
        tag <= give_tag;
      end else begin
        present <= 1'b0;
      end
    end
  end

  // hold of the head, registered. A free tag can only become reusable, so a
  // lookup one cycle old errs towards holding. A tag never handed out since
  // reset is reusable, and a tag released straight to the head is looked up
  // in the next cycle, which keeps the release out of this path.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_reusable <= 1'b1;
    end else if (refill) begin
      head_reusable <= fresh_left || (stored_any && reusable[next_tag]);
    end else begin
      head_reusable <= reusable[tag];
    end
  end

  // the head waits while it is held; the list behind it keeps its order
  assign ready = present && head_reusable;

  // released tags behind the head, written on every offered release because
  // the slot at the write pointer is always empty. Only push moves the
  // pointer, which keeps the release checks out of the 128 entry enables.
  always_ff @(posedge clk) begin
    if (offer) begin
      entry[write_pointer] <= give_tag;
    end
  end

  // oldest stored tag, read a cycle ahead so that the head and its hold
  // take it from a register. A release into an empty list goes straight in.
  always_ff @(posedge clk) begin
    if (pop && !stored_one) begin
      next_tag <= entry[read_pointer + 1'b1];
    end else if (pop || !stored_any) begin
      next_tag <= give_tag;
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
