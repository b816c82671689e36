module reduce_partition
  import reduce_pkg::*;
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

endmodule
