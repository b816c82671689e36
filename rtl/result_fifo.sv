module result_fifo
  import reduce_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // picks reserve an entry and queue their tag
  input  logic                         pick_valid,
  input  logic [TAG_BITS-1:0]          pick_tag,
  output logic                         pick_enable,

  // partition result ports
  input  logic [PARTITION_COUNT-1:0]   result_valid,
  input  logic [FLIT_BITS-1:0]         result_data,

  // head, read at the edge that ends a cycle with head_read
  output logic                         head_valid_next,
  output logic [TAG_BITS-1:0]          head_tag,
  input  logic                         head_read,
  output logic [FLIT_BITS-1:0]         read_data,

  output logic                         empty,

  // memory self-test
  input  logic                         bist_select,
  input  logic                         bist_write,
  input  logic                         bist_read,
  input  logic [BIST_ADDRESS_BITS-1:0] bist_address,
  input  logic                         bist_invert,
  input  logic                         bist_checker,
  input  logic                         bist_clear,
  input  logic                         bist_final,
  output logic [PARTITION_COUNT-1:0]   fail
);

  logic [PARTITION_COUNT-1:0] input_valid;
  logic [SLICE_BITS-1:0]      input_data [PARTITION_COUNT];
  logic [TAG_BITS-1:0]        tags [RESULT_FIFO_DEPTH];
  logic [RESULT_FIFO_BITS-1:0] tag_write_pointer;
  logic [RESULT_FIFO_BITS-1:0] write_pointer;
  logic [RESULT_FIFO_BITS-1:0] read_pointer;
  logic [RESULT_FIFO_BITS-1:0] next_read_pointer;
  logic [RESULT_FIFO_BITS:0]  reserved_count;
  logic [RESULT_FIFO_BITS:0]  data_count;
  logic [RESULT_FIFO_BITS:0]  data_count_next;
  logic                       data_write;

  // result input register
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= '0;
    end else begin
      input_valid <= result_valid;
    end
  end

  for (genvar partition = 0; partition < PARTITION_COUNT; partition++) begin : g_input
    logic input_clk;

    clock_gate u_input_data_gate (
      .clk       (clk),
      .enable    (result_valid[partition]),
      .scan_en   (scan_en),
      .gated_clk (input_clk)
    );

    logic [SLICE_BITS-1:0] input_q;

    always_ff @(posedge input_clk) begin
      input_q <= result_data[SLICE_BITS*partition +: SLICE_BITS];
    end

    assign input_data[partition] = input_q;
  end

  // the partitions run in lockstep, and partition 0 paces the shared pointer
  assign data_write = input_valid[0];

  // tag queue in pick order, which is also result order
  // two entries to a gate, since a tag holds only seven bits
  for (genvar pair = 0; pair < RESULT_FIFO_DEPTH / 2; pair++) begin : g_tag_pair
    logic tag_clk;

    clock_gate u_tags_gate (
      .clk       (clk),
      .enable    (pick_valid && tag_write_pointer[RESULT_FIFO_BITS-1:1] == (RESULT_FIFO_BITS-1)'(pair)),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic [TAG_BITS-1:0] tag_q;

      always_ff @(posedge tag_clk) begin
        if (tag_write_pointer[0] == 1'(slot)) begin
          tag_q <= pick_tag;
        end
      end

      assign tags[2 * pair + slot] = tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write_pointer <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      reserved_count <= '0;
      data_count <= '0;
    end else begin
      if (pick_valid) begin
        tag_write_pointer <= tag_write_pointer + 1'b1;
      end
      if (data_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      reserved_count <= reserved_count + (RESULT_FIFO_BITS + 1)'(pick_valid) - (RESULT_FIFO_BITS + 1)'(head_read);
      data_count <= data_count_next;
    end
  end

  // a pick made this cycle is not yet counted
  assign pick_enable = 32'(reserved_count) + 32'(pick_valid) < RESULT_FIFO_DEPTH;

  assign data_count_next = data_count + (RESULT_FIFO_BITS + 1)'(data_write) - (RESULT_FIFO_BITS + 1)'(head_read);
  assign head_valid_next = !reset && data_count_next != '0;

  // head tag from a register, to keep the wide select off the metadata address path
  // an entry's tag is written at its pick, many cycles before its result arrives, so the
  // register is settled whenever the head holds data
  assign next_read_pointer = read_pointer + RESULT_FIFO_BITS'(head_read);

  always_ff @(posedge clk) begin
    head_tag <= tags[next_read_pointer];
  end

  assign empty = reserved_count == '0;

  // one macro below each partition
  memory_collar_1r1w #(
    .DEPTH (RESULT_FIFO_DEPTH),
    .WIDTH (SLICE_BITS)
  ) u_result_fifo0 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (input_valid[0]),
    .write_address (write_pointer),
    .write_data    (input_data[0]),
    .read_enable   (head_read),
    .read_address  (read_pointer),
    .read_data     (read_data[63:0]),
    .bist_select   (bist_select),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_invert   (bist_invert),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .bist_final    (bist_final),
    .fail          (fail[0])
  );

  memory_collar_1r1w #(
    .DEPTH (RESULT_FIFO_DEPTH),
    .WIDTH (SLICE_BITS)
  ) u_result_fifo1 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (input_valid[1]),
    .write_address (write_pointer),
    .write_data    (input_data[1]),
    .read_enable   (head_read),
    .read_address  (read_pointer),
    .read_data     (read_data[127:64]),
    .bist_select   (bist_select),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_invert   (bist_invert),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .bist_final    (bist_final),
    .fail          (fail[1])
  );

  memory_collar_1r1w #(
    .DEPTH (RESULT_FIFO_DEPTH),
    .WIDTH (SLICE_BITS)
  ) u_result_fifo2 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (input_valid[2]),
    .write_address (write_pointer),
    .write_data    (input_data[2]),
    .read_enable   (head_read),
    .read_address  (read_pointer),
    .read_data     (read_data[191:128]),
    .bist_select   (bist_select),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_invert   (bist_invert),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .bist_final    (bist_final),
    .fail          (fail[2])
  );

  memory_collar_1r1w #(
    .DEPTH (RESULT_FIFO_DEPTH),
    .WIDTH (SLICE_BITS)
  ) u_result_fifo3 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (input_valid[3]),
    .write_address (write_pointer),
    .write_data    (input_data[3]),
    .read_enable   (head_read),
    .read_address  (read_pointer),
    .read_data     (read_data[255:192]),
    .bist_select   (bist_select),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_invert   (bist_invert),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .bist_final    (bist_final),
    .fail          (fail[3])
  );

endmodule
