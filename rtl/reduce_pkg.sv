package reduce_pkg;

  // sizing
  localparam int MEMBERS_PER_CYCLE = 3;
  localparam int READ_CYCLES = (8 + MEMBERS_PER_CYCLE - 1) / MEMBERS_PER_CYCLE;

  // tags and groups
  localparam int TAG_COUNT = 128;
  localparam int TAG_BITS = 7;
  localparam int MEMBER_COUNT = 8;
  localparam int GROUP_COUNT = 32;
  localparam int GROUP_BITS = 5;
  localparam int DESTINATION_BITS = 10;
  localparam int ADDRESS_BITS = 48;
  localparam int REQUEST_ID_BITS = 9;

  // flits
  localparam int FLIT_BITS = 256;
  localparam int PARTITION_COUNT = 4;
  localparam int SLICE_BITS = FLIT_BITS / PARTITION_COUNT;

  // links
  localparam int REQUEST_CREDITS = 4;
  localparam int RESPONSE_CREDITS = 8;
  localparam int CREDIT_START_DELAY = 8;
  localparam int CREDIT_COUNT_BITS = 5;
  localparam int RESPONSE_LIFETIME = 1024;

  // result path
  localparam int RESULT_FIFO_DEPTH = 64;
  localparam int RESULT_FIFO_BITS = 6;

  // scan
  localparam int PARTITION_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = PARTITION_COUNT * PARTITION_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // memory built-in self-test
  localparam int BIST_ADDRESS_BITS = 7;
  localparam int MACRO_COUNT = 39;

  // request packet opcodes, req_data[63:62]
  localparam logic [1:0] OPCODE_LOAD_REDUCE = 2'b01;
  localparam logic [1:0] OPCODE_TABLE_WRITE = 2'b10;
  localparam logic [1:0] OPCODE_READ = 2'b11;

  // result kinds, res_info[63:62]
  localparam logic [1:0] KIND_RESULT = 2'b00;
  localparam logic [1:0] KIND_ERROR_RESULT = 2'b01;
  localparam logic [1:0] KIND_REPLY = 2'b10;
  localparam logic [1:0] KIND_ERROR_REPLY = 2'b11;

  // TAP instructions
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b1001;
  localparam logic [3:0] INSTRUCTION_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h0A5E_0001;

endpackage
