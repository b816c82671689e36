module tb_tap_update;
  import reduce_pkg::*;

  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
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

  task automatic check(input string name, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("MISS %s: seen %h expected %h", name, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: %h", name, seen);
    end
  endtask

  // one tck cycle at 50 MHz that ends low, so tck stops at 0 between calls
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

  // from Run-Test/Idle to Exit1-IR with the new instruction shifted in
  task automatic load_ir(input logic [3:0] value);
    logic unused;
    pulses(2, 1'b1);
    pulses(2, 1'b0);
    for (int i = 0; i < 4; i++) pulse(i == 3, value[i], unused);
  endtask

  // from Run-Test/Idle back to it
  task automatic scan_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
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

  logic [63:0] dr_captured;
  logic [3:0]  previous;

  logic [3:0] codes [5] = '{INSTRUCTION_BIST_STATUS, INSTRUCTION_BIST_CONTROL, INSTRUCTION_BYPASS, 4'b0110,
                            INSTRUCTION_IDCODE};

  initial begin
    // TAP reset with tck stopped, so the reset must act on its own edge
    #5 trst_n = 1'b0;
    #30 trst_n = 1'b1;
    pulses(1, 1'b0);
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
      pulses(1, 1'b0);
      check({name, ": kept in Run-Test/Idle"}, watched(INSTRUCTION), 64'(code));
      previous = code;
    end

    // the latched instruction selects the register
    scan_dr(32, 64'h0, dr_captured);
    check("IDCODE read after the stopped update", dr_captured, 64'(IDCODE));
    load_ir(INSTRUCTION_BIST_STATUS);
    update_and_stop("Update-IR before a status read", 64'(INSTRUCTION_IDCODE),
                    64'(INSTRUCTION_BIST_STATUS), INSTRUCTION);
    pulses(1, 1'b0);
    scan_dr(40, 64'h0, dr_captured);
    check("status read after the stopped update", dr_captured, {24'h0, bist_status});

    // Test-Logic-Reset entered with tck stopped after its first falling edge
    load_ir(INSTRUCTION_BYPASS);
    pulses(1, 1'b1);
    pulses(1, 1'b0);
    check("BYPASS before Test-Logic-Reset", watched(INSTRUCTION), 64'(INSTRUCTION_BYPASS));
    pulses(3, 1'b1);
    #400 check("IDCODE in Test-Logic-Reset with tck stopped", watched(INSTRUCTION), 64'(INSTRUCTION_IDCODE));
    pulses(2, 1'b1);
    check("IDCODE after five TMS ones", watched(INSTRUCTION), 64'(INSTRUCTION_IDCODE));
    pulses(1, 1'b0);
    scan_dr(32, 64'h0, dr_captured);
    check("IDCODE read after Test-Logic-Reset", dr_captured, 64'(IDCODE));

    // BIST_CONTROL toggles on the falling edge in Update-DR
    load_ir(INSTRUCTION_BIST_CONTROL);
    pulses(1, 1'b1);
    pulses(1, 1'b0);
    for (int value = 1; value >= 0; value--) begin
      logic        unused;
      logic [63:0] toggle_before;
      string       name;
      name = $sformatf("Update-DR of BIST_CONTROL with %0d", value);
      toggle_before = watched(TOGGLE);
      pulse(1'b1, 1'b0, unused);
      pulses(2, 1'b0);
      pulse(1'b1, 1'(value), unused);
      update_and_stop(name, toggle_before, value ? !toggle_before : toggle_before, TOGGLE);
      pulses(5, 1'b0);
      check({name, ": toggled at most once"}, watched(TOGGLE), value ? !toggle_before : toggle_before);
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d misses", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("TEST FAIL: watchdog");
    $fatal(1);
  end

endmodule
