module tb_reduce_partition;

  import reduce_pkg::*;
  import partition_test_pkg::*;

  // read command register to result at the port, per members read each cycle
  localparam int LATENCY = MEMBERS_PER_CYCLE == 1 ? 19 : MEMBERS_PER_CYCLE == 2 ? 15 : 14;
  localparam int LANES = SLICE_BITS / 16;
  localparam int ACTIVE_TAGS = 12;

  logic clk;
  logic reset;
  logic [SLICE_BITS-1:0] rsp0_data;
  logic [SLICE_BITS-1:0] rsp1_data;
  logic rob_write0_valid;
  logic [TAG_BITS-1:0] rob_write0_tag;
  logic [1:0] rob_write0_member;
  logic rob_write1_valid;
  logic [TAG_BITS-1:0] rob_write1_tag;
  logic [1:0] rob_write1_member;
  logic read_valid;
  logic [TAG_BITS-1:0] read_tag;
  logic [MEMBER_COUNT-1:0] read_mask;
  logic result_valid;
  logic [SLICE_BITS-1:0] result_data;
  logic bist_select;
  logic bist_write;
  logic bist_read;
  logic [BIST_ADDRESS_BITS-1:0] bist_address;
  logic bist_invert;
  logic bist_checker;
  logic bist_clear;
  logic [MEMBER_COUNT-1:0] bist_fail;
  logic scan_en;
  logic [PARTITION_SCAN_CHAINS-1:0] scan_in;
  logic [PARTITION_SCAN_CHAINS-1:0] scan_out;

  reduce_partition dut (.*);

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  // test state
  typedef struct {
    int step;
    int tag;
    bit from_vector;
    logic [SLICE_BITS-1:0] data;
  } expected_t;

  typedef struct {
    logic [TAG_BITS-1:0] tag;
    logic [2:0] member;
    logic [SLICE_BITS-1:0] data;
  } flit_t;

  logic [SLICE_BITS-1:0] stored [TAG_COUNT][MEMBER_COUNT];
  logic [MEMBER_COUNT-1:0] tag_mask [TAG_COUNT];
  bit tag_from_vector [TAG_COUNT];
  int tag_pending [TAG_COUNT];
  int tag_last_step [TAG_COUNT];
  bit tag_busy [TAG_COUNT];
  int complete_tags [$];
  flit_t channel_queue [2][$];
  flit_t command_delay [2][2];
  bit command_delay_valid [2][2];
  expected_t expected [$];

  // groups from the project's vector file: kind, mask, members 7 to 0, BF16 result
  localparam int VECTOR_LIMIT = 8192;
  logic [155:0] vectors [VECTOR_LIMIT];
  int vector_count;
  int vector_next;
  int vector_results;
  bit use_vectors;
  string vector_file;

  int step;
  int seed;
  int reads;
  int errors;
  int results;
  int active;
  int next_read_step;
  int last_read_step;
  int back_to_back;
  int ignore_until;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("step %0d: %s", step, message);
    end
  endtask

  // stimulus values
  function automatic logic [15:0] random_element(input int theme, input int exponent);
    logic [15:0] value;
    value = random_word()[15:0];
    case (theme)
      1: value[14:7] = 8'(exponent - random_below(3));
      2: value[14:7] = 8'(random_below(3));
      3: value[14:7] = 8'(250 + random_below(5));
      5: begin
        value[14:7] = 8'(exponent - 4 * random_below(7));
        value[5:0] = '0;
      end
      4: begin
        case (random_below(6))
          0: value[14:0] = 15'h7F80;
          1: value[14:0] = 15'h7FC0 | 15'(random_below(64));
          2: value[14:0] = 15'd0;
          default: value[14:7] = 8'(exponent);
        endcase
      end
      default: begin
      end
    endcase
    return value;
  endfunction

  function automatic logic [SLICE_BITS-1:0] expected_result(input logic [TAG_BITS-1:0] tag);
    logic [SLICE_BITS-1:0] result;
    logic [7:0][15:0] members;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int member = 0; member < MEMBER_COUNT; member++) begin
        members[member] = stored[tag][member][16 * lane +: 16];
      end
      result[16 * lane +: 16] = reduce_model(members, tag_mask[tag]);
    end
    return result;
  endfunction

  // a new group of flits for a free tag
  task automatic start_tag();
    int tag;
    int theme;
    int exponent;
    flit_t flit;
    flit_t order [2][$];
    tag = random_below(TAG_COUNT);
    while (tag_busy[tag]) begin
      tag = (tag + 1) % TAG_COUNT;
    end
    tag_busy[tag] = 1'b1;
    case (random_below(8))
      0: tag_mask[tag] = 8'(random_word());
      1: tag_mask[tag] = 8'(1 << random_below(8));
      default: tag_mask[tag] = 8'hFF;
    endcase
    theme = random_below(7);
    exponent = 30 + random_below(220);
    tag_pending[tag] = 0;
    tag_from_vector[tag] = use_vectors && vector_next < vector_count;
    if (tag_from_vector[tag]) begin
      tag_mask[tag] = vectors[vector_next][151:144];
    end
    for (int member = 0; member < MEMBER_COUNT; member++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        stored[tag][member][16 * lane +: 16] = random_element(theme, exponent);
        if (tag_from_vector[tag]) begin
          stored[tag][member][16 * lane +: 16] = vectors[vector_next][16 * member + 16 +: 16];
        end
      end
      if (tag_mask[tag][member]) begin
        flit.tag = 7'(tag);
        flit.member = 3'(member);
        flit.data = stored[tag][member];
        order[member / 4].push_back(flit);
        tag_pending[tag]++;
      end
    end
    for (int channel = 0; channel < 2; channel++) begin
      while (order[channel].size() > 0) begin
        automatic int index = random_below(order[channel].size());
        channel_queue[channel].push_back(order[channel][index]);
        order[channel].delete(index);
      end
    end
    if (tag_pending[tag] == 0) begin
      tag_last_step[tag] = step;
      complete_tags.push_back(tag);
    end
    if (tag_from_vector[tag]) begin
      vector_next++;
    end
    active++;
  endtask

  // a tag whose writes all reached the macros survives a reset
  task automatic clear_traffic();
    int survivor;
    survivor = -1;
    foreach (complete_tags[index]) begin
      if (survivor < 0 && step >= tag_last_step[complete_tags[index]] + 3) begin
        survivor = complete_tags[index];
      end
    end
    for (int tag = 0; tag < TAG_COUNT; tag++) begin
      tag_busy[tag] = 1'b0;
    end
    for (int channel = 0; channel < 2; channel++) begin
      channel_queue[channel].delete();
      command_delay_valid[channel] = '{1'b0, 1'b0};
    end
    complete_tags.delete();
    expected.delete();
    active = 0;
    if (survivor >= 0) begin
      tag_busy[survivor] = 1'b1;
      complete_tags.push_back(survivor);
      active = 1;
    end
  endtask

  task automatic idle_inputs();
    rsp0_data = {random_word(), random_word()};
    rsp1_data = {random_word(), random_word()};
    rob_write0_valid = 1'b0;
    rob_write0_tag = 7'(random_word());
    rob_write0_member = 2'(random_word());
    rob_write1_valid = 1'b0;
    rob_write1_tag = 7'(random_word());
    rob_write1_member = 2'(random_word());
    read_valid = 1'b0;
    read_tag = 7'(random_word());
    read_mask = 8'(random_word());
  endtask

  // outputs seen after the edge before this step
  task automatic check_outputs();
    if (scan_out !== '0) begin
      fail("scan_out not tied low");
    end
    if (step <= ignore_until) begin
      return;
    end
    if (expected.size() > 0 && expected[0].step == step) begin
      if (result_valid !== 1'b1) begin
        fail("result missing");
      end else if (result_data !== expected[0].data) begin
        fail($sformatf("result %h, expected %h", result_data, expected[0].data));
      end
      results++;
      if (expected[0].from_vector) begin
        vector_results++;
      end
      tag_busy[expected[0].tag] = 1'b0;
      void'(expected.pop_front());
    end else if (result_valid !== 1'b0) begin
      fail("unexpected result");
    end
  endtask

  // one cycle of traffic
  task automatic drive_traffic(input bit start_new);
    // write commands follow their data by two cycles
    for (int channel = 0; channel < 2; channel++) begin
      if (command_delay_valid[channel][1]) begin
        if (channel == 0) begin
          rob_write0_valid = 1'b1;
          rob_write0_tag = command_delay[channel][1].tag;
          rob_write0_member = command_delay[channel][1].member[1:0];
        end else begin
          rob_write1_valid = 1'b1;
          rob_write1_tag = command_delay[channel][1].tag;
          rob_write1_member = command_delay[channel][1].member[1:0];
        end
      end
      command_delay[channel][1] = command_delay[channel][0];
      command_delay_valid[channel][1] = command_delay_valid[channel][0];
      command_delay_valid[channel][0] = 1'b0;
      if (channel_queue[channel].size() > 0 && random_below(8) != 0) begin
        command_delay[channel][0] = channel_queue[channel].pop_front();
        command_delay_valid[channel][0] = 1'b1;
        if (channel == 0) begin
          rsp0_data = command_delay[channel][0].data;
        end else begin
          rsp1_data = command_delay[channel][0].data;
        end
        tag_pending[command_delay[channel][0].tag]--;
        if (tag_pending[command_delay[channel][0].tag] == 0) begin
          tag_last_step[command_delay[channel][0].tag] = step;
          complete_tags.push_back(int'(command_delay[channel][0].tag));
        end
      end
    end

    // the first read comes at least two cycles after the macro write
    if (step >= next_read_step && complete_tags.size() > 0 && step >= tag_last_step[complete_tags[0]] + 4) begin
      automatic int tag = complete_tags.pop_front();
      automatic expected_t entry;
      read_valid = 1'b1;
      read_tag = 7'(tag);
      read_mask = tag_mask[tag];
      entry.step = step + 1 + LATENCY;
      entry.tag = tag;
      entry.from_vector = tag_from_vector[tag];
      entry.data = expected_result(7'(tag));
      expected.push_back(entry);
      active--;
      reads++;
      if (step == last_read_step + READ_CYCLES) begin
        back_to_back++;
      end
      last_read_step = step;
      next_read_step = step + READ_CYCLES + (random_below(2) == 0 ? 0 : random_below(6));
    end

    if (start_new && active < ACTIVE_TAGS && random_below(3) == 0) begin
      start_tag();
    end
  endtask

  task automatic next_step();
    @(negedge clk);
    step++;
    check_outputs();
    idle_inputs();
  endtask

  // memory self-test through the partition's ports
  task automatic bist_sweep(input logic write, input logic invert);
    for (int address = 0; address < TAG_COUNT; address++) begin
      bist_write = write;
      bist_read = ~write;
      bist_address = 7'(address);
      bist_invert = invert;
      bist_checker = 1'b1;
      next_step();
    end
    bist_write = 1'b0;
    bist_read = 1'b0;
  endtask

  task automatic check_bist();
    bist_select = 1'b1;
    bist_clear = 1'b1;
    next_step();
    bist_clear = 1'b0;
    bist_sweep(1'b1, 1'b0);
    bist_sweep(1'b0, 1'b0);
    for (int wait_step = 0; wait_step < 4; wait_step++) begin
      next_step();
    end
    if (bist_fail !== '0) begin
      fail($sformatf("self-test failed on good macros: %b", bist_fail));
    end
    bist_sweep(1'b0, 1'b1);
    for (int wait_step = 0; wait_step < 4; wait_step++) begin
      next_step();
    end
    if (bist_fail !== '1) begin
      fail($sformatf("self-test missed a wrong pattern: %b", bist_fail));
    end
    bist_select = 1'b0;
    next_step();
  endtask

  task automatic apply_reset(input int cycles);
    reset = 1'b1;
    clear_traffic();
    ignore_until = step + 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      next_step();
    end
    reset = 1'b0;
    next_read_step = step + 1;
  endtask

  initial begin
    int read_count;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("reads=%d", read_count)) begin
      read_count = 6000;
    end
    seed_random(seed);
    errors = 0;

    // a missing or empty vector file fails the test, and entries past its end keep all ones
    vector_count = 0;
    if ($value$plusargs("vectors=%s", vector_file)) begin
      for (int index = 0; index < VECTOR_LIMIT; index++) begin
        vectors[index] = '1;
      end
      $readmemh(vector_file, vectors);
      while (vector_count < VECTOR_LIMIT && vectors[vector_count] !== '1) begin
        vector_count++;
      end
    end
    if (vector_count == 0) begin
      fail("no vectors read");
    end

    // the model must agree with every vector
    for (int index = 0; index < vector_count; index++) begin
      if (reduce_model(vectors[index][143:16], vectors[index][151:144]) !== vectors[index][15:0]) begin
        fail($sformatf("model disagrees with vector %0d", index));
      end
    end
    vector_next = 0;
    vector_results = 0;
    use_vectors = 1'b0;

    step = 0;
    reads = 0;
    results = 0;
    next_read_step = 0;
    last_read_step = -READ_CYCLES;
    back_to_back = 0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_select = 1'b0;
    bist_write = 1'b0;
    bist_read = 1'b0;
    bist_address = '0;
    bist_invert = 1'b0;
    bist_checker = 1'b0;
    bist_clear = 1'b0;
    idle_inputs();

    apply_reset(6);
    next_step();
    next_step();
    if (bist_fail !== '1) begin
      fail("reset did not set the fail flags");
    end
    check_bist();

    // traffic, a reset in mid-traffic, then traffic from the first cycle after it
    while (reads < read_count / 2) begin
      drive_traffic(1'b1);
      next_step();
    end
    for (int cycle = 0; cycle < 3; cycle++) begin
      drive_traffic(1'b1);
      next_step();
    end
    apply_reset(4);
    use_vectors = 1'b1;
    while (reads < read_count || vector_next < vector_count) begin
      drive_traffic(1'b1);
      next_step();
    end
    while (active > 0) begin
      drive_traffic(1'b0);
      next_step();
    end
    while (expected.size() > 0) begin
      next_step();
    end
    for (int cycle = 0; cycle < 2 * LATENCY; cycle++) begin
      next_step();
    end

    if (results < read_count - 32) begin
      fail($sformatf("only %0d results", results));
    end
    if (back_to_back < reads / 10) begin
      fail($sformatf("only %0d reads at full rate", back_to_back));
    end
    if (vector_results != vector_count) begin
      fail($sformatf("%0d of %0d vectors checked", vector_results, vector_count));
    end
    if (errors == 0) begin
      $display("reduce_partition: PASS, %0d results, %0d from vectors, %0d reads at full rate, %0d members per cycle", results, vector_results, back_to_back, MEMBERS_PER_CYCLE);
    end else begin
      $error("reduce_partition: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
