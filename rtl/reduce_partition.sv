module reduce_partition
  import reduce_pkg::*;
  import partition_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // response data slices, straight from the pins
  input  logic [SLICE_BITS-1:0]            rsp0_data,
  input  logic [SLICE_BITS-1:0]            rsp1_data,

  // reorder buffer write commands from the tag tracker
  input  logic                             rob_write0_valid,
  input  logic [TAG_BITS-1:0]              rob_write0_tag,
  input  logic [1:0]                       rob_write0_member,
  input  logic                             rob_write1_valid,
  input  logic [TAG_BITS-1:0]              rob_write1_tag,
  input  logic [1:0]                       rob_write1_member,

  // read command of a picked tag
  input  logic                             read_valid,
  input  logic [TAG_BITS-1:0]              read_tag,
  input  logic [MEMBER_COUNT-1:0]          read_mask,

  // summed slice
  output logic                             result_valid,
  output logic [SLICE_BITS-1:0]            result_data,

  // memory self-test
  input  logic                             bist_select,
  input  logic                             bist_write,
  input  logic                             bist_read,
  input  logic [BIST_ADDRESS_BITS-1:0]     bist_address,
  input  logic                             bist_invert,
  input  logic                             bist_checker,
  input  logic                             bist_clear,
  output logic [MEMBER_COUNT-1:0]          bist_fail,

  // scan
  input  logic                             scan_en,
  input  logic [PARTITION_SCAN_CHAINS-1:0] scan_in,
  output logic [PARTITION_SCAN_CHAINS-1:0] scan_out
);

  // reset, registered once more
  logic partition_reset;

  always_ff @(posedge clk) begin
    partition_reset <= reset;
  end

  // reorder buffer
  logic [MEMBER_COUNT-1:0] member_read_enable;
  logic [TAG_BITS-1:0] member_read_tag;
  logic [MEMBER_COUNT-1:0][SLICE_BITS-1:0] member_read_data;

  reorder_buffer u_reorder_buffer (
    .clk               (clk),
    .reset             (partition_reset),
    .scan_en           (scan_en),
    .rsp0_data         (rsp0_data),
    .rsp1_data         (rsp1_data),
    .rob_write0_valid  (rob_write0_valid),
    .rob_write0_tag    (rob_write0_tag),
    .rob_write0_member (rob_write0_member),
    .rob_write1_valid  (rob_write1_valid),
    .rob_write1_tag    (rob_write1_tag),
    .rob_write1_member (rob_write1_member),
    .read_enable       (member_read_enable),
    .read_tag          (member_read_tag),
    .read_data         (member_read_data),
    .bist_select       (bist_select),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_invert       (bist_invert),
    .bist_checker      (bist_checker),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail)
  );

  // read sequencing and first-level operands
  logic [FIRST_LEVEL_ADDERS-1:0][SLICE_BITS-1:0] first_augend;
  logic [FIRST_LEVEL_ADDERS-1:0][SLICE_BITS-1:0] first_addend;
  logic [FIRST_LEVEL_ADDERS-1:0] first_hold_select;
  logic second_hold_load;
  logic result_load;

  partition_read_sequencer u_read_sequencer (
    .clk                (clk),
    .reset              (partition_reset),
    .read_valid         (read_valid),
    .read_tag           (read_tag),
    .read_mask          (read_mask),
    .member_read_enable (member_read_enable),
    .member_read_tag    (member_read_tag),
    .member_read_data   (member_read_data),
    .first_augend       (first_augend),
    .first_addend       (first_addend),
    .first_hold_select  (first_hold_select),
    .second_hold_load   (second_hold_load),
    .result_load        (result_load)
  );

  // element lanes
  localparam int LANE_COUNT = SLICE_BITS / 16;

  logic [LANE_COUNT-1:0][15:0] lane_sum;

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    logic [FIRST_LEVEL_ADDERS-1:0][15:0] lane_augend;
    logic [FIRST_LEVEL_ADDERS-1:0][15:0] lane_addend;

    for (genvar adder = 0; adder < FIRST_LEVEL_ADDERS; adder++) begin : g_operand
      assign lane_augend[adder] = first_augend[adder][16 * lane +: 16];
      assign lane_addend[adder] = first_addend[adder][16 * lane +: 16];
    end

    element_lane u_lane (
      .clk               (clk),
      .scan_en           (scan_en),
      .first_augend      (lane_augend),
      .first_addend      (lane_addend),
      .first_hold_select (first_hold_select),
      .second_hold_load  (second_hold_load),
      .sum               (lane_sum[lane])
    );
  end

  // result register
  always_ff @(posedge clk) begin
    if (partition_reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= lane_sum;
  end

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
