module reduce_slice
  import reduce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // response channels
  input  logic                    rsp0_valid,
  input  logic [7:0]              rsp0_tag,
  input  logic [1:0]              rsp0_member,
  input  logic [FLIT_BITS-1:0]    rsp0_data,
  output logic                    rsp0_credit,
  input  logic                    rsp1_valid,
  input  logic [7:0]              rsp1_tag,
  input  logic [1:0]              rsp1_member,
  input  logic [FLIT_BITS-1:0]    rsp1_data,
  output logic                    rsp1_credit,

  // read-request channels
  output logic                    rrq0_valid,
  output logic [7:0]              rrq0_tag,
  output logic [1:0]              rrq0_member,
  output logic [DESTINATION_BITS-1:0] rrq0_destination,
  output logic [ADDRESS_BITS-1:0] rrq0_address,
  input  logic                    rrq0_credit,
  output logic                    rrq1_valid,
  output logic [7:0]              rrq1_tag,
  output logic [1:0]              rrq1_member,
  output logic [DESTINATION_BITS-1:0] rrq1_destination,
  output logic [ADDRESS_BITS-1:0] rrq1_address,
  input  logic                    rrq1_credit,

  // request channel
  input  logic                    req_valid,
  input  logic [63:0]             req_data,
  output logic                    req_credit,

  // result channel
  output logic                    res_valid,
  output logic [FLIT_BITS-1:0]    res_data,
  output logic [63:0]             res_info,
  input  logic                    res_credit,

  // test access port and scan
  input  logic                    tck,
  input  logic                    trst_n,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

endmodule
