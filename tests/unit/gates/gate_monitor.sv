module gate_monitor #(
  parameter string NAME = "gate",
  parameter int    LAG = 0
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

  // A strobe that can only be seen LAG edges after its load is compared with the pulses, scan_en
  // and reset of LAG cycles before.
  int   seen_history [LAG+1];
  logic sampled_history [LAG+1];
  logic scan_history [LAG+1];
  logic reset_history [LAG+1];
  int   edge_history [LAG+1];

  initial begin
    for (int index = 0; index <= LAG; index++) begin
      seen_history[index] = 0;
      sampled_history[index] = 1'b0;
    end
  end

  // every pulse of the cycle has been seen by the falling edge
  always @(negedge clk) begin
    automatic int   seen;
    automatic logic load_sampled;
    automatic logic load_scan;
    automatic logic load_reset;
    automatic int   expected;

    for (int index = LAG; index > 0; index--) begin
      seen_history[index] = seen_history[index - 1];
      sampled_history[index] = sampled_history[index - 1];
      scan_history[index] = scan_history[index - 1];
      reset_history[index] = reset_history[index - 1];
      edge_history[index] = edge_history[index - 1];
    end
    seen_history[0] = pulses - checked_pulses;
    sampled_history[0] = sampled;
    scan_history[0] = scan_at_edge;
    reset_history[0] = reset_at_edge;
    edge_history[0] = cycle;
    checked_pulses = pulses;

    seen = seen_history[LAG];
    load_sampled = sampled_history[LAG] && sampled;
    load_scan = scan_history[LAG];
    load_reset = reset_history[LAG];
    expected = load_sampled && (strobe_at_edge || load_scan) ? 1 : 0;
    if (load_sampled) begin
      if (load_scan) begin
        shift_cycles++;
      end else if (strobe_at_edge) begin
        access_cycles++;
        if (bist_at_edge) begin
          bist_cycles++;
        end
      end else begin
        idle_cycles++;
      end
      if (load_reset) begin
        reset_cycles++;
        if (!strobe_at_edge && !load_scan) begin
          reset_quiet_cycles++;
        end
      end
    end
    if (seen != expected && (load_sampled || LAG == 0)) begin
      misses++;
      if (misses <= 3) begin
        $display("miss %s in cycle %0d: %0d pulses, expected %0d (strobe %b, scan_en %b, reset %b)",
                 NAME, edge_history[LAG], seen, expected, strobe_at_edge, load_scan, load_reset);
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
