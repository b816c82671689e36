// Edges from the one that samples a request on req_valid to the one at which the table clock
// must pulse for it. The specification fixes no such delay, so it was measured once on the RTL
// with the request FIFO empty, the quiet period over and the hold buffer drained.
module tb_table_clocks #(
  parameter int ACCESS_DELAY = 3
);
  import reduce_pkg::*;

  // two backgrounds of ten operations on each of the 32 words, then the final write pass
  localparam int SELF_TEST_ACCESSES = 2 * 10 * 32 + 32;

  localparam logic [47:0] ADDRESS = 48'h0000_4400_1000;
  localparam string TABLE_NAME [2] = '{"u_group_table_a", "u_group_table_b"};

  logic scan_en = 1'b0;

  `include "tap_host.svh"
  `include "slice_bench.svh"

  task automatic check(input string name, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("MISS %s: seen %0d expected %0d", name, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: %0d", name, seen);
    end
  endtask

  // pin monitors, which agree with any enable the lookup drives
  gate_monitor #(.NAME("u_group_table.u_group_table_a.u_gate")) u_pins_a (
    .clk (clk), .gated_clk (dut.u_group_table.u_group_table_a.u_gate.gated_clk),
    .strobe (dut.u_group_table.u_group_table_a.u_sram.u_macro.ce_in), .scan_en (scan_en),
    .reset (dut.u_group_table.u_group_table_a.reset),
    .bist_select (dut.u_group_table.u_group_table_a.bist_select));

  gate_monitor #(.NAME("u_group_table.u_group_table_b.u_gate")) u_pins_b (
    .clk (clk), .gated_clk (dut.u_group_table.u_group_table_b.u_gate.gated_clk),
    .strobe (dut.u_group_table.u_group_table_b.u_sram.u_macro.ce_in), .scan_en (scan_en),
    .reset (dut.u_group_table.u_group_table_b.reset),
    .bist_select (dut.u_group_table.u_group_table_b.bist_select));

  // tables a request must access, bit 0 table A and bit 1 table B
  function automatic logic [1:0] tables_required(input logic [63:0] packet);
    case (packet[63:62])
      OPCODE_LOAD_REDUCE: return 2'b11;
      OPCODE_TABLE_WRITE: return packet[52] ? 2'b10 : 2'b01;
      OPCODE_READ: begin
        if (packet[52:51] == 2'b00) return 2'b01;
        if (packet[52:51] == 2'b01) return 2'b10;
        return 2'b00;
      end
      default: return 2'b00;
    endcase
  endfunction

  // required functional accesses, by the edge that must pulse the table clock
  bit    required [2][int];
  string request_name [int];

  // table clocks against the required accesses, the self-test's and every shift cycle
  int   pulses [2] = '{0, 0};
  int   checked_pulses [2] = '{0, 0};
  int   functional_cycles [2] = '{0, 0};
  int   self_test_cycles [2] = '{0, 0};
  int   shift_cycles [2] = '{0, 0};
  int   idle_cycles [2] = '{0, 0};
  int   clock_misses [2] = '{0, 0};
  bit   sampled = 1'b0;
  int   edge_index;
  logic scan_at_edge;
  logic self_test_at_edge;

  always @(posedge dut.u_group_table.u_group_table_a.u_gate.gated_clk) pulses[0]++;
  always @(posedge dut.u_group_table.u_group_table_b.u_gate.gated_clk) pulses[1]++;

  // a self-test operation takes both tables at addresses within their 32 words
  always @(posedge clk) begin
    sampled = 1'b1;
    edge_index = cycle;
    scan_at_edge = scan_en;
    self_test_at_edge = dut.u_group_table.bist_select
                        && (dut.u_group_table.bist_write || dut.u_group_table.bist_read)
                        && dut.u_group_table.bist_address < 7'd32;
  end

  always @(negedge clk) begin
    for (int memory = 0; memory < 2; memory++) begin
      automatic int  seen = pulses[memory] - checked_pulses[memory];
      automatic bit  functional = sampled && required[memory].exists(edge_index);
      automatic bit  expected = sampled && (functional || scan_at_edge || self_test_at_edge);
      automatic string origin;
      checked_pulses[memory] = pulses[memory];
      if (sampled) begin
        if (scan_at_edge) shift_cycles[memory]++;
        else if (self_test_at_edge) self_test_cycles[memory]++;
        else if (functional) functional_cycles[memory]++;
        else idle_cycles[memory]++;
      end
      if (seen != 32'(expected)) begin
        origin = request_name.exists(edge_index - ACCESS_DELAY) ? request_name[edge_index - ACCESS_DELAY]
                                                                : "no request";
        clock_misses[memory]++;
        if (clock_misses[memory] <= 3) begin
          $display("MISS %s clock in cycle %0d: %0d pulses, expected %0d (%s, scan_en %b, self-test %b)",
                   TABLE_NAME[memory], edge_index, seen, expected, origin, scan_at_edge, self_test_at_edge);
        end
      end
    end
  end

  `include "link_partners.svh"

  int sent = 0;

  task automatic send_named_request(input string name, input logic [63:0] data);
    automatic logic [1:0] tables = tables_required(data);
    send_request(data);
    request_name[request_cycle] = $sformatf("%s %h sent at %0d", name, data, request_cycle);
    for (int memory = 0; memory < 2; memory++) begin
      if (tables[memory]) required[memory][request_cycle + ACCESS_DELAY] = 1'b1;
    end
    sent++;
  endtask

  logic [39:0] status;
  int          polls;
  int          misses;
  int          self_test_pulses [2];
  int          answered;
  logic        bit_out;

  initial begin
    // both resets, then the TAP out of Test-Logic-Reset
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    #45 trst_n = 1'b1;
    tick(1'b0, 1'b0, bit_out);

    // self-test run to completion, with no request and no shift
    self_test_pulses = pulses;
    shift_ir(INSTRUCTION_BIST_CONTROL);
    shift_dr(1, 40'h1, status);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[0] && polls < 20);
    check("self-test: done, every macro passing", 64'(status), 64'h1);
    for (int memory = 0; memory < 2; memory++) begin
      check($sformatf("%s: pulses in the self-test run", TABLE_NAME[memory]),
            64'(pulses[memory] - self_test_pulses[memory]), 64'(SELF_TEST_ACCESSES));
    end

    // the quiet period is long over, so no request waits in the FIFO
    check("quiet period over", 64'(cycle > 1100), 64'h1);

    // every kind of request, with a few idle cycles between them
    for (int request = 0; request < 300; request++) begin
      automatic logic [8:0] identifier = 9'(request);
      automatic int group = (request / 10) % 16;
      case (request % 10)
        0: send_named_request("load-reduce", {OPCODE_LOAD_REDUCE, identifier, 5'(group), ADDRESS});
        1: send_named_request("write of table A", {OPCODE_TABLE_WRITE, identifier, 1'b0, 5'(group), 3'b0, member_fields(group)});
        2: send_named_request("read of table A", {OPCODE_READ, identifier, 2'b00, 5'(group), 46'h0});
        3: send_named_request("read of table B", {OPCODE_READ, identifier, 2'b01, 5'(group), 46'h0});
        4: send_named_request("write of table B", {OPCODE_TABLE_WRITE, identifier, 1'b1, 5'(group), 3'b0, member_fields(group + 16)});
        5: send_named_request("read of status", {OPCODE_READ, identifier, 2'b10, 5'(group % 3), 46'h0});
        6: send_named_request("read of a missing status register", {OPCODE_READ, identifier, 2'b10, 5'(3 + group), 46'h0});
        7: send_named_request("read of space 11", {OPCODE_READ, identifier, 2'b11, 5'(group), 46'h0});
        8: send_named_request("load-reduce of an unwritten group", {OPCODE_LOAD_REDUCE, identifier, 5'(16 + group), ADDRESS});
        default: send_named_request("opcode 00", {2'b00, identifier, 53'(group)});
      endcase
      repeat (1 + request % 4) @(negedge clk);
    end

    // every request answered before the shift
    fork
      wait (answers[0] + answers[1] + answers[2] + answers[3] == sent);
      repeat (2000) @(negedge clk);
    join_any
    disable fork;
    answered = answers[0] + answers[1] + answers[2] + answers[3];
    $display("%0d requests: %0d results, %0d error results, %0d replies, %0d configuration errors",
             sent, answers[KIND_RESULT], answers[KIND_ERROR_RESULT], answers[KIND_REPLY], answers[KIND_ERROR_REPLY]);
    check("requests answered", 64'(answered), 64'(sent));
    check("results of written groups", 64'(answers[KIND_RESULT] > 0), 64'h1);

    // a stretch of shift with the core idle
    @(negedge clk);
    scan_en = 1'b1;
    repeat (40) @(negedge clk);
    scan_en = 1'b0;
    repeat (10) @(negedge clk);

    misses = errors;
    for (int memory = 0; memory < 2; memory++) begin
      $display("%s clock: %0d pulses, %0d required access cycles, %0d self-test, %0d shift, %0d idle cycles, %0d misses",
               TABLE_NAME[memory], pulses[memory], functional_cycles[memory], self_test_cycles[memory],
               shift_cycles[memory], idle_cycles[memory], clock_misses[memory]);
      check($sformatf("%s: self-test access cycles", TABLE_NAME[memory]),
            64'(self_test_cycles[memory]), 64'(SELF_TEST_ACCESSES));
      check($sformatf("%s: clock against the required accesses", TABLE_NAME[memory]),
            64'(clock_misses[memory]), 64'd0);
      misses += clock_misses[memory];
    end
    misses += u_pins_a.report(1'b1);
    misses += u_pins_b.report(1'b1);
    if (misses == 0) begin
      $display("table clocks: PASS");
    end else begin
      $display("table clocks: FAIL, %0d misses", misses);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("table clocks: FAIL, watchdog");
    $fatal(1);
  end

endmodule
