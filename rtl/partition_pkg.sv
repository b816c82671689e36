package partition_pkg;

  import reduce_pkg::*;

  // pipeline depths
  localparam int ADDER_STAGES = 3;
  localparam int OPERAND_DELAY = 2;

  localparam int FIRST_LEVEL_ADDERS = (MEMBERS_PER_CYCLE + 1) / 2;
  localparam logic [15:0] BF16_NEGATIVE_ZERO = 16'h8000;

  // lane schedule, in cycles after the first operands reach the lanes
  function automatic int member_cycle(input int member);
    return member / MEMBERS_PER_CYCLE;
  endfunction

  function automatic int pair_cycle(input int pair);
    return member_cycle(2 * pair + 1);
  endfunction

  function automatic int first_level_adder(input int pair);
    int adder;
    adder = 0;
    for (int earlier = 0; earlier < pair; earlier++) begin
      if (pair_cycle(earlier) == pair_cycle(pair)) begin
        adder++;
      end
    end
    return adder;
  endfunction

  function automatic int second_level_start(input int quad);
    return pair_cycle(2 * quad + 1) + ADDER_STAGES;
  endfunction

  localparam int THIRD_LEVEL_START = second_level_start(1) + ADDER_STAGES;
  localparam int SUM_READY = THIRD_LEVEL_START + ADDER_STAGES;

  // read command register to result register at the partition port
  localparam int PARTITION_LATENCY = OPERAND_DELAY + SUM_READY + 1;

endpackage
