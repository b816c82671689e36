module tb_slice_smoke;
  import reduce_pkg::*;

  // member m, element e holds m + 1 + e, so the sum of element e is 36 + 8e, exact in BF16
  localparam logic [FLIT_BITS-1:0] EXPECTED_SUM =
    256'h431c_4314_430c_4304_42f8_42e8_42d8_42c8_42b8_42a8_4298_4288_4270_4250_4230_4210;
  localparam logic [8:0]  REQUEST_ID = 9'h15A;
  localparam logic [4:0]  GROUP = 5'd19;
  localparam logic [47:0] ADDRESS = 48'h0123_4567_89AB;

  // TAP held in reset and no shift
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;

  `include "slice_bench.svh"

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("cycle %0d: %s", cycle, message);
    end
  endtask
  function automatic logic [15:0] bf16_of(input int value);
    int exponent;
    exponent = 0;
    while ((value >> (exponent + 1)) != 0) begin
      exponent++;
    end
    return 16'(((127 + exponent) << 7) | (((value << 7) >> exponent) & 8'h7F));
  endfunction

  function automatic logic [FLIT_BITS-1:0] member_flit(input int member);
    logic [FLIT_BITS-1:0] flit;
    for (int element = 0; element < 16; element++) begin
      flit[16*element +: 16] = bf16_of(member + 1 + element);
    end
    return flit;
  endfunction

  function automatic logic [10:0] member_field(input int member);
    return {1'b1, 10'(10'h200 + member * 7)};
  endfunction

  // link partners: every counter is checked, credits are granted after reset
  int request_credits = 0;
  int response_credits [2] = '{0, 0};
  int reads_seen [2] = '{0, 0};
  logic [7:0] read_tags [8];
  logic [63:0] infos [$];
  logic [FLIT_BITS-1:0] datas [$];
  int   output_cycles [$];

  always @(posedge clk) begin
    if (req_credit) begin
      request_credits <= request_credits + 1;
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (rsp_credit[channel]) begin
        response_credits[channel] <= response_credits[channel] + 1;
      end
      if (rrq_valid[channel]) begin
        check(rrq_member[channel] == 2'(reads_seen[channel]), "members out of order");
        check(rrq_destination[channel] == member_field(4 * channel + int'(rrq_member[channel]))[9:0], "read destination");
        check(rrq_address[channel] == ADDRESS, "read address");
        read_tags[4 * channel + int'(rrq_member[channel])] <= rrq_tag[channel];
        reads_seen[channel] <= reads_seen[channel] + 1;
      end
    end
    if (res_valid) begin
      infos.push_back(res_info);
      datas.push_back(res_data);
      output_cycles.push_back(cycle);
    end
    if (rst_n == 1'b0) begin
      check(!res_valid && !rrq_valid[0] && !rrq_valid[1] && !req_credit && !rsp_credit[0] && !rsp_credit[1],
            "active output in reset");
    end
  end

  task automatic send_request(input logic [63:0] data);
    wait (request_credits > 0);
    @(negedge clk);
    request_credits--;
    req_valid = 1'b1;
    req_data = data;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // two packets in consecutive cycles, so that they pass the lookup back to back
  task automatic send_pair(input logic [63:0] first, input logic [63:0] second);
    wait (request_credits > 1);
    @(negedge clk);
    request_credits -= 2;
    req_valid = 1'b1;
    req_data = first;
    @(negedge clk);
    req_data = second;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  int last_flit_cycle;
  logic [63:0] write_a;
  logic [63:0] write_b;

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    // partners grant credits shortly after their own reset
    repeat (10) @(negedge clk);
    for (int index = 0; index < 16; index++) begin
      rrq_credit[0] = index < 8;
      rrq_credit[1] = index < 8;
      res_credit = 1'b1;
      @(negedge clk);
    end
    rrq_credit[0] = 1'b0;
    rrq_credit[1] = 1'b0;
    res_credit = 1'b0;

    // members 0 to 3 in table A and 4 to 7 in table B, then the load-reduce
    write_a = {OPCODE_TABLE_WRITE, 9'h001, 1'b0, GROUP, 3'b0,
               member_field(3), member_field(2), member_field(1), member_field(0)};
    write_b = {OPCODE_TABLE_WRITE, 9'h002, 1'b1, GROUP, 3'b0,
               member_field(7), member_field(6), member_field(5), member_field(4)};
    send_request(write_a);
    send_request(write_b);
    send_request({OPCODE_LOAD_REDUCE, REQUEST_ID, GROUP, ADDRESS});

    wait (reads_seen[0] == 4 && reads_seen[1] == 4);
    repeat (20) @(negedge clk);
    check(infos.size() == 2, "two replies before the responses");

    // flits on both channels, highest member first
    for (int index = 3; index >= 0; index--) begin
      for (int channel = 0; channel < 2; channel++) begin
        check(response_credits[channel] > 0, "no response credit");
        response_credits[channel]--;
        rsp_valid[channel] = 1'b1;
        rsp_tag[channel] = read_tags[4 * channel + index];
        rsp_member[channel] = 2'(index);
        rsp_data[channel] = member_flit(4 * channel + index);
      end
      @(negedge clk);
    end
    last_flit_cycle = cycle - 1;
    rsp_valid[0] = 1'b0;
    rsp_valid[1] = 1'b0;

    wait (infos.size() == 3);
    @(negedge clk);
    check(infos[0] == {KIND_REPLY, write_a[61:0]}, "first reply");
    check(infos[1] == {KIND_REPLY, write_b[61:0]}, "second reply");
    check(datas[0] == '0 && datas[1] == '0, "reply data");
    check(infos[2] == {KIND_RESULT, REQUEST_ID, GROUP, ADDRESS}, $sformatf("result info %h", infos[2]));
    check(datas[2] == EXPECTED_SUM, $sformatf("result data %h", datas[2]));
    $display("latency from the last flit at the pins to res_valid: %0d cycles", output_cycles[2] - last_flit_cycle);
    check(output_cycles[2] - last_flit_cycle <= 30, "latency over 30 cycles");


    // configuration reads, an error result and configuration errors after the result
    send_request({OPCODE_READ, 9'h003, 2'b00, GROUP, 46'b0});
    send_pair({OPCODE_LOAD_REDUCE, 9'h004, 5'd7, ADDRESS}, {OPCODE_READ, 9'h005, 2'b10, 5'd1, 46'b0});
    send_request({OPCODE_READ, 9'h006, 2'b10, 5'd2, 46'b0});
    send_request({OPCODE_READ, 9'h007, 2'b10, 5'd5, 46'b0});
    send_request({2'b00, 9'h008, 53'h1F_FFFF});
    wait (infos.size() == 9);
    repeat (10) @(negedge clk);
    check(infos.size() == 9, "extra outputs");
    begin
      automatic logic [63:0] replies[$];
      automatic logic [FLIT_BITS-1:0] reply_datas[$];
      for (int index = 3; index < infos.size(); index++) begin
        if (infos[index][63:62] == KIND_ERROR_RESULT) begin
          check(infos[index] == {KIND_ERROR_RESULT, 9'h004, 5'd7, ADDRESS}, "error result info");
          check(datas[index] == '0, "error result data");
        end else begin
          replies.push_back(infos[index]);
          reply_datas.push_back(datas[index]);
        end
      end
      check(replies.size() == 5, "five replies");
      check(replies[0] == {KIND_REPLY, 9'h003, 2'b00, GROUP, 46'b0}, "table read info");
      check(reply_datas[0] == FLIT_BITS'({1'b1, ~^write_a[43:22], ~^write_a[21:0], write_a[43:0]}), "table read data");
      check(replies[1][61:53] == 9'h005 && reply_datas[1] == FLIT_BITS'(1), "group error count");
      check(replies[2][61:53] == 9'h006 && reply_datas[2] == FLIT_BITS'({24'h08_4080, 4'd0, 4'(MEMBERS_PER_CYCLE)}), "sizes register");
      check(replies[3] == {KIND_ERROR_REPLY, 9'h007, 2'b10, 5'd5, 46'b0} && reply_datas[3] == '0, "missing register");
      check(replies[4] == {KIND_ERROR_REPLY, 9'h008, 53'h1F_FFFF} && reply_datas[4] == '0, "opcode 00");
    end

    // a valid entry that fails parity gives an error result
    macro_fault_pkg::flip_group_table_read = 1'b1;
    send_request({OPCODE_LOAD_REDUCE, 9'h009, GROUP, ADDRESS});
    wait (infos.size() == 10);
    macro_fault_pkg::flip_group_table_read = 1'b0;
    send_request({OPCODE_READ, 9'h00A, 2'b10, 5'd1, 46'b0});
    wait (infos.size() == 11);
    check(infos[9] == {KIND_ERROR_RESULT, 9'h009, GROUP, ADDRESS} && datas[9] == '0, "parity error result");
    check(infos[10][61:53] == 9'h00A && datas[10] == FLIT_BITS'(2), "group error count after parity error");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #5000;
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule
