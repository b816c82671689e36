module tb_bist;
  import reduce_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic idle = 1'b1;

  always #0.5 clk = ~clk;

  `include "tap_host.svh"

  // core reset
  logic reset;

  sync_reset u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .reset     (reset)
  );

  // test access port
  logic        start_toggle;
  logic [39:0] status;

  tap_controller u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_start_toggle (start_toggle),
    .bist_status       (status)
  );

  // controller
  logic       hold_requests;
  logic       table_invalidate;
  logic       bist_select;
  logic       bist_write;
  logic       bist_read;
  logic [6:0] bist_address;
  logic       bist_invert;
  logic       bist_checker;
  logic       bist_clear;
  logic       bist_final;
  logic [38:0] fail;

  bist_controller u_bist (
    .clk              (clk),
    .reset            (reset),
    .trst_n           (trst_n),
    .start_toggle     (start_toggle),
    .hold_requests    (hold_requests),
    .idle             (idle),
    .bist_select      (bist_select),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_invert      (bist_invert),
    .bist_checker     (bist_checker),
    .bist_clear       (bist_clear),
    .bist_final       (bist_final),
    .table_invalidate (table_invalidate),
    .fail             (fail),
    .status           (status)
  );

  // bus registers: top, then partition input
  typedef struct packed {
    logic       select;
    logic       write;
    logic       read;
    logic [6:0] address;
    logic       invert;
    logic       checkerboard;
    logic       clear;
    logic       final_pass;
  } bist_bus_t;

  bist_bus_t top_bus;
  bist_bus_t partition_bus;
  logic      top_table_access;
  logic      top_reset;
  logic      partition_reset;

  // the group table's access in range is registered with the bus, as in the top
  always_ff @(posedge clk) begin
    top_bus          <= '{bist_select, bist_write, bist_read, bist_address, bist_invert, bist_checker,
                          bist_clear, bist_final};
    top_table_access <= (bist_write | bist_read) & (bist_address < 7'd32);
    partition_bus   <= top_bus;
    top_reset       <= reset;
    partition_reset <= top_reset;
  end

  // two reorder buffer collars behind the partition registers
  logic [1:0] partition_fail;
  logic [1:0] partition_fail_out;
  logic [1:0] partition_fail_top;

  for (genvar member = 0; member < 2; member++) begin : g_member
    memory_collar_1r1w #(.DEPTH(128), .WIDTH(64)) u_collar (
      .clk           (clk),
      .reset         (partition_reset),
      .scan_en       (1'b0),
      .write_enable  (1'b0),
      .write_address (7'd0),
      .write_data    (64'd0),
      .read_enable   (1'b0),
      .read_address  (7'd0),
      .read_data     (),
      .bist_select   (partition_bus.select),
      .bist_write    (partition_bus.write),
      .bist_read     (partition_bus.read),
      .bist_address  (partition_bus.address),
      .bist_invert   (partition_bus.invert),
      .bist_checker  (partition_bus.checkerboard),
      .bist_clear    (partition_bus.clear),
      .bist_final    (1'b0),
      .fail          (partition_fail[member])
    );
  end

  // result FIFO and group table collars at the top
  logic result_fifo_fail;
  logic table_fail;
  logic [45:0] table_read_data;

  memory_collar_1r1w #(.DEPTH(64), .WIDTH(64)) u_result_fifo (
    .clk           (clk),
    .reset         (top_reset),
    .scan_en       (1'b0),
    .write_enable  (1'b0),
    .write_address (6'd0),
    .write_data    (64'd0),
    .read_enable   (1'b0),
    .read_address  (6'd0),
    .read_data     (),
    .bist_select   (top_bus.select),
    .bist_write    (top_bus.write),
    .bist_read     (top_bus.read),
    .bist_address  (top_bus.address),
    .bist_invert   (top_bus.invert),
    .bist_checker  (top_bus.checkerboard),
    .bist_clear    (top_bus.clear),
    .bist_final    (top_bus.final_pass),
    .fail          (result_fifo_fail)
  );

  logic        table_enable = 1'b0;
  logic [4:0]  table_address = '0;

  memory_collar_single #(.DEPTH(32), .WIDTH(46)) u_table (
    .clk          (clk),
    .reset        (top_reset),
    .scan_en      (1'b0),
    .enable       (table_enable),
    .write_enable (1'b0),
    .address      (table_address),
    .write_data   (46'd0),
    .read_data    (table_read_data),
    .bist_select  (top_bus.select),
    .bist_write   (top_bus.write),
    .bist_read    (top_bus.read),
    .bist_access  (top_table_access),
    .bist_address (top_bus.address),
    .bist_invert  (top_bus.invert),
    .bist_checker (top_bus.checkerboard),
    .bist_clear   (top_bus.clear),
    .bist_final   (top_bus.final_pass),
    .fail         (table_fail)
  );

  // fail registers: partition output, top input
  logic result_fifo_fail_top;
  logic table_fail_top;

  always_ff @(posedge clk) begin
    partition_fail_out   <= partition_fail;
    partition_fail_top   <= partition_fail_out;
    result_fifo_fail_top <= result_fifo_fail;
    table_fail_top       <= table_fail;
  end

  // the macros not modelled here pass
  always_comb begin
    fail     = '0;
    fail[0]  = partition_fail_top[0];
    fail[1]  = partition_fail_top[1];
    fail[32] = table_fail_top;
    fail[35] = result_fifo_fail_top;
  end

  localparam logic [38:0] MODELLED = (39'd1 << 0) | (39'd1 << 1) | (39'd1 << 32) | (39'd1 << 35);

  int errors = 0;

  task automatic check(input string name, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("MISS %s: seen %h expected %h", name, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: %h", name, seen);
    end
  endtask

  // bus monitor
  longint cycle = 0;
  int     select_rises = 0;
  int     invalidate_pulses = 0;
  int     clear_pulses = 0;
  int     writes = 0;
  int     reads = 0;
  int     final_writes = 0;
  logic   select_before = 1'b0;
  logic   bus_ok = 1'b1;

  always @(posedge clk) begin
    cycle++;
    select_before <= bist_select;
    if (bist_select && !select_before) select_rises++;
    if (table_invalidate) invalidate_pulses++;
    if (bist_clear) clear_pulses++;
    if (bist_write) writes++;
    if (bist_read) reads++;
    if (bist_write && bist_final) begin
      final_writes++;
      if (bist_address > 7'd31) bus_ok = 1'b0;
    end
    if (bist_write && bist_read) bus_ok = 1'b0;
    if ((bist_write || bist_read || bist_clear) && !bist_select) bus_ok = 1'b0;
    if (bist_select && !hold_requests) bus_ok = 1'b0;
    if (table_invalidate && !bist_select) bus_ok = 1'b0;
    if (bist_select && !idle) bus_ok = 1'b0;
  end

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

  task automatic clear_counts;
    select_rises = 0;
    invalidate_pulses = 0;
    clear_pulses = 0;
    writes = 0;
    reads = 0;
    final_writes = 0;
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
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d misses", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #500000;
    $display("TEST FAIL: watchdog");
    $fatal(1);
  end

endmodule
