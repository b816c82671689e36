`timescale 1ns/1ps

module tb;

  localparam int RESET_CYCLES = 16;
  localparam int TEST_RESET_CYCLES = 2;
  localparam int CHECKED_CYCLES = 200;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic         rsp0_valid = 1'b0;
  logic [7:0]   rsp0_tag;
  logic [1:0]   rsp0_member;
  logic [255:0] rsp0_data;
  logic         rsp1_valid = 1'b0;
  logic [7:0]   rsp1_tag;
  logic [1:0]   rsp1_member;
  logic [255:0] rsp1_data;
  logic         rrq0_credit = 1'b0;
  logic         rrq1_credit = 1'b0;
  logic         req_valid = 1'b0;
  logic [63:0]  req_data;
  logic         res_credit = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic [23:0]  scan_in = '0;

  wire          rsp0_credit;
  wire          rsp1_credit;
  wire          rrq0_valid;
  wire [7:0]    rrq0_tag;
  wire [1:0]    rrq0_member;
  wire [9:0]    rrq0_destination;
  wire [47:0]   rrq0_address;
  wire          rrq1_valid;
  wire [7:0]    rrq1_tag;
  wire [1:0]    rrq1_member;
  wire [9:0]    rrq1_destination;
  wire [47:0]   rrq1_address;
  wire          req_credit;
  wire          res_valid;
  wire [255:0]  res_data;
  wire [63:0]   res_info;
  wire          tdo;
  wire [23:0]   scan_out;

  int errors = 0;
  int credit_pulses = 0;
  int tdo_ones = 0;
  bit core_done = 0;
  bit test_done = 0;

  always #0.5 clk = ~clk;
  always #10 tck = ~tck;

  reduce_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rsp0_valid       (rsp0_valid),
    .rsp0_tag         (rsp0_tag),
    .rsp0_member      (rsp0_member),
    .rsp0_data        (rsp0_data),
    .rsp0_credit      (rsp0_credit),
    .rsp1_valid       (rsp1_valid),
    .rsp1_tag         (rsp1_tag),
    .rsp1_member      (rsp1_member),
    .rsp1_data        (rsp1_data),
    .rsp1_credit      (rsp1_credit),
    .rrq0_valid       (rrq0_valid),
    .rrq0_tag         (rrq0_tag),
    .rrq0_member      (rrq0_member),
    .rrq0_destination (rrq0_destination),
    .rrq0_address     (rrq0_address),
    .rrq0_credit      (rrq0_credit),
    .rrq1_valid       (rrq1_valid),
    .rrq1_tag         (rrq1_tag),
    .rrq1_member      (rrq1_member),
    .rrq1_destination (rrq1_destination),
    .rrq1_address     (rrq1_address),
    .rrq1_credit      (rrq1_credit),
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
    .scan_en          (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // idle link payloads
  initial begin
    rsp0_tag = $urandom;
    rsp0_member = $urandom;
    rsp1_tag = $urandom;
    rsp1_member = $urandom;
    req_data = {$urandom, $urandom};
    for (int word = 0; word < 8; word++) begin
      rsp0_data[32 * word +: 32] = $urandom;
      rsp1_data[32 * word +: 32] = $urandom;
    end
  end

  // core reset and clk outputs
  initial begin
    // release just past the minimum length, clear of both clock edges
    repeat (RESET_CYCLES) @(posedge clk);
    #0.75 rst_n = 1'b1;
    for (int cycle = 1; cycle <= CHECKED_CYCLES; cycle++) begin
      @(posedge clk);
      #0.25;

      // partner credits
      rrq0_credit = cycle >= 10 && cycle < 26;
      rrq1_credit = cycle >= 10 && cycle < 26;
      res_credit = cycle >= 10 && cycle < 26;

      if ($isunknown({rsp0_credit, rsp1_credit, rrq0_valid, rrq1_valid, req_credit, res_valid})) begin
        errors++;
        if (errors <= 20) begin
          $display("error: cycle %0d after rst_n: rsp0_credit %b rsp1_credit %b rrq0_valid %b rrq1_valid %b req_credit %b res_valid %b",
                   cycle, rsp0_credit, rsp1_credit, rrq0_valid, rrq1_valid, req_credit, res_valid);
        end
      end
      credit_pulses += rsp0_credit === 1'b1;
      credit_pulses += rsp1_credit === 1'b1;
      credit_pulses += req_credit === 1'b1;
    end
    core_done = 1;
  end

  // test reset, IDCODE and instruction shifts
  bit tms_walk [$];

  task automatic walk(string moves);
    foreach (moves[index]) begin
      tms_walk.push_back(moves[index] == "1");
    end
  endtask

  initial begin
    walk("0100");
    repeat (31) walk("0");
    walk("110");
    walk("1100");
    walk("0001");
    walk("10");
    tdi = 1'b1;

    repeat (TEST_RESET_CYCLES) @(posedge tck);
    #15 trst_n = 1'b1;
    for (int cycle = 1; cycle <= CHECKED_CYCLES; cycle++) begin
      @(negedge tck);
      tms = cycle <= tms_walk.size() ? tms_walk[cycle - 1] : 1'b0;
      @(posedge tck);
      if ($isunknown(tdo)) begin
        errors++;
        if (errors <= 20) begin
          $display("error: tck cycle %0d after trst_n: tdo %b", cycle, tdo);
        end
      end
      tdo_ones += tdo === 1'b1;
    end
    test_done = 1;
  end

  initial begin
    wait (core_done && test_done);
    $display("x-reset: %0d clk cycles and %0d tck cycles checked, %0d credit pulses, %0d ones on tdo, %0d errors",
             CHECKED_CYCLES, CHECKED_CYCLES, credit_pulses, tdo_ones, errors);
    if (errors != 0) begin
      $error("unknown control outputs after reset");
    end else begin
      $display("x-reset passed");
    end
    $finish;
  end

endmodule
