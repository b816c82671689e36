module tb_partition_gates;

  import reduce_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic [SLICE_BITS-1:0] rsp0_data = '0;
  logic [SLICE_BITS-1:0] rsp1_data = '0;
  logic rob_write0_valid = 1'b0;
  logic [TAG_BITS-1:0] rob_write0_tag = '0;
  logic [1:0] rob_write0_member = '0;
  logic rob_write1_valid = 1'b0;
  logic [TAG_BITS-1:0] rob_write1_tag = '0;
  logic [1:0] rob_write1_member = '0;
  logic read_valid = 1'b0;
  logic [TAG_BITS-1:0] read_tag = '0;
  logic [MEMBER_COUNT-1:0] read_mask = '0;
  logic result_valid;
  logic [SLICE_BITS-1:0] result_data;
  logic bist_select = 1'b0;
  logic bist_write = 1'b0;
  logic bist_read = 1'b0;
  logic [BIST_ADDRESS_BITS-1:0] bist_address = '0;
  logic bist_invert = 1'b0;
  logic bist_checker = 1'b0;
  logic bist_clear = 1'b0;
  logic [MEMBER_COUNT-1:0] bist_fail;
  logic scan_en = 1'b0;
  logic [PARTITION_SCAN_CHAINS-1:0] scan_in = '0;
  logic [PARTITION_SCAN_CHAINS-1:0] scan_out;

  reduce_partition dut (.*);

  always #0.5 clk = !clk;

  int errors = 0;
  int reads = 0;
  int results = 0;

  always @(negedge clk) begin
    if (result_valid) begin
      results++;
    end
  end

  // reorder buffer ports against their macro enable pins
`define ROB_MONITORS(member) \
  gate_monitor #(.NAME(`"u_rob_member``member``.u_write_gate`")) u_write_``member ( \
    .clk (clk), .gated_clk (dut.u_reorder_buffer.u_rob_member``member``.u_write_gate.gated_clk), \
    .strobe (dut.u_reorder_buffer.u_rob_member``member``.g_macro.u_sram.u_macro.wen_in), \
    .scan_en (scan_en), .reset (reset), .bist_select (bist_select)); \
  gate_monitor #(.NAME(`"u_rob_member``member``.u_read_gate`")) u_read_``member ( \
    .clk (clk), .gated_clk (dut.u_reorder_buffer.u_rob_member``member``.u_read_gate.gated_clk), \
    .strobe (dut.u_reorder_buffer.u_rob_member``member``.g_macro.u_sram.u_macro.ren_in), \
    .scan_en (scan_en), .reset (reset), .bist_select (bist_select));

  `ROB_MONITORS(0)
  `ROB_MONITORS(1)
  `ROB_MONITORS(2)
  `ROB_MONITORS(3)
  `ROB_MONITORS(4)
  `ROB_MONITORS(5)
  `ROB_MONITORS(6)
  `ROB_MONITORS(7)

  // hold banks against their load strobes
`define LANE_MONITORS(lane) \
  gate_monitor #(.NAME(`"g_lane[lane].u_lane.u_first_hold_gate`")) u_first_hold_``lane ( \
    .clk (clk), .gated_clk (dut.g_lane[lane].u_lane.u_first_hold_gate.gated_clk), \
    .strobe (|dut.g_lane[lane].u_lane.first_hold_select), \
    .scan_en (scan_en), .reset (reset), .bist_select (1'b0)); \
  gate_monitor #(.NAME(`"g_lane[lane].u_lane.u_second_hold_gate`")) u_second_hold_``lane ( \
    .clk (clk), .gated_clk (dut.g_lane[lane].u_lane.u_second_hold_gate.gated_clk), \
    .strobe (dut.g_lane[lane].u_lane.second_hold_load), \
    .scan_en (scan_en), .reset (reset), .bist_select (1'b0));

  `LANE_MONITORS(0)
  `LANE_MONITORS(1)
  `LANE_MONITORS(2)
  `LANE_MONITORS(3)

  gate_monitor #(.NAME("u_result_gate")) u_result (
    .clk (clk), .gated_clk (dut.u_result_gate.gated_clk), .strobe (dut.result_load),
    .scan_en (scan_en), .reset (reset), .bist_select (1'b0));

  // Reorder buffer accesses as specified, from the partition's own inputs. A read command
  // is registered once and then reads W members a cycle in member order, a write command
  // is registered once and then written, and the self-test bus is registered once and then
  // replaces both ports. The partition registers its reset once more, and a command
  // register loaded under that reset holds no command, so the reads in flight end with it.
  logic partition_reset = 1'b1;
  logic [MEMBER_COUNT-1:0] read_schedule [READ_CYCLES];
  logic [MEMBER_COUNT-1:0] read_required = '0;
  logic [MEMBER_COUNT-1:0] write_required = '0;

  initial begin
    for (int cycle = 0; cycle < READ_CYCLES; cycle++) begin
      read_schedule[cycle] = '0;
    end
  end

  always @(posedge clk) begin
    automatic logic [MEMBER_COUNT-1:0] reads [READ_CYCLES];
    automatic logic [MEMBER_COUNT-1:0] writes = '0;

    for (int cycle = 0; cycle < READ_CYCLES; cycle++) begin
      reads[cycle] = cycle + 1 < READ_CYCLES ? read_schedule[cycle + 1] : '0;
    end
    if (partition_reset) begin
      for (int cycle = 0; cycle < READ_CYCLES; cycle++) begin
        reads[cycle] = '0;
      end
    end else begin
      if (read_valid) begin
        for (int member = 0; member < MEMBER_COUNT; member++) begin
          reads[member / MEMBERS_PER_CYCLE][member] = read_mask[member];
        end
      end
      for (int member = 0; member < 4; member++) begin
        writes[member] = rob_write0_valid && rob_write0_member == 2'(member);
        writes[4 + member] = rob_write1_valid && rob_write1_member == 2'(member);
      end
    end

    // every bus address is within the reorder buffer's depth
    read_required <= bist_select ? {MEMBER_COUNT{bist_read}} : reads[0];
    write_required <= bist_select ? {MEMBER_COUNT{bist_write}} : writes;
    read_schedule <= reads;
    partition_reset <= reset;
  end

`define SCHEDULE_MONITORS(member) \
  gate_monitor #(.NAME(`"u_rob_member``member`` write schedule`")) u_write_schedule_``member ( \
    .clk (clk), .gated_clk (dut.u_reorder_buffer.u_rob_member``member``.u_write_gate.gated_clk), \
    .strobe (write_required[member]), \
    .scan_en (scan_en), .reset (reset), .bist_select (bist_select)); \
  gate_monitor #(.NAME(`"u_rob_member``member`` read schedule`")) u_read_schedule_``member ( \
    .clk (clk), .gated_clk (dut.u_reorder_buffer.u_rob_member``member``.u_read_gate.gated_clk), \
    .strobe (read_required[member]), \
    .scan_en (scan_en), .reset (reset), .bist_select (bist_select));

  `SCHEDULE_MONITORS(0)
  `SCHEDULE_MONITORS(1)
  `SCHEDULE_MONITORS(2)
  `SCHEDULE_MONITORS(3)
  `SCHEDULE_MONITORS(4)
  `SCHEDULE_MONITORS(5)
  `SCHEDULE_MONITORS(6)
  `SCHEDULE_MONITORS(7)

  // self-test background, solid or checkerboard by the parity of bit index and address
  function automatic logic [SLICE_BITS-1:0] background(input int address, input logic invert,
                                                       input logic checkerboard);
    for (int bit_index = 0; bit_index < SLICE_BITS; bit_index++) begin
      background[bit_index] = invert ^ (checkerboard & ((bit_index ^ address) % 2 == 1));
    end
  endfunction

`define CHECK_BACKGROUND(member) \
  for (int address = 0; address < TAG_COUNT; address++) begin \
    if (dut.u_reorder_buffer.u_rob_member``member``.g_macro.u_sram.u_macro.memory[address] \
        !== background(address, invert, checkerboard)) begin \
      wrong++; \
      if (wrong <= 3) begin \
        $display("miss u_rob_member%0d background at address %0d: %h, expected %h", member, \
                 address, dut.u_reorder_buffer.u_rob_member``member``.g_macro.u_sram.u_macro.memory[address], \
                 background(address, invert, checkerboard)); \
      end \
    end \
  end

  task automatic check_background(input logic invert, input logic checkerboard);
    int wrong = 0;
    `CHECK_BACKGROUND(0)
    `CHECK_BACKGROUND(1)
    `CHECK_BACKGROUND(2)
    `CHECK_BACKGROUND(3)
    `CHECK_BACKGROUND(4)
    `CHECK_BACKGROUND(5)
    `CHECK_BACKGROUND(6)
    `CHECK_BACKGROUND(7)
    $display("background invert %b checkerboard %b: %0d of %0d words wrong", invert,
             checkerboard, wrong, MEMBER_COUNT * TAG_COUNT);
    errors += wrong;
  endtask

  // Flits are written on both channels at the given rate, each command two cycles after its
  // data, and reads of random tags and masks follow at full rate or with a gap.
  logic                command_valid [2][2];
  logic [TAG_BITS-1:0] command_tag [2][2];
  logic [1:0]          command_member [2][2];
  int                  next_read = 0;
  int                  step = 0;

  task automatic traffic_cycle(input int rate, input bit issue_reads);
    rob_write0_valid = command_valid[0][1];
    rob_write0_tag = command_tag[0][1];
    rob_write0_member = command_member[0][1];
    rob_write1_valid = command_valid[1][1];
    rob_write1_tag = command_tag[1][1];
    rob_write1_member = command_member[1][1];
    for (int channel = 0; channel < 2; channel++) begin
      command_valid[channel][1] = command_valid[channel][0];
      command_tag[channel][1] = command_tag[channel][0];
      command_member[channel][1] = command_member[channel][0];
      command_valid[channel][0] = $urandom_range(99) < rate;
      command_tag[channel][0] = 7'($urandom);
      command_member[channel][0] = 2'($urandom);
    end
    rsp0_data = {$urandom, $urandom};
    rsp1_data = {$urandom, $urandom};

    read_valid = 1'b0;
    if (issue_reads && step >= next_read && $urandom_range(99) < rate) begin
      read_valid = 1'b1;
      read_tag = 7'($urandom);
      case ($urandom_range(3))
        0: read_mask = 8'($urandom);
        1: read_mask = 8'(1 << $urandom_range(7));
        default: read_mask = 8'hFF;
      endcase
      reads++;
      next_read = step + READ_CYCLES + ($urandom_range(1) == 0 ? 0 : $urandom_range(5));
    end
    step++;
    @(negedge clk);
  endtask

  task automatic flush_commands();
    for (int channel = 0; channel < 2; channel++) begin
      command_valid[channel] = '{1'b0, 1'b0};
    end
  endtask

  task automatic bist_sweep(input logic write, input logic invert, input logic checkerboard);
    for (int address = 0; address < TAG_COUNT; address++) begin
      bist_write = write;
      bist_read = !write;
      bist_address = 7'(address);
      bist_invert = invert;
      bist_checker = checkerboard;
      traffic_cycle(0, 1'b0);
    end
    bist_write = 1'b0;
    bist_read = 1'b0;
  endtask

  initial begin
    int misses;
    flush_commands();
    @(negedge clk);

    // reset, traffic, then a reset in mid-traffic
    repeat (16) traffic_cycle(0, 1'b0);
    reset = 1'b0;
    repeat (4) traffic_cycle(0, 1'b0);
    repeat (1500) traffic_cycle(60, 1'b1);
    reset = 1'b1;
    repeat (16) traffic_cycle(60, 1'b1);
    reset = 1'b0;
    repeat (1000) traffic_cycle(95, 1'b1);
    repeat (40) traffic_cycle(0, 1'b0);

    // self-test of the reorder buffer
    flush_commands();
    bist_select = 1'b1;
    bist_clear = 1'b1;
    traffic_cycle(0, 1'b0);
    bist_clear = 1'b0;
    bist_sweep(1'b1, 1'b0, 1'b1);
    repeat (2) traffic_cycle(0, 1'b0);
    check_background(1'b0, 1'b1);
    bist_sweep(1'b0, 1'b0, 1'b1);
    bist_sweep(1'b1, 1'b1, 1'b0);
    repeat (2) traffic_cycle(0, 1'b0);
    check_background(1'b1, 1'b0);
    bist_sweep(1'b0, 1'b1, 1'b0);
    repeat (4) traffic_cycle(0, 1'b0);
    if (bist_fail !== '0) begin
      $display("miss: self-test failed on good macros: %b", bist_fail);
      errors++;
    end
    bist_select = 1'b0;
    repeat (4) traffic_cycle(0, 1'b0);

    // shift with traffic, then with none
    scan_en = 1'b1;
    repeat (100) traffic_cycle(60, 1'b1);
    flush_commands();
    repeat (50) traffic_cycle(0, 1'b0);
    scan_en = 1'b0;
    repeat (40) traffic_cycle(0, 1'b0);

    // a quiet reset and traffic after it
    reset = 1'b1;
    repeat (16) traffic_cycle(0, 1'b0);
    reset = 1'b0;
    repeat (600) traffic_cycle(40, 1'b1);
    flush_commands();
    repeat (40) traffic_cycle(0, 1'b0);

    misses = errors;
    misses += u_write_0.report(1'b1);
    misses += u_read_0.report(1'b1);
    misses += u_write_1.report(1'b1);
    misses += u_read_1.report(1'b1);
    misses += u_write_2.report(1'b1);
    misses += u_read_2.report(1'b1);
    misses += u_write_3.report(1'b1);
    misses += u_read_3.report(1'b1);
    misses += u_write_4.report(1'b1);
    misses += u_read_4.report(1'b1);
    misses += u_write_5.report(1'b1);
    misses += u_read_5.report(1'b1);
    misses += u_write_6.report(1'b1);
    misses += u_read_6.report(1'b1);
    misses += u_write_7.report(1'b1);
    misses += u_read_7.report(1'b1);
    misses += u_first_hold_0.report(1'b0);
    misses += u_second_hold_0.report(1'b0);
    misses += u_first_hold_1.report(1'b0);
    misses += u_second_hold_1.report(1'b0);
    misses += u_first_hold_2.report(1'b0);
    misses += u_second_hold_2.report(1'b0);
    misses += u_first_hold_3.report(1'b0);
    misses += u_second_hold_3.report(1'b0);
    misses += u_result.report(1'b0);
    misses += u_write_schedule_0.report(1'b1);
    misses += u_read_schedule_0.report(1'b1);
    misses += u_write_schedule_1.report(1'b1);
    misses += u_read_schedule_1.report(1'b1);
    misses += u_write_schedule_2.report(1'b1);
    misses += u_read_schedule_2.report(1'b1);
    misses += u_write_schedule_3.report(1'b1);
    misses += u_read_schedule_3.report(1'b1);
    misses += u_write_schedule_4.report(1'b1);
    misses += u_read_schedule_4.report(1'b1);
    misses += u_write_schedule_5.report(1'b1);
    misses += u_read_schedule_5.report(1'b1);
    misses += u_write_schedule_6.report(1'b1);
    misses += u_read_schedule_6.report(1'b1);
    misses += u_write_schedule_7.report(1'b1);
    misses += u_read_schedule_7.report(1'b1);
    $display("reads issued: %0d, results: %0d", reads, results);
    if (misses == 0) begin
      $display("partition gates: PASS");
    end else begin
      $display("partition gates: FAIL, %0d misses", misses);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("partition gates: FAIL, watchdog");
    $fatal(1);
  end

endmodule
