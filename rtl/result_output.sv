module result_output
  import reduce_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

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
  input  logic                 result_available,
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

  logic                credit_available;
  logic [2:0]          candidate;
  logic [2:0]          grant;
  logic [1:0]          last_source;
  logic [1:0]          source;
  logic [1:0]          next_source;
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

  // round-robin choice among the three sources
  // a reply waits while the one before it is still in the stage register, because the queue
  // head moves only then
  assign candidate[SOURCE_RESULT] = result_available;
  assign candidate[SOURCE_ERROR] = error_count != '0;
  assign candidate[SOURCE_REPLY] = reply_count != '0 && !(stage_valid && stage_source == 2'(SOURCE_REPLY));

  always_comb begin
    grant = '0;
    source = last_source;
    for (int offset = 3; offset >= 1; offset--) begin
      next_source = 2'((32'(last_source) + offset) % 3);
      if (candidate[next_source]) begin
        grant = '0;
        grant[next_source] = credit_available;
        source = next_source;
      end
    end
  end

  assign result_read = grant[SOURCE_RESULT];
  assign error_pop = grant[SOURCE_ERROR];
  assign metadata_read = grant[SOURCE_RESULT] || grant[SOURCE_ERROR];
  assign metadata_address = grant[SOURCE_RESULT] ? result_tag : error_tags[error_read_pointer];

  credit_counter u_credit (
    .clk       (clk),
    .reset     (reset),
    .credit    (res_credit),
    .consume   (grant != '0),
    .available (credit_available)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      last_source <= 2'(SOURCE_REPLY);
    end else if (grant != '0) begin
      last_source <= source;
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

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      release_tag <= stage_tag;
      case (stage_source)
        2'(SOURCE_RESULT): begin
          res_data <= result_data;
          res_info <= metadata_data;
        end
        2'(SOURCE_ERROR): begin
          res_data <= '0;
          res_info <= metadata_data;
        end
        default: begin
          res_data <= {{(FLIT_BITS - 47){1'b0}}, reply_datas[reply_read_pointer]};
          res_info <= reply_infos[reply_read_pointer];
        end
      endcase
    end
  end

  assign empty = reply_count == '0 && error_count == '0 && !stage_valid;

endmodule
