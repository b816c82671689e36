module result_output
  import reduce_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // replies from the lookup, in request order
  input  logic                 reply_push,
  input  logic [63:0]          reply_info,
  input  logic [46:0]          reply_data,
  output logic                 reply_ready,

  // error results, pushed with their metadata write
  input  logic                 error_push,
  input  logic [TAG_BITS-1:0]  error_tag,
  output logic                 error_ready,

  // result FIFO head
  input  logic                 result_available_next,
  input  logic [TAG_BITS-1:0]  result_tag,
  output logic                 result_read,
  input  logic [FLIT_BITS-1:0] result_data,

  // tag metadata read port
  output logic                 metadata_read,
  output logic [TAG_BITS-1:0]  metadata_address,
  input  logic [63:0]          metadata_data,

  // result pins
  output logic                 res_valid,
  output logic [FLIT_BITS-1:0] res_data,
  output logic [63:0]          res_info,
  input  logic                 res_credit,

  // tag release to the tracker
  output logic                 release_valid,
  output logic [TAG_BITS-1:0]  release_tag,

  output logic                 empty
);

  localparam int REPLY_DEPTH = 2;
  localparam int ERROR_DEPTH = 4;
  localparam int SOURCE_RESULT = 0;
  localparam int SOURCE_ERROR = 1;
  localparam int SOURCE_REPLY = 2;

  logic [63:0]         reply_infos [REPLY_DEPTH];
  logic [46:0]         reply_datas [REPLY_DEPTH];
  logic                reply_write_pointer;
  logic                reply_read_pointer;
  logic [1:0]          reply_count;
  logic                reply_pop;

  logic [TAG_BITS-1:0] error_tags [ERROR_DEPTH];
  logic [1:0]          error_write_pointer;
  logic [1:0]          error_read_pointer;
  logic [2:0]          error_count;
  logic                error_pop;

  logic [2:0]          grant;
  logic [1:0]          last_source;
  logic [1:0]          source;
  logic                stage_valid;
  logic [1:0]          stage_source;
  logic [TAG_BITS-1:0] stage_tag;

  // reply queue, popped as the reply enters the output register
  always_ff @(posedge clk) begin
    if (reply_push) begin
      reply_infos[reply_write_pointer] <= reply_info;
      reply_datas[reply_write_pointer] <= reply_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_write_pointer <= 1'b0;
      reply_read_pointer <= 1'b0;
      reply_count <= '0;
    end else begin
      if (reply_push) begin
        reply_write_pointer <= !reply_write_pointer;
      end
      if (reply_pop) begin
        reply_read_pointer <= !reply_read_pointer;
      end
      reply_count <= reply_count + 2'(reply_push) - 2'(reply_pop);
    end
  end

  assign reply_ready = reply_count != 2'(REPLY_DEPTH);

  // error result queue, popped at its metadata read
  always_ff @(posedge clk) begin
    if (error_push) begin
      error_tags[error_write_pointer] <= error_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_write_pointer <= '0;
      error_read_pointer <= '0;
      error_count <= '0;
    end else begin
      if (error_push) begin
        error_write_pointer <= error_write_pointer + 1'b1;
      end
      if (error_pop) begin
        error_read_pointer <= error_read_pointer + 1'b1;
      end
      error_count <= error_count + 3'(error_push) - 3'(error_pop);
    end
  end

  // a push in flight takes a place that the lookup cannot see yet
  assign error_ready = error_count + 3'(error_push) < 3'(ERROR_DEPTH);

  // Round-robin choice among the three sources. It is made a cycle ahead, from the values that
  // the edge loads, so that the grant and the memory read enables behind it leave registers.
  // A reply waits while the one before it is still in the stage register, because the queue
  // head moves only then.
  typedef struct packed {
    logic [2:0] grant;
    logic [1:0] source;
  } choice_t;

  function automatic choice_t choose(input logic [1:0] last, input logic [2:0] ready, input logic credit);
    logic [1:0] candidate_source;
    choose.grant = '0;
    choose.source = last;
    for (int offset = 3; offset >= 1; offset--) begin
      candidate_source = 2'((32'(last) + offset) % 3);
      if (ready[candidate_source]) begin
        choose.grant = '0;
        choose.grant[candidate_source] = credit;
        choose.source = candidate_source;
      end
    end
  endfunction

  logic                credit_available_next;
  logic [2:0]          error_count_next;
  logic [1:0]          reply_count_next;
  logic [1:0]          stage_source_next;
  logic [1:0]          last_source_next;
  logic [2:0]          candidate_next;
  choice_t             choice_next;

  assign error_count_next = error_count + 3'(error_push) - 3'(error_pop);
  assign reply_count_next = reply_count + 2'(reply_push) - 2'(reply_pop);
  assign stage_source_next = grant != '0 ? source : stage_source;
  assign last_source_next = grant != '0 ? source : last_source;

  assign candidate_next[SOURCE_RESULT] = result_available_next;
  assign candidate_next[SOURCE_ERROR] = error_count_next != '0;
  assign candidate_next[SOURCE_REPLY] = reply_count_next != '0 && !(grant != '0 && stage_source_next == 2'(SOURCE_REPLY));
  assign choice_next = choose(last_source_next, candidate_next, credit_available_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
      source <= 2'(SOURCE_REPLY);
    end else begin
      grant <= choice_next.grant;
      source <= choice_next.source;
    end
  end

  assign result_read = grant[SOURCE_RESULT];
  assign error_pop = grant[SOURCE_ERROR];
  assign metadata_read = grant[SOURCE_RESULT] || grant[SOURCE_ERROR];
  assign metadata_address = grant[SOURCE_RESULT] ? result_tag : error_tags[error_read_pointer];

  credit_counter u_credit (
    .clk            (clk),
    .reset          (reset),
    .credit         (res_credit),
    .consume        (grant != '0),
    .available      (),
    .available_next (credit_available_next)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      last_source <= 2'(SOURCE_REPLY);
    end else begin
      last_source <= last_source_next;
    end
  end

  // stage register while the macros read
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      stage_source <= source;
      stage_tag <= metadata_address;
    end
  end

  assign reply_pop = stage_valid && stage_source == 2'(SOURCE_REPLY);

  // output register and release
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      res_valid <= stage_valid;
      release_valid <= stage_valid && stage_source != 2'(SOURCE_REPLY);
    end
  end

  logic res_info_clk;

  clock_gate u_res_info_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (res_info_clk)
  );

  // one gate for each partition's slice of the flit, since each slice's pins lie below its partition
  logic [FLIT_BITS-1:0] res_data_next;

  always_comb begin
    case (stage_source)
      2'(SOURCE_RESULT): res_data_next = result_data;
      2'(SOURCE_ERROR): res_data_next = '0;
      default: res_data_next = {{(FLIT_BITS - 47){1'b0}}, reply_datas[reply_read_pointer]};
    endcase
  end

  for (genvar slice = 0; slice < PARTITION_COUNT; slice++) begin : g_res_data
    logic res_data_clk;

    clock_gate u_res_data_gate (
      .clk       (clk),
      .enable    (stage_valid),
      .scan_en   (scan_en),
      .gated_clk (res_data_clk)
    );

    always_ff @(posedge res_data_clk) begin
      res_data[slice * SLICE_BITS +: SLICE_BITS] <= res_data_next[slice * SLICE_BITS +: SLICE_BITS];
    end
  end

  always_ff @(posedge res_info_clk) begin
    release_tag <= stage_tag;
    case (stage_source)
      2'(SOURCE_RESULT), 2'(SOURCE_ERROR): res_info <= metadata_data;
      default: res_info <= reply_infos[reply_read_pointer];
    endcase
  end

  assign empty = reply_count == '0 && error_count == '0 && !stage_valid;

endmodule
