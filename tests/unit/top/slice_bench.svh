  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // slice pins, with the TAP and scan_en driven by the testbench
  logic                        rsp_valid [2];
  logic [7:0]                  rsp_tag [2];
  logic [1:0]                  rsp_member [2];
  logic [FLIT_BITS-1:0]        rsp_data [2];
  logic                        rsp_credit [2];
  logic                        rrq_valid [2];
  logic [7:0]                  rrq_tag [2];
  logic [1:0]                  rrq_member [2];
  logic [DESTINATION_BITS-1:0] rrq_destination [2];
  logic [ADDRESS_BITS-1:0]     rrq_address [2];
  logic                        rrq_credit [2];
  logic                        req_valid = 1'b0;
  logic [63:0]                 req_data = '0;
  logic                        req_credit;
  logic                        res_valid;
  logic [FLIT_BITS-1:0]        res_data;
  logic [63:0]                 res_info;
  logic                        res_credit = 1'b0;
  logic [SCAN_CHAINS-1:0]      scan_out;

  reduce_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rsp0_valid       (rsp_valid[0]),
    .rsp0_tag         (rsp_tag[0]),
    .rsp0_member      (rsp_member[0]),
    .rsp0_data        (rsp_data[0]),
    .rsp0_credit      (rsp_credit[0]),
    .rsp1_valid       (rsp_valid[1]),
    .rsp1_tag         (rsp_tag[1]),
    .rsp1_member      (rsp_member[1]),
    .rsp1_data        (rsp_data[1]),
    .rsp1_credit      (rsp_credit[1]),
    .rrq0_valid       (rrq_valid[0]),
    .rrq0_tag         (rrq_tag[0]),
    .rrq0_member      (rrq_member[0]),
    .rrq0_destination (rrq_destination[0]),
    .rrq0_address     (rrq_address[0]),
    .rrq0_credit      (rrq_credit[0]),
    .rrq1_valid       (rrq_valid[1]),
    .rrq1_tag         (rrq_tag[1]),
    .rrq1_member      (rrq_member[1]),
    .rrq1_destination (rrq_destination[1]),
    .rrq1_address     (rrq_address[1]),
    .rrq1_credit      (rrq_credit[1]),
    .req_valid        (req_valid),
    .req_data         (req_data),
    .req_credit       (req_credit),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_info         (res_info),
    .res_credit       (res_credit),
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (1'b0),
    .scan_en          (scan_en),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  initial begin
    for (int channel = 0; channel < 2; channel++) begin
      rsp_valid[channel] = 1'b0;
      rsp_tag[channel] = '0;
      rsp_member[channel] = '0;
      rsp_data[channel] = '0;
      rrq_credit[channel] = 1'b0;
    end
  end

  // rst_n is asserted between edges, as an asynchronous source would
  task automatic pulse_reset(input int cycles);
    @(negedge clk);
    #0.2 rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.3 rst_n = 1'b1;
  endtask

  // a group's four member fields, each valid, with members numbered from group * 4
  function automatic logic [43:0] member_fields(input int group);
    logic [43:0] fields;
    for (int field = 0; field < 4; field++) begin
      fields[11 * field +: 11] = {1'b1, 10'(group * 4 + field)};
    end
    return fields;
  endfunction
