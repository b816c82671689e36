module tb_bist;
  import reduce_pkg::*;

  `include "bist_bench.svh"

  // start to done
  longint toggle_cycle = 0;
  longint done_cycle = 0;
  logic   toggle_before = 1'b0;
  logic   done_before = 1'b0;

  always @(posedge clk) begin
    toggle_before <= start_toggle;
    done_before   <= status[0];
    if (start_toggle != toggle_before) toggle_cycle = cycle;
    if (status[0] && !done_before) done_cycle = cycle;
  end

  task automatic request_start;
    logic [39:0] unused;
    shift_ir(INSTRUCTION_BIST_CONTROL);
    shift_dr(1, 40'h1, unused);
    // let the start cross before done is polled
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_done(input string name);
    int waited;
    waited = 0;
    while (!status[0] && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check({name, ": done within 20,000 cycles"}, 64'(status[0]), 64'h1);
    repeat (4) @(posedge clk);
  endtask

  task automatic check_run(input string name, input logic [38:0] expected_fail);
    logic [39:0] captured;
    check({name, ": one run"}, 64'(select_rises), 64'd1);
    check({name, ": one invalidate"}, 64'(invalidate_pulses), 64'd1);
    check({name, ": one clear"}, 64'(clear_pulses), 64'd1);
    check({name, ": writes"}, 64'(writes), 64'd1312);
    check({name, ": reads"}, 64'(reads), 64'd1280);
    check({name, ": group table writes"}, 64'(final_writes), 64'd32);
    check({name, ": hold released"}, 64'(hold_requests), 64'h0);
    check({name, ": macros given back"}, 64'(bist_select), 64'h0);
    read_status(captured);
    check({name, ": status through the TAP"}, 64'(captured), 64'({expected_fail, 1'b1}));
  endtask

  task automatic check_no_run(input string name, input int cycles);
    logic [39:0] captured;
    clear_counts();
    repeat (cycles) @(posedge clk);
    check({name, ": no run"}, 64'(select_rises), 64'd0);
    check({name, ": no hold"}, 64'(hold_requests), 64'h0);
    check({name, ": not done"}, 64'(status[0]), 64'h0);
    read_status(captured);
    check({name, ": not done, all failed through the TAP"}, 64'(captured), 64'hFF_FFFF_FFFE);
  endtask

  task automatic pulse_reset(input int cycles);
    @(negedge clk);
    #0.2 rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.3 rst_n = 1'b1;
  endtask

  task automatic pulse_trst;
    @(negedge tck);
    #4 trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #4 trst_n = 1'b1;
  endtask

  // the last read of each 128-word macro is its 1280th
  int last_read_fault = 0;
  int member0_reads = 0;
  logic flipped_bit;

  always @(posedge clk) begin
    if (g_member[0].u_collar.g_macro.u_sram.u_macro.ren_in) begin
      member0_reads++;
      if (last_read_fault != 0 && member0_reads == 1280) begin
        #0.1 flipped_bit = !g_member[0].u_collar.g_macro.u_sram.u_macro.rdata_out[5];
        force g_member[0].u_collar.g_macro.u_sram.u_macro.rdata_out[5] = flipped_bit;
        @(posedge clk);
        #0.1 release g_member[0].u_collar.g_macro.u_sram.u_macro.rdata_out[5];
      end
    end
  end

  logic [39:0] captured;
  logic        empty_ok;

  initial begin
    // both resets
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    #45 trst_n = 1'b1;
    begin
      logic unused;
      tick(1'b0, 1'b0, unused);
    end
    repeat (10) @(posedge clk);
    read_status(captured);
    check("after reset: status through the TAP", 64'(captured), 64'hFF_FFFF_FFFE);
    check_no_run("after reset", 200);

    // a run on an idle slice
    clear_counts();
    member0_reads = 0;
    request_start();
    wait_done("first run");
    $display("cycles from the toggle to done: %0d", done_cycle - toggle_cycle);
    if (done_cycle - toggle_cycle > 2700) begin
      $display("MISS run took %0d cycles", done_cycle - toggle_cycle);
      errors++;
    end
    check_run("first run", '0);
    empty_ok = 1'b1;
    for (int entry = 0; entry < 32; entry++) begin
      if (u_table.u_sram.u_macro.memory[entry] !== {2'b11, 44'b0}) empty_ok = 1'b0;
    end
    check("first run: group table empty", 64'(empty_ok), 64'h1);

    // rst_n alone after one run, toggle left at 1 and the instruction still loaded
    shift_ir(INSTRUCTION_BIST_CONTROL);
    pulse_reset(16);
    check_no_run("rst_n after one run", 6000);

    // second run waits for idle, and a start during the run is ignored
    idle = 1'b0;
    clear_counts();
    request_start();
    repeat (300) @(posedge clk);
    check("busy slice: hold", 64'(hold_requests), 64'h1);
    check("busy slice: macros not taken", 64'(select_rises), 64'd0);
    idle = 1'b1;
    repeat (200) @(posedge clk);
    request_start();
    wait_done("second run");
    check_run("second run", '0);
    request_start();
    wait_done("third run");

    // rst_n alone after two runs, toggle back at 0
    check("toggle back at 0", 64'(start_toggle), 64'h0);
    shift_ir(INSTRUCTION_BIST_CONTROL);
    pulse_reset(16);
    check_no_run("rst_n after two runs", 6000);

    // a stuck read bit in reorder buffer member 1
    clear_counts();
    force g_member[1].u_collar.g_macro.u_sram.u_macro.rdata_out[17] = 1'b0;
    request_start();
    wait_done("stuck bit");
    release g_member[1].u_collar.g_macro.u_sram.u_macro.rdata_out[17];
    check_run("stuck bit", 39'd1 << 1);

    // group table reads with bit 0 flipped by the fault switch
    clear_counts();
    macro_fault_pkg::flip_group_table_read = 1'b1;
    request_start();
    wait_done("flipped table bit");
    macro_fault_pkg::flip_group_table_read = 1'b0;
    check_run("flipped table bit", 39'd1 << 32);

    // a fault in the last read of the run must still be counted
    clear_counts();
    member0_reads = 0;
    last_read_fault = 1;
    request_start();
    wait_done("last read");
    last_read_fault = 0;
    check_run("last read", 39'd1 << 0);

    // rst_n in the middle of a run
    clear_counts();
    request_start();
    wait (bist_select);
    repeat (700) @(posedge clk);
    pulse_reset(16);
    repeat (4) @(posedge clk);
    check("rst_n mid-run: macros given back", 64'(bist_select), 64'h0);
    check_no_run("rst_n mid-run", 6000);

    // trst_n aborts a run, and the toggle it clears starts nothing
    clear_counts();
    request_start();
    check("toggle at 1 before the abort", 64'(start_toggle), 64'h1);
    wait (bist_select);
    repeat (900) @(posedge clk);
    pulse_trst();
    repeat (12) @(posedge clk);
    check("abort: macros given back", 64'(bist_select), 64'h0);
    check("abort: hold released", 64'(hold_requests), 64'h0);
    check_no_run("after the abort", 6000);
    read_status(captured);
    check("abort: status through the TAP", 64'(captured), 64'hFF_FFFF_FFFE);

    // trst_n while draining
    idle = 1'b0;
    clear_counts();
    request_start();
    repeat (100) @(posedge clk);
    check("drain: hold", 64'(hold_requests), 64'h1);
    pulse_trst();
    repeat (12) @(posedge clk);
    check("abort in drain: hold released", 64'(hold_requests), 64'h0);
    idle = 1'b1;
    check_no_run("after the abort in drain", 3000);

    // a completed run survives trst_n; the late trst synchronizer case starts nothing
    clear_counts();
    request_start();
    wait_done("run before trst_n");
    check("toggle at 1 before trst_n", 64'(start_toggle), 64'h1);
    fork
      pulse_trst();
      begin
        // the TAP reset resolves one cycle late in its synchronizer
        wait (!trst_n);
        @(posedge clk);
        #0.1 force u_bist.u_start_detect.u_trst_sync.stage1 = 1'b1;
        @(posedge clk);
        #0.1 release u_bist.u_start_detect.u_trst_sync.stage1;
      end
    join
    clear_counts();
    repeat (3000) @(posedge clk);
    check("after trst_n: no run", 64'(select_rises), 64'd0);
    read_status(captured);
    check("after trst_n: completed run kept", 64'(captured), 64'h1);

    // both resets together, then a run
    fork
      pulse_reset(40);
      pulse_trst();
    join
    repeat (20) @(posedge clk);
    check_no_run("after both resets", 3000);
    clear_counts();
    request_start();
    wait_done("run after both resets");
    check_run("run after both resets", '0);

    check("bus rules held throughout", 64'(bus_ok), 64'h1);
    finish_test();
  end

  initial begin
    #500000;
    $display("TEST FAIL: watchdog");
    $fatal(1);
  end

endmodule
