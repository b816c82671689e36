module tb_bist_tap;
  import reduce_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic idle = 1'b1;

  always #0.5 clk = ~clk;

  // tck is driven one cycle at a time and stops low between calls
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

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
  logic        hold_requests;
  logic        table_invalidate;
  logic        bist_select;
  logic        bist_write;
  logic        bist_read;
  logic [6:0]  bist_address;
  logic        bist_invert;
  logic        bist_checker;
  logic        bist_clear;
  logic        bist_final;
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

  always_ff @(posedge clk) begin
    top_bus          <= '{bist_select, bist_write, bist_read, bist_address, bist_invert, bist_checker,
                          bist_clear, bist_final};
    top_table_access <= (bist_write | bist_read) & (bist_address < 7'd32);
    partition_bus    <= top_bus;
    top_reset        <= reset;
    partition_reset  <= top_reset;
  end

  // two reorder buffer members behind the partition registers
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

  // result FIFO and group table at the top
  logic        result_fifo_fail;
  logic        table_fail;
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

  memory_collar_single #(.DEPTH(32), .WIDTH(46)) u_table (
    .clk          (clk),
    .reset        (top_reset),
    .scan_en      (1'b0),
    .enable       (1'b0),
    .write_enable (1'b0),
    .address      (5'd0),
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

  always_comb begin
    fail     = '0;
    fail[0]  = partition_fail_top[0];
    fail[1]  = partition_fail_top[1];
    fail[32] = table_fail_top;
    fail[35] = result_fifo_fail_top;
  end

  localparam logic [39:0] NOT_DONE = 40'hFF_FFFF_FFFE;

  int errors = 0;

  task automatic check(input string name, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("MISS %s: seen %h expected %h", name, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: %h", name, seen);
    end
  endtask

  // run counts
  int   hold_rises = 0;
  int   select_rises = 0;
  int   writes = 0;
  logic hold_last = 1'b0;
  logic select_last = 1'b0;

  always @(posedge clk) begin
    if (hold_requests && !hold_last) hold_rises++;
    if (bist_select && !select_last) select_rises++;
    if (bist_write) writes++;
    hold_last   = hold_requests;
    select_last = bist_select;
  end

  task automatic clear_counts;
    hold_rises = 0;
    select_rises = 0;
    writes = 0;
  endtask

  // clk edges from the falling tck edge up to the last one that still saw hold_requests at 0
  logic measuring = 1'b0;
  int   open_edges = 0;

  always @(posedge clk) begin
    if (measuring) begin
      if (hold_requests) measuring = 1'b0;
      else open_edges++;
    end
  end

  // end of the synchronized reset, at the clk edge that clears it
  realtime reset_end = 0.0;
  realtime rst_n_rise = 0.0;

  always @(negedge reset) reset_end = $realtime;
  always @(posedge rst_n) rst_n_rise = $realtime;

  // one tck cycle at 50 MHz that ends low: the host drives while tck is low and samples on the rise
  task automatic pulse(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10 tck = 1'b1;
    tdo_value = tdo;
    #10 tck = 1'b0;
  endtask

  task automatic pulses(input int count, input logic tms_value);
    logic unused;
    for (int i = 0; i < count; i++) pulse(tms_value, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to it
  task automatic shift_ir(input logic [3:0] value);
    logic unused;
    pulses(2, 1'b1);
    pulses(2, 1'b0);
    for (int i = 0; i < 4; i++) pulse(i == 3, value[i], unused);
    pulse(1'b1, 1'b0, unused);
    pulse(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to it; the third rising edge is the one in Capture-DR
  task automatic scan_dr(input int length, input logic [39:0] value, output logic [39:0] captured);
    logic bit_out;
    captured = '0;
    pulse(1'b1, 1'b0, bit_out);
    pulses(2, 1'b0);
    for (int i = 0; i < length; i++) begin
      pulse(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    pulse(1'b1, 1'b0, bit_out);
    pulse(1'b0, 1'b0, bit_out);
  endtask

  // from Run-Test/Idle to Exit1-DR with a 1 shifted into BIST_CONTROL
  task automatic shift_start_bit;
    logic unused;
    pulse(1'b1, 1'b0, unused);
    pulses(2, 1'b0);
    pulse(1'b1, 1'b1, unused);
  endtask

  // from Exit1-DR into Update-DR, leaving tck stopped after its falling edge
  task automatic enter_update_dr;
    logic unused;
    pulse(1'b1, 1'b0, unused);
  endtask

  task automatic pulse_reset;
    @(posedge clk);
    #0.2 rst_n = 1'b0;
    #16 rst_n = 1'b1;
    repeat (40) @(posedge clk);
  endtask

  task automatic read_status(output logic [39:0] value);
    shift_ir(INSTRUCTION_BIST_STATUS);
    scan_dr(40, 40'h0, value);
  endtask

  task automatic run_to_done(output logic done_seen);
    logic [39:0] unused;
    shift_ir(INSTRUCTION_BIST_CONTROL);
    scan_dr(1, 40'h1, unused);
    for (int waited = 0; waited < 4000 && !status[0]; waited++) @(posedge clk);
    done_seen = status[0];
  endtask

  // the set as ranges, such as " 1-40 44"
  function automatic string ranges(input logic [63:0] set);
    string text = "";
    for (int first = 0; first < 64; first++) begin
      int last;
      if (!set[first]) continue;
      last = first;
      while (last < 63 && set[last + 1]) last++;
      text = {text, first == last ? $sformatf(" %0d", first) : $sformatf(" %0d-%0d", first, last)};
      first = last;
    end
    return text.len() == 0 ? " none" : text;
  endfunction

  logic [39:0] captured;
  logic        done_seen;

  initial begin
    // both resets, tck stopped
    #5 trst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.3 rst_n = 1'b1;
    #45 trst_n = 1'b1;
    pulses(1, 1'b0);
    repeat (10) @(posedge clk);
    read_status(captured);
    check("after power-up: status", 64'(captured), 64'(NOT_DONE));

    // start with tck stopped after the falling edge in Update-DR
    begin
      int worst = -1;
      int missed = 0;

      for (int tenth = 1; tenth <= 9; tenth++) begin
        string name;
        int    rises_at_stop;
        name = $sformatf("start at phase 0.%0d", tenth);
        pulse_reset();
        check({name, ": idle and not done before the start"}, 64'({hold_requests, status[0]}), 64'b00);
        shift_ir(INSTRUCTION_BIST_CONTROL);
        shift_start_bit();
        clear_counts();
        @(posedge clk);
        #(0.1 * tenth);
        enter_update_dr();
        open_edges = 0;
        measuring = 1'b1;
        repeat (4000) @(posedge clk);
        measuring = 1'b0;
        if (hold_rises == 0) begin
          $display("MISS %s: hold_requests still 0 after 4,000 cycles with tck stopped", name);
          errors++;
          missed++;
        end else begin
          $display("%s: %0d clk edges from the falling tck edge to the last with hold_requests at 0",
                   name, open_edges);
          if (open_edges > 7) begin
            $display("MISS %s: %0d edges, more than 7", name, open_edges);
            errors++;
          end
          if (open_edges > worst) worst = open_edges;
        end
        check({name, ": one run with tck stopped"}, 64'(select_rises), 64'd1);
        check({name, ": march writes"}, 64'(writes), 64'd1312);
        check({name, ": done, every macro passed"}, 64'(status), 64'h1);
        check({name, ": hold released"}, 64'(hold_requests), 64'h0);
        rises_at_stop = hold_rises;
        pulses(1, 1'b0);
        repeat (4000) @(posedge clk);
        check({name, ": no start when tck resumes"}, 64'(hold_rises), 64'(rises_at_stop));
      end

      if (missed > 0) begin
        $display("start with tck stopped: no start in %0d of 9 phases", missed);
      end
      if (worst >= 0) begin
        $display("start with tck stopped: worst %0d clk edges with hold_requests at 0 (limit 7)", worst);
      end
    end

    // start with the falling edge in Update-DR around the release of rst_n
    begin
      int        cycles [] = '{-15, -12, -8, -4, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13,
                               14, 15, 16};
      realtime   phases [2] = '{0.25, 0.75};
      logic      taken [2][64];
      realtime   after_rise [2][64];
      realtime   after_end [2][64];
      int        first_taken [2];

      shift_ir(INSTRUCTION_BIST_CONTROL);
      foreach (phases[p]) begin
        foreach (cycles[c]) begin
          realtime fall_time;
          realtime after_reset;
          string   name;

          shift_start_bit();
          clear_counts();
          // rst_n rises 0.3 ns after the 36th edge from here, and tck falls cycles[c] cycles and a phase after that edge
          @(posedge clk);
          fork
            begin
              #20.2 rst_n = 1'b0;
              #16.1 rst_n = 1'b1;
            end
            begin
              #(16.0 + cycles[c] + phases[p]);
              enter_update_dr();
              fall_time = $realtime;
            end
          join
          repeat (4000) @(posedge clk);

          after_reset = fall_time - reset_end;
          name = $sformatf("start %0.2f cycles after rst_n rises (%0.2f after the synchronized reset)",
                           fall_time - rst_n_rise, after_reset);
          taken[p][c] = hold_rises > 0;
          after_rise[p][c] = fall_time - rst_n_rise;
          after_end[p][c] = after_reset;
          if (after_reset < 0.0) begin
            check({name, ": ignored"}, 64'(hold_rises), 64'd0);
          end else if (after_reset >= 8.0) begin
            check({name, ": taken"}, 64'(hold_rises > 0), 64'h1);
            check({name, ": done"}, 64'(status), 64'h1);
          end else begin
            if (hold_rises > 0) $display("     %s: taken", name);
            else $display("     %s: ignored", name);
          end

          // a late start when tck resumes is left to finish
          pulses(1, 1'b0);
          repeat (4000) @(posedge clk);
        end

        first_taken[p] = -1;
        for (int c = cycles.size() - 1; c >= 0 && taken[p][c]; c--) first_taken[p] = c;
        if (first_taken[p] < 0) begin
          $display("start after rst_n, phase %0.2f: no start taken at any cycle", phases[p]);
        end else begin
          $display("start after rst_n, phase %0.2f: taken from %0.2f cycles after rst_n rises (%0.2f after the synchronized reset)",
                   phases[p], after_rise[p][first_taken[p]], after_end[p][first_taken[p]]);
        end
      end
    end

    // status captured while rst_n falls k cycles before the rising tck edge in Capture-DR
    for (int faulty = 0; faulty < 2; faulty++) begin
      logic [38:0] expected_fail;
      logic [39:0] before_reset;
      string       config_name;
      logic [63:0] mixed;

      config_name = faulty ? "table and result FIFO failing" : "every macro passing";
      expected_fail = faulty ? (39'd1 << 32) | (39'd1 << 35) : '0;
      macro_fault_pkg::flip_group_table_read = faulty;
      macro_fault_pkg::flip_result_fifo_read = faulty;
      mixed = '0;

      for (int k = 1; k <= 60; k++) begin
        string       name;
        logic [39:0] after_reset;
        name = $sformatf("%s, rst_n %0d cycles before Capture-DR", config_name, k);

        run_to_done(done_seen);
        if (!done_seen) begin
          $display("MISS %s: no done after 4,000 cycles", name);
          errors++;
        end
        read_status(before_reset);
        if (before_reset !== {expected_fail, 1'b1}) begin
          check({name, ": status of the run"}, 64'(before_reset), 64'({expected_fail, 1'b1}));
        end

        @(posedge clk);
        #0.3;
        fork
          begin
            #(100.0 - k) rst_n = 1'b0;
            #16 rst_n = 1'b1;
          end
          begin
            #50 scan_dr(40, 40'h0, captured);
          end
        join

        if (captured === before_reset || captured === NOT_DONE) begin
          $display("ok   %s: %h", name, captured);
        end else begin
          $display("MISS %s: seen %h expected %h or %h", name, captured, before_reset, NOT_DONE);
          errors++;
          mixed[k] = 1'b1;
        end

        // the instruction survives rst_n
        scan_dr(40, 40'h0, after_reset);
        if (after_reset !== NOT_DONE) begin
          check({name, ": status after rst_n"}, 64'(after_reset), 64'(NOT_DONE));
        end
      end

      macro_fault_pkg::flip_group_table_read = 1'b0;
      macro_fault_pkg::flip_result_fifo_read = 1'b0;
      $display("%s: mixed status read for k =%s", config_name, ranges(mixed));
    end

    // status captured during a run that follows a completed one
    run_to_done(done_seen);
    check("run before the capture: done", 64'(done_seen), 64'h1);
    shift_ir(INSTRUCTION_BIST_CONTROL);
    scan_dr(1, 40'h1, captured);
    read_status(captured);
    check("capture during a run: status", 64'(captured), 64'(NOT_DONE));
    check("capture during a run: run still going", 64'({hold_requests, status[0]}), 64'b10);
    repeat (4000) @(posedge clk);
    read_status(captured);
    check("after that run: status", 64'(captured), 64'h1);

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d misses", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("TEST FAIL: watchdog");
    $fatal(1);
  end

endmodule
