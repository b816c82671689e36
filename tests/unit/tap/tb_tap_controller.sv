module tb_tap_controller;
  import reduce_pkg::*;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        bist_start_toggle;
  logic [39:0] bist_status = {39'h12_3456_789A, 1'b0};

  tap_controller dut (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_start_toggle (bist_start_toggle),
    .bist_status       (bist_status)
  );

  always #10 tck = ~tck;

  int errors = 0;

  `include "check.svh"

  // tdo may change only on a falling edge of tck
  always @(tdo) begin
    if (trst_n && tck !== 1'b0 && $time > 0) begin
      $display("MISS tdo changed at %0t with tck high", $time);
      errors++;
    end
  end

  // host drives on the falling edge and samples on the rising edge
  task automatic tick(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle_cycles(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) tick(1'b0, 1'b0, unused);
  endtask

  task automatic logic_reset;
    logic unused;
    for (int i = 0; i < 5; i++) tick(1'b1, 1'b0, unused);
    tick(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured, input int pause_at = 0);
    logic bit_out;
    tick(1'b1, 1'b0, bit_out);
    tick(1'b1, 1'b0, bit_out);
    tick(1'b0, 1'b0, bit_out);
    tick(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tick(i == 3 || i == pause_at - 1, value[i], bit_out);
      captured[i] = bit_out;
      if (i == pause_at - 1 && i != 3) begin
        tick(1'b0, 1'b0, bit_out);
        tick(1'b0, 1'b0, bit_out);
        tick(1'b1, 1'b0, bit_out);
        tick(1'b0, 1'b0, bit_out);
      end
    end
    tick(1'b1, 1'b0, bit_out);
    tick(1'b0, 1'b0, bit_out);
  endtask

  // from Run-Test/Idle back to it; pause_at > 0 goes through Pause-DR after that many bits
  task automatic shift_dr(input int length, input logic [63:0] value, input int pause_at,
                          output logic [63:0] captured);
    logic bit_out;
    captured = '0;
    tick(1'b1, 1'b0, bit_out);
    tick(1'b0, 1'b0, bit_out);
    tick(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1 || i == pause_at - 1, value[i], bit_out);
      captured[i] = bit_out;
      if (i == pause_at - 1 && i != length - 1) begin
        tick(1'b0, 1'b0, bit_out);
        tick(1'b0, 1'b0, bit_out);
        check("tdo low in Pause-DR", 64'(tdo), 64'h0);
        tick(1'b1, 1'b0, bit_out);
        tick(1'b0, 1'b0, bit_out);
      end
    end
    tick(1'b1, 1'b0, bit_out);
    tick(1'b0, 1'b0, bit_out);
    #1;
  endtask

  logic [3:0]  ir_captured;
  logic [63:0] dr_captured;
  logic        toggle_before;

  initial begin
    // reset
    #35 trst_n = 1'b1;
    idle_cycles(2);

    // IDCODE selected after reset
    shift_dr(32, 64'h0, 0, dr_captured);
    check("IDCODE after TAP reset", dr_captured, 64'(IDCODE));

    // instruction register captures 0101
    shift_ir(INSTRUCTION_BYPASS, ir_captured);
    check("instruction capture", 64'(ir_captured), 64'h5);

    // BYPASS: one bit, captures 0
    shift_dr(8, 64'hB5, 0, dr_captured);
    check("BYPASS shift", dr_captured, 64'h6A);

    // every unused code acts as BYPASS
    for (int code = 0; code < 16; code++) begin
      if (code == 1 || code == 8 || code == 9) continue;
      shift_ir(4'(code), ir_captured);
      shift_dr(8, 64'hC3, 0, dr_captured);
      check($sformatf("code %b is BYPASS", 4'(code)), dr_captured, 64'h86);
    end

    // Test-Logic-Reset through TMS selects IDCODE again
    shift_ir(INSTRUCTION_BYPASS, ir_captured);
    logic_reset();
    shift_dr(32, 64'h0, 0, dr_captured);
    check("IDCODE after five TMS ones", dr_captured, 64'(IDCODE));

    // IDCODE loaded through Pause-IR, shifted through Pause-DR; the data shifted in comes out last
    shift_ir(INSTRUCTION_BYPASS, ir_captured);
    shift_ir(INSTRUCTION_IDCODE, ir_captured, 2);
    check("instruction capture with a pause", 64'(ir_captured), 64'h5);
    shift_dr(40, 64'hAB, 13, dr_captured);
    check("IDCODE with a pause", dr_captured, {24'h0, 8'hAB, IDCODE});

    // BIST_CONTROL: Update-DR with 1 toggles, with 0 does not
    shift_ir(INSTRUCTION_BIST_CONTROL, ir_captured);
    toggle_before = bist_start_toggle;
    shift_dr(1, 64'h1, 0, dr_captured);
    check("BIST_CONTROL captures 0", dr_captured, 64'h0);
    check("toggle after a 1", 64'(bist_start_toggle), 64'(!toggle_before));
    shift_dr(1, 64'h0, 0, dr_captured);
    check("toggle after a 0", 64'(bist_start_toggle), 64'(!toggle_before));
    shift_dr(1, 64'h1, 0, dr_captured);
    check("toggle after a second 1", 64'(bist_start_toggle), 64'(toggle_before));

    // Update-DR with 1 under BYPASS leaves the toggle
    shift_ir(INSTRUCTION_BYPASS, ir_captured);
    shift_dr(1, 64'h1, 0, dr_captured);
    check("toggle under BYPASS", 64'(bist_start_toggle), 64'(toggle_before));

    // BIST_STATUS: all failed until done has crossed
    shift_ir(INSTRUCTION_BIST_STATUS, ir_captured);
    shift_dr(40, 64'h0, 0, dr_captured);
    check("status before done", dr_captured, 64'hFF_FFFF_FFFE);
    bist_status = {39'h12_3456_789A, 1'b1};
    idle_cycles(3);
    shift_dr(40, 64'h0, 0, dr_captured);
    check("status after done", dr_captured, {24'h0, 39'h12_3456_789A, 1'b1});
    bist_status = {39'h7F_FFFF_FFFF, 1'b0};
    idle_cycles(3);
    shift_dr(40, 64'h0, 0, dr_captured);
    check("status after done clears", dr_captured, 64'hFF_FFFF_FFFE);

    // TAP reset in the middle of a shift: toggle cleared, IDCODE selected
    shift_ir(INSTRUCTION_BIST_CONTROL, ir_captured);
    shift_dr(1, 64'h1, 0, dr_captured);
    check("toggle set before the TAP reset", 64'(bist_start_toggle), 64'(!toggle_before));
    begin
      logic bit_out;
      tick(1'b1, 1'b0, bit_out);
      tick(1'b0, 1'b0, bit_out);
      tick(1'b0, 1'b0, bit_out);
      tick(1'b0, 1'b1, bit_out);
    end
    #3 trst_n = 1'b0;
    #1 check("tdo low in reset", 64'(tdo), 64'h0);
    check("toggle cleared by the TAP reset", 64'(bist_start_toggle), 64'h0);
    #40 trst_n = 1'b1;
    idle_cycles(1);
    shift_dr(32, 64'h0, 0, dr_captured);
    check("IDCODE after the TAP reset", dr_captured, 64'(IDCODE));
    check("tdo low in Run-Test/Idle", 64'(tdo), 64'h0);

    finish_test();
  end

  initial begin
    #200000;
    $display("TEST FAIL: watchdog");
    $fatal(1);
  end

endmodule
