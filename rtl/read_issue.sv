module read_issue
  import reduce_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // one entry per load-reduce with members on this channel
  input  logic                          push,
  input  logic [7:0]                    push_tag,
  input  logic [3:0]                    push_mask,
  input  logic [4*DESTINATION_BITS-1:0] push_destinations,
  input  logic [ADDRESS_BITS-1:0]       push_address,
  output logic                          push_ready,

  // read-request pins
  output logic                          rrq_valid,
  output logic [7:0]                    rrq_tag,
  output logic [1:0]                    rrq_member,
  output logic [DESTINATION_BITS-1:0]   rrq_destination,
  output logic [ADDRESS_BITS-1:0]       rrq_address,
  input  logic                          rrq_credit,

  output logic                          empty
);

  localparam int DEPTH = 2;

  logic [7:0]                    entry_tag [DEPTH];
  logic [3:0]                    entry_mask [DEPTH];
  logic [4*DESTINATION_BITS-1:0] entry_destinations [DEPTH];
  logic [ADDRESS_BITS-1:0]       entry_address [DEPTH];
  logic                          write_pointer;
  logic                          read_pointer;
  logic [1:0]                    count;

  logic [3:0]                    head_mask;
  logic [1:0]                    member;
  logic [3:0]                    member_bit;
  logic                          credit_available;
  logic                          issue;
  logic                          last;

  // member queue
  always_ff @(posedge clk) begin
    if (push) begin
      entry_tag[write_pointer] <= push_tag;
      entry_destinations[write_pointer] <= push_destinations;
      entry_address[write_pointer] <= push_address;
    end
  end

  // members still to read, cleared one by one at the head
  always_ff @(posedge clk) begin
    if (push) begin
      entry_mask[write_pointer] <= push_mask;
    end
    if (issue && !last) begin
      entry_mask[read_pointer] <= head_mask & ~member_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (issue && last) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(push) - 2'(issue && last);
    end
  end

  assign push_ready = count != 2'(DEPTH);
  assign empty = count == '0;

  // lowest member first
  assign head_mask = entry_mask[read_pointer];

  always_comb begin
    member = 2'd3;
    for (int index = 2; index >= 0; index--) begin
      if (head_mask[index]) begin
        member = 2'(index);
      end
    end
  end

  assign member_bit = 4'b0001 << member;
  assign last = (head_mask & ~member_bit) == '0;
  assign issue = !empty && credit_available;

  credit_counter u_credit (
    .clk            (clk),
    .reset          (reset),
    .credit         (rrq_credit),
    .consume        (issue),
    .available      (credit_available),
    .available_next ()
  );

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      rrq_valid <= 1'b0;
    end else begin
      rrq_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rrq_tag <= entry_tag[read_pointer];
      rrq_member <= member;
      rrq_destination <= entry_destinations[read_pointer][DESTINATION_BITS*member +: DESTINATION_BITS];
      rrq_address <= entry_address[read_pointer];
    end
  end

endmodule
