module tb_bist_tap;
  import reduce_pkg::*;

  // tck is driven one cycle at a time and stops low between calls
  `define TCK_STOPPED
  `include "bist_bench.svh"

  localparam logic [39:0] NOT_DONE = 40'hFF_FFFF_FFFE;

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

  // a 1 shifted into BIST_CONTROL, stopping in Exit1-DR
  task automatic shift_start_bit;
    logic [39:0] unused;
    load_dr(1, 40'h1, unused);
  endtask

  // from Exit1-DR into Update-DR, leaving tck stopped after its falling edge
  task automatic enter_update_dr;
    ticks(1, 1'b1);
  endtask

  task automatic pulse_reset;
    @(posedge clk);
    #0.2 rst_n = 1'b0;
    #16 rst_n = 1'b1;
    repeat (40) @(posedge clk);
  endtask

  task automatic run_to_done(output logic done_seen);
    logic [39:0] unused;
    shift_ir(INSTRUCTION_BIST_CONTROL);
    shift_dr(1, 40'h1, unused);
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
    ticks(1, 1'b0);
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
        ticks(1, 1'b0);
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
          ticks(1, 1'b0);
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
            #50 shift_dr(40, 40'h0, captured);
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
        shift_dr(40, 40'h0, after_reset);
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
    shift_dr(1, 40'h1, captured);
    read_status(captured);
    check("capture during a run: status", 64'(captured), 64'(NOT_DONE));
    check("capture during a run: run still going", 64'({hold_requests, status[0]}), 64'b10);
    repeat (4000) @(posedge clk);
    read_status(captured);
    check("after that run: status", 64'(captured), 64'h1);

    finish_test();
  end

  initial begin
    #3000000;
    $display("TEST FAIL: watchdog");
    $fatal(1);
  end

endmodule
