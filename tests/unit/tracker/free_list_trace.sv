module free_list_trace
  import reduce_pkg::*;
(
  input logic                 clk,
  input logic                 reset,
  input logic                 take,
  input logic                 offer,
  input logic                 give,
  input logic [TAG_BITS-1:0]  give_tag,
  input logic                 pop,
  input logic [TAG_BITS-1:0]  read_pointer,
  input logic [TAG_BITS-1:0]  write_pointer,
  input logic [TAG_BITS-1:0]  stored,
  input logic [TAG_BITS-1:0]  entry_11
);

  int allocations = 0;
  int writes = 0;
  int low_writes = 0;
  int reads = 0;
  int low_reads = 0;
  int pair_writes = 0;
  int stored_pair_writes = 0;
  int free_releases = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (take) allocations++;
      if (offer && !give) free_releases++;
      if (offer && write_pointer == 7'd11) begin
        writes++;
        if (!give_tag[6]) low_writes++;
      end
      if (offer && write_pointer == 7'd10) begin
        pair_writes++;
        if (read_pointer == 7'd11 && stored == 7'd127) stored_pair_writes++;
      end
      if (pop && read_pointer == 7'd11) begin
        reads++;
        if (!entry_11[6]) low_reads++;
      end
    end
  end

  final begin
    $display("free list trace: %0d allocations, entry 11 written %0d (%0d below 64), read %0d (%0d below 64), %0d releases at pointer 10 (%0d with entry 11 stored), %0d free-tag releases",
             allocations, writes, low_writes, reads, low_reads, pair_writes, stored_pair_writes, free_releases);
  end

endmodule

bind tag_tracker free_list_trace u_free_list_trace (
  .clk           (clk),
  .reset         (reset),
  .take          (alloc_take),
  .offer         (release_valid),
  .give          (release_taken),
  .give_tag      (release_tag),
  .pop           (u_allocator.pop),
  .read_pointer  (u_allocator.read_pointer),
  .write_pointer (u_allocator.write_pointer),
  .stored        (u_allocator.stored),
  .entry_11      (u_allocator.entry[11])
);
