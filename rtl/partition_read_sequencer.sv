module partition_read_sequencer
  import reduce_pkg::*;
  import partition_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,

  input  logic                                        read_valid,
  input  logic [TAG_BITS-1:0]                         read_tag,
  input  logic [MEMBER_COUNT-1:0]                     read_mask,

  output logic [MEMBER_COUNT-1:0]                     member_read_enable,
  output logic [TAG_BITS-1:0]                         member_read_tag,
  input  logic [MEMBER_COUNT-1:0][SLICE_BITS-1:0]     member_read_data,

  output logic [FIRST_LEVEL_ADDERS-1:0][SLICE_BITS-1:0] first_augend,
  output logic [FIRST_LEVEL_ADDERS-1:0][SLICE_BITS-1:0] first_addend,
  output logic [FIRST_LEVEL_ADDERS-1:0]               first_hold_select,
  output logic                                        second_hold_load,
  output logic                                        result_load
);

  localparam int TIMELINE_LENGTH = PARTITION_LATENCY;
  localparam logic [SLICE_BITS-1:0] ABSENT_MEMBER = {(SLICE_BITS / 16){BF16_NEGATIVE_ZERO}};

  // the lane schedule holds for one to three members per cycle
  if (MEMBERS_PER_CYCLE < 1 || MEMBERS_PER_CYCLE > 3) begin : g_width_check
    $error("reduce_partition supports 1 to 3 members per cycle");
  end

  // read command register, then one bit per cycle of the command's life
  logic [TIMELINE_LENGTH-1:0] timeline;
  logic [TAG_BITS-1:0] command_tag;
  logic [MEMBER_COUNT-1:0] command_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      timeline <= '0;
    end else begin
      timeline <= {timeline[TIMELINE_LENGTH-2:0], read_valid};
    end
  end

  // commands come at least READ_CYCLES apart, so the tag and mask hold through the reads
  always_ff @(posedge clk) begin
    if (read_valid) begin
      command_tag <= read_tag;
      command_mask <= read_mask;
    end
  end

  // member reads, absent members skipped
  always_comb begin
    for (int member = 0; member < MEMBER_COUNT; member++) begin
      member_read_enable[member] = timeline[member_cycle(member)] & command_mask[member];
    end
  end

  assign member_read_tag = command_tag;

  // read data, absent members replaced by negative zero
  logic [MEMBER_COUNT-1:0] member_present;
  logic [MEMBER_COUNT-1:0][SLICE_BITS-1:0] member_value;

  always_ff @(posedge clk) begin
    if (timeline[0]) begin
      member_present <= command_mask;
    end
  end

  always_comb begin
    for (int member = 0; member < MEMBER_COUNT; member++) begin
      member_value[member] = member_present[member] ? member_read_data[member] : ABSENT_MEMBER;
    end
  end

  // first-level operands, taken when the odd member of a pair arrives
  // the even member of a pair read one cycle earlier is still held at its macro output
  logic [FIRST_LEVEL_ADDERS-1:0][SLICE_BITS-1:0] augend_next;
  logic [FIRST_LEVEL_ADDERS-1:0][SLICE_BITS-1:0] addend_next;

  always_comb begin
    augend_next = '0;
    addend_next = '0;
    for (int adder = 0; adder < FIRST_LEVEL_ADDERS; adder++) begin
      for (int pair = 0; pair < MEMBER_COUNT / 2; pair++) begin
        if (first_level_adder(pair) == adder) begin
          augend_next[adder] |= {SLICE_BITS{timeline[pair_cycle(pair) + 1]}} & member_value[2 * pair];
          addend_next[adder] |= {SLICE_BITS{timeline[pair_cycle(pair) + 1]}} & member_value[2 * pair + 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    first_augend <= augend_next;
    first_addend <= addend_next;
  end

  // lane strobes
  always_comb begin
    first_hold_select = '0;
    for (int adder = 0; adder < FIRST_LEVEL_ADDERS; adder++) begin
      for (int pair = 0; pair < MEMBER_COUNT / 2; pair += 2) begin
        if (first_level_adder(pair) == adder) begin
          first_hold_select[adder] |= timeline[OPERAND_DELAY + pair_cycle(pair) + ADDER_STAGES];
        end
      end
    end
  end

  assign second_hold_load = timeline[OPERAND_DELAY + second_level_start(0) + ADDER_STAGES];
  assign result_load = timeline[OPERAND_DELAY + SUM_READY];

endmodule
