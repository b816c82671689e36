module tb_tap_update;
  import reduce_pkg::*;

  // tck is driven one cycle at a time and stops low between calls
  `define TCK_STOPPED
  `include "tap_host.svh"

  logic        bist_start_toggle;
  logic [39:0] bist_status = {39'h12_3456_789A, 1'b1};

  tap_controller dut (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_start_toggle (bist_start_toggle),
    .bist_status       (bist_status)
  );

  int errors = 0;

  `include "check.svh"

  typedef enum {INSTRUCTION, TOGGLE} watched_t;

  function automatic logic [63:0] watched(input watched_t which);
    return which == INSTRUCTION ? 64'(dut.instruction) : 64'(bist_start_toggle);
  endfunction

  // the update state's own cycle, with tck then left at 0 for 400 ns
  task automatic update_and_stop(input string name, input logic [63:0] old_value, input logic [63:0] new_value,
                                 input watched_t which);
    tms = 1'b1;
    #10 tck = 1'b1;
    #5 check({name, ": unchanged with tck high in the update state"}, watched(which), old_value);
    #5 tck = 1'b0;
    #1 check({name, ": after the falling edge in the update state"}, watched(which), new_value);
    #400 check({name, ": kept with tck stopped"}, watched(which), new_value);
  endtask

  logic [39:0] dr_captured;
  logic [3:0]  previous;

  logic [3:0] codes [5] = '{INSTRUCTION_BIST_STATUS, INSTRUCTION_BIST_CONTROL, INSTRUCTION_BYPASS, 4'b0110,
                            INSTRUCTION_IDCODE};

  initial begin
    // TAP reset with tck stopped, so the reset must act on its own edge
    #5 trst_n = 1'b0;
    #30 trst_n = 1'b1;
    ticks(1, 1'b0);
    check("IDCODE after trst_n", watched(INSTRUCTION), 64'(INSTRUCTION_IDCODE));

    // each instruction latched on the falling edge in Update-IR
    previous = INSTRUCTION_IDCODE;
    foreach (codes[step]) begin
      logic [3:0] code;
      string      name;
      code = codes[step];
      name = $sformatf("Update-IR %b after %b", code, previous);
      load_ir(code);
      update_and_stop(name, 64'(previous), 64'(code), INSTRUCTION);
      ticks(1, 1'b0);
      check({name, ": kept in Run-Test/Idle"}, watched(INSTRUCTION), 64'(code));
      previous = code;
    end

    // the latched instruction selects the register
    shift_dr(32, 40'h0, dr_captured);
    check("IDCODE read after the stopped update", dr_captured, 64'(IDCODE));
    load_ir(INSTRUCTION_BIST_STATUS);
    update_and_stop("Update-IR before a status read", 64'(INSTRUCTION_IDCODE),
                    64'(INSTRUCTION_BIST_STATUS), INSTRUCTION);
    ticks(1, 1'b0);
    shift_dr(40, 40'h0, dr_captured);
    check("status read after the stopped update", dr_captured, {24'h0, bist_status});

    // Test-Logic-Reset entered with tck stopped after its first falling edge
    load_ir(INSTRUCTION_BYPASS);
    ticks(1, 1'b1);
    ticks(1, 1'b0);
    check("BYPASS before Test-Logic-Reset", watched(INSTRUCTION), 64'(INSTRUCTION_BYPASS));
    ticks(3, 1'b1);
    #400 check("IDCODE in Test-Logic-Reset with tck stopped", watched(INSTRUCTION), 64'(INSTRUCTION_IDCODE));
    ticks(2, 1'b1);
    check("IDCODE after five TMS ones", watched(INSTRUCTION), 64'(INSTRUCTION_IDCODE));
    ticks(1, 1'b0);
    shift_dr(32, 40'h0, dr_captured);
    check("IDCODE read after Test-Logic-Reset", dr_captured, 64'(IDCODE));

    // BIST_CONTROL toggles on the falling edge in Update-DR
    load_ir(INSTRUCTION_BIST_CONTROL);
    ticks(1, 1'b1);
    ticks(1, 1'b0);
    for (int value = 1; value >= 0; value--) begin
      logic [39:0] unused;
      logic [63:0] toggle_before;
      string       name;
      name = $sformatf("Update-DR of BIST_CONTROL with %0d", value);
      toggle_before = watched(TOGGLE);
      load_dr(1, 40'(value), unused);
      update_and_stop(name, toggle_before, value ? !toggle_before : toggle_before, TOGGLE);
      ticks(5, 1'b0);
      check({name, ": toggled at most once"}, watched(TOGGLE), value ? !toggle_before : toggle_before);
    end

    finish_test();
  end

  initial begin
    #100000;
    $display("TEST FAIL: watchdog");
    $fatal(1);
  end

endmodule
