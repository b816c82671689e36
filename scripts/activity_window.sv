module activity_window;

  timeunit 1ns;
  timeprecision 1ps;

  string load_name = "workload";
  string dump_file = "activity.vcd";
  int window_cycles = 4000;
  int bist_settle_cycles = 300;
  longint unsigned first_edge;
  real first_ns;

  initial begin
    void'($value$plusargs("test=%s", load_name));
    void'($value$plusargs("activity_vcd=%s", dump_file));
    void'($value$plusargs("activity_cycles=%d", window_cycles));

    // steady part of each load
    // The workload window opens where the bench starts to measure its result interval. The self-test
    // window opens on the run that the bench starts on an idle slice, once the start has crossed into
    // clk and the controller holds every macro.
    if (load_name == "workload") begin
      wait (tb_reduce_slice.u_port.full_result_edges.size() >= 300);
    end else if (load_name == "bist") begin
      wait (tb_reduce_slice.bist_start_edge != 0);
      repeat (bist_settle_cycles) @(posedge tb_reduce_slice.clk);
    end else begin
      $fatal(1, "activity: no window for test %s", load_name);
    end

    // one net level of each netlist, without the cell models' own nets
    @(negedge tb_reduce_slice.clk);
    first_edge = tb_reduce_slice.cycle;
    first_ns = $realtime;
    $dumpfile(dump_file);
    $dumpvars(1, tb_reduce_slice.dut);
    $dumpvars(1, tb_reduce_slice.dut.u_partition0);
    $dumpvars(1, tb_reduce_slice.dut.u_partition1);
    $dumpvars(1, tb_reduce_slice.dut.u_partition2);
    $dumpvars(1, tb_reduce_slice.dut.u_partition3);
    repeat (window_cycles) @(negedge tb_reduce_slice.clk);

    $display("activity window: test %s, edges %0d to %0d, %.1f to %.1f ns, %0d results so far", load_name,
             first_edge, tb_reduce_slice.cycle, first_ns, $realtime, tb_reduce_slice.u_port.full_result_edges.size());
    $dumpflush;
    $finish;
  end

endmodule
