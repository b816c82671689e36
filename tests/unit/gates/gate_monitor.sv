module gate_monitor #(
  parameter string NAME = "gate"
) (
  input logic clk,
  input logic gated_clk,
  input logic strobe,
  input logic scan_en,
  input logic reset,
  input logic bist_select
);

  int pulses = 0;
  int checked_pulses = 0;
  int access_cycles = 0;
  int bist_cycles = 0;
  int shift_cycles = 0;
  int reset_cycles = 0;
  int reset_quiet_cycles = 0;
  int idle_cycles = 0;
  int misses = 0;
  int cycle = 0;

  always @(posedge gated_clk) begin
    pulses++;
  end

  // strobe, scan_en and reset as the rising edge sees them
  logic sampled = 1'b0;
  logic strobe_at_edge;
  logic scan_at_edge;
  logic reset_at_edge;
  logic bist_at_edge;

  always @(posedge clk) begin
    cycle++;
    sampled = 1'b1;
    strobe_at_edge = strobe;
    scan_at_edge = scan_en;
    reset_at_edge = reset;
    bist_at_edge = bist_select;
  end

  // every pulse of the cycle has been seen by the falling edge
  always @(negedge clk) begin
    automatic int seen = pulses - checked_pulses;
    automatic int expected = sampled && (strobe_at_edge || scan_at_edge) ? 1 : 0;
    checked_pulses = pulses;
    if (sampled) begin
      if (scan_at_edge) begin
        shift_cycles++;
      end else if (strobe_at_edge) begin
        access_cycles++;
        if (bist_at_edge) begin
          bist_cycles++;
        end
      end else begin
        idle_cycles++;
      end
      if (reset_at_edge) begin
        reset_cycles++;
        if (!strobe_at_edge && !scan_at_edge) begin
          reset_quiet_cycles++;
        end
      end
    end
    if (seen != expected) begin
      misses++;
      if (misses <= 3) begin
        $display("miss %s in cycle %0d: %0d pulses, expected %0d (strobe %b, scan_en %b, reset %b)",
                 NAME, cycle, seen, expected, strobe_at_edge, scan_at_edge, reset_at_edge);
      end
    end
  end

  // a monitor that never saw an access, a shift or a quiet reset cycle counts as a miss
  function automatic int report(input bit expect_bist);
    automatic int result = misses;
    if (access_cycles == 0 || shift_cycles == 0 || reset_quiet_cycles == 0 || idle_cycles == 0
        || (expect_bist && bist_cycles == 0)) begin
      $display("miss %s: not every kind of cycle was seen", NAME);
      result++;
    end
    $display("gate %s: %0d pulses, %0d access cycles (%0d self-test), %0d shift cycles, %0d reset cycles (%0d without strobe), %0d idle cycles, %0d misses",
             NAME, pulses, access_cycles, bist_cycles, shift_cycles, reset_cycles, reset_quiet_cycles, idle_cycles, misses);
    return result;
  endfunction

endmodule
