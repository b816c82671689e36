module tb_slice_reset;
  import reduce_pkg::*;

  localparam logic [4:0]  GROUP = 5'd11;
  localparam logic [47:0] ADDRESS = 48'h0000_4400_1000;
  localparam logic [39:0] NOT_RUN = 40'hFF_FFFF_FFFE;

  logic scan_en = 1'b0;

  `include "tap_host.svh"
  `include "slice_bench.svh"
  `include "check.svh"

  // gated clocks of the top's memories, with the self-test run through the TAP
`define TOP_MONITOR(name, collar, gate, pin) \
  gate_monitor #(.NAME(`"collar.gate`")) name ( \
    .clk (clk), .gated_clk (dut.collar.gate.gated_clk), .strobe (dut.collar.pin), \
    .scan_en (scan_en), .reset (dut.collar.reset), .bist_select (dut.collar.bist_select));

  `TOP_MONITOR(u_fifo0_write, u_result_fifo.u_result_fifo0, u_write_gate, g_macro.u_sram.u_macro.wen_in)
  `TOP_MONITOR(u_fifo0_read, u_result_fifo.u_result_fifo0, u_read_gate, g_macro.u_sram.u_macro.ren_in)
  `TOP_MONITOR(u_fifo1_write, u_result_fifo.u_result_fifo1, u_write_gate, g_macro.u_sram.u_macro.wen_in)
  `TOP_MONITOR(u_fifo1_read, u_result_fifo.u_result_fifo1, u_read_gate, g_macro.u_sram.u_macro.ren_in)
  `TOP_MONITOR(u_fifo2_write, u_result_fifo.u_result_fifo2, u_write_gate, g_macro.u_sram.u_macro.wen_in)
  `TOP_MONITOR(u_fifo2_read, u_result_fifo.u_result_fifo2, u_read_gate, g_macro.u_sram.u_macro.ren_in)
  `TOP_MONITOR(u_fifo3_write, u_result_fifo.u_result_fifo3, u_write_gate, g_macro.u_sram.u_macro.wen_in)
  `TOP_MONITOR(u_fifo3_read, u_result_fifo.u_result_fifo3, u_read_gate, g_macro.u_sram.u_macro.ren_in)
  `TOP_MONITOR(u_metadata_write, u_tag_metadata, u_write_gate, g_macro.u_sram.u_macro.wen_in)
  `TOP_MONITOR(u_metadata_read, u_tag_metadata, u_read_gate, g_macro.u_sram.u_macro.ren_in)
  `TOP_MONITOR(u_table_a, u_group_table.u_group_table_a, u_gate, u_sram.u_macro.ce_in)
  `TOP_MONITOR(u_table_b, u_group_table.u_group_table_b, u_gate, u_sram.u_macro.ce_in)

  // the group tables' self-test access against the bus at their collars
  int access_misses = 0;
  int table_bist_accesses = 0;

  always @(posedge clk) begin
    if (dut.u_group_table.u_group_table_a.bist_access !==
        ((dut.u_group_table.u_group_table_a.bist_write || dut.u_group_table.u_group_table_a.bist_read)
         && dut.u_group_table.u_group_table_a.bist_address < 7'd32)) begin
      if (access_misses < 3) $display("MISS group table bist_access in cycle %0d", cycle);
      access_misses++;
    end
    if (dut.u_group_table.u_group_table_a.bist_select && dut.u_group_table.u_group_table_a.bist_access) begin
      table_bist_accesses++;
    end
  end

  `include "link_partners.svh"

  // outputs are registers, so they are low from the first edge that sees rst_n low
  logic reset_before = 1'b0;
  int   first_edge_active = 0;

  always @(posedge clk) begin
    reset_before <= !rst_n;
    if (!rst_n) begin
      if (reset_before) begin
        check_quiet();
      end else if (res_valid || rrq_valid[0] || rrq_valid[1] || req_credit || rsp_credit[0] || rsp_credit[1]) begin
        first_edge_active++;
        $display("cycle %0d, rst_n just fallen: res %b rrq %b%b req_credit %b rsp_credit %b%b", cycle, res_valid,
                 rrq_valid[0], rrq_valid[1], req_credit, rsp_credit[0], rsp_credit[1]);
      end
    end
  end

  task automatic check_quiet();
    if (res_valid || rrq_valid[0] || rrq_valid[1] || req_credit || rsp_credit[0] || rsp_credit[1]) begin
      $display("MISS active output in reset in cycle %0d: res %b rrq %b%b req_credit %b rsp_credit %b%b",
               cycle, res_valid, rrq_valid[0], rrq_valid[1], req_credit, rsp_credit[0], rsp_credit[1]);
      errors++;
    end
  endtask

  task automatic write_group();
    send_request({OPCODE_TABLE_WRITE, 9'h001, 1'b0, GROUP, 3'b0, {4{11'h400}}});
    send_request({OPCODE_TABLE_WRITE, 9'h002, 1'b1, GROUP, 3'b0, {4{11'h400}}});
  endtask

  // allocations after the reset in traffic, from the tracker's port and from the first read
  bit         count_allocations = 1'b0;
  logic [7:0] allocations [$];
  logic [7:0] first_reads [$];

  always @(posedge clk) begin
    if (count_allocations && dut.u_tag_tracker.alloc_valid && dut.u_tag_tracker.alloc_ready) begin
      allocations.push_back({dut.u_tag_tracker.alloc_generation, dut.u_tag_tracker.alloc_tag});
    end
    if (count_allocations && rrq_valid[0] && rrq_member[0] == 2'd0) begin
      first_reads.push_back(rrq_tag[0]);
    end
  end

  function automatic int distinct(input logic [7:0] tags [$]);
    bit seen [256];
    int count = 0;
    foreach (tags[index]) begin
      if (!seen[tags[index]]) count++;
      seen[tags[index]] = 1'b1;
    end
    return count;
  endfunction

  logic [39:0] status;
  int          polls;
  int          misses;
  int          in_flight;
  logic        bit_out;

  initial begin
    answer_reads = 1'b0;

    // both resets, then the TAP out of Test-Logic-Reset
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    #45 trst_n = 1'b1;
    tick(1'b0, 1'b0, bit_out);
    read_status(status);
    check("after reset: status", 64'(status), 64'(NOT_RUN));

    // self-test run to completion
    shift_ir(INSTRUCTION_BIST_CONTROL);
    shift_dr(1, 40'h1, status);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[0] && polls < 20);
    $display("self-test done after %0d status reads, %0d group table accesses", polls, table_bist_accesses);
    check("self-test: done, every macro passing", 64'(status), 64'h1);

    // rst_n after the completed run, instruction left at BIST_STATUS
    pulse_reset(20);
    repeat (10) @(posedge clk);
    shift_dr(40, 40'h0, status);
    check("rst_n after the run: status with the instruction kept", 64'(status), 64'(NOT_RUN));
    read_status(status);
    check("rst_n after the run: status", 64'(status), 64'(NOT_RUN));

    // traffic with every read answered
    answer_reads = 1'b1;
    write_group();
    for (int request = 0; request < 400 && answers[KIND_RESULT] < 40; request++) begin
      send_request({OPCODE_LOAD_REDUCE, 9'(request), GROUP, ADDRESS});
    end
    in_flight = reads_seen - flits_sent;
    $display("before the reset: %0d reads, %0d flits, %0d results", reads_seen, flits_sent, answers[KIND_RESULT]);
    check("reset in traffic: results out", 64'(answers[KIND_RESULT] >= 40), 64'h1);
    check("reset in traffic: reads in flight", 64'(in_flight > 0), 64'h1);

    // rst_n in traffic, then 128 load-reduce requests that are never answered
    pulse_reset(20);
    answer_reads = 1'b0;
    count_allocations = 1'b1;
    write_group();
    // a slice that stops allocating is reported by the counts below, not by the watchdog
    fork
      begin
        for (int request = 0; request < 128; request++) begin
          send_request({OPCODE_LOAD_REDUCE, 9'(request), GROUP, ADDRESS});
        end
        repeat (200) @(negedge clk);
      end
      repeat (8000) @(negedge clk);
    join_any
    disable fork;
    req_valid = 1'b0;
    $display("after the reset: %0d allocations at the tracker, %0d distinct, %0d first reads on rrq0, %0d distinct",
             allocations.size(), distinct(allocations), first_reads.size(), distinct(first_reads));
    check("allocations after the reset", 64'(allocations.size()), 64'd128);
    check("distinct tags at the tracker", 64'(distinct(allocations)), 64'd128);
    check("first reads after the reset", 64'(first_reads.size()), 64'd128);
    check("distinct tags on rrq0", 64'(distinct(first_reads)), 64'd128);
    begin
      automatic int in_order = 0;
      foreach (allocations[index]) begin
        if (allocations[index] == 8'(index)) in_order++;
      end
      check("tags 0 to 127 in order, generation 0", 64'(in_order), 64'd128);
    end

    // a stretch of shift with the core idle
    @(negedge clk);
    scan_en = 1'b1;
    repeat (40) @(negedge clk);
    scan_en = 1'b0;
    repeat (10) @(negedge clk);

    $display("outputs active before the first edge of a reset: %0d times", first_edge_active);
    misses = errors + access_misses;
    check("group table bist_access against its bus", 64'(access_misses), 64'd0);
    misses += u_fifo0_write.report(1'b1);
    misses += u_fifo0_read.report(1'b1);
    misses += u_fifo1_write.report(1'b1);
    misses += u_fifo1_read.report(1'b1);
    misses += u_fifo2_write.report(1'b1);
    misses += u_fifo2_read.report(1'b1);
    misses += u_fifo3_write.report(1'b1);
    misses += u_fifo3_read.report(1'b1);
    misses += u_metadata_write.report(1'b1);
    misses += u_metadata_read.report(1'b1);
    misses += u_table_a.report(1'b1);
    misses += u_table_b.report(1'b1);
    if (misses == 0) begin
      $display("slice reset: PASS");
    end else begin
      $display("slice reset: FAIL, %0d misses", misses);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("slice reset: FAIL, watchdog");
    $fatal(1);
  end

endmodule
