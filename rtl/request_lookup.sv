module request_lookup
  import reduce_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // from the request FIFO
  input  logic                        packet_valid,
  input  logic [63:0]                 packet,
  output logic                        lookup_ready,

  // group table
  output logic                        table_enable_a,
  output logic                        table_enable_b,
  output logic                        table_write,
  output logic [GROUP_BITS-1:0]       table_address,
  output logic [43:0]                 table_fields,
  input  logic [45:0]                 entry_a,
  input  logic [45:0]                 entry_b,
  input  logic                        valid_a,
  input  logic                        valid_b,
  input  logic                        parity_ok_a,
  input  logic                        parity_ok_b,

  // status registers
  output logic [GROUP_BITS-1:0]       status_index,
  input  logic                        status_exists,
  input  logic [31:0]                 status_value,
  output logic                        group_error,

  // tag allocation
  input  logic                        alloc_ready,
  input  logic [TAG_BITS-1:0]         alloc_tag,
  input  logic                        alloc_generation,
  output logic                        alloc_valid,
  output logic [MEMBER_COUNT-1:0]     alloc_mask,

  // tag metadata
  output logic                        metadata_write,
  output logic [TAG_BITS-1:0]         metadata_address,
  output logic [63:0]                 metadata_data,

  // member reads, channel 0 and 1
  input  logic                        read_ready0,
  input  logic                        read_ready1,
  output logic                        read_push0,
  output logic                        read_push1,
  output logic [7:0]                  read_tag,
  output logic [3:0]                  read_mask0,
  output logic [3:0]                  read_mask1,
  output logic [4*DESTINATION_BITS-1:0] read_destinations0,
  output logic [4*DESTINATION_BITS-1:0] read_destinations1,
  output logic [ADDRESS_BITS-1:0]     read_address,

  // error results and replies
  input  logic                        error_ready,
  output logic                        error_push,
  output logic [TAG_BITS-1:0]         error_tag,
  input  logic                        reply_ready,
  output logic                        reply_push,
  output logic [63:0]                 reply_info,
  output logic [46:0]                 reply_data,

  output logic                        empty
);

  localparam int HOLD_DEPTH = 3;
  localparam int PAYLOAD_BITS = MEMBER_COUNT * DESTINATION_BITS;

  logic [1:0]              command_opcode;
  logic                    command_valid;
  logic [63:0]             command_packet;
  logic                    access_valid;
  logic [63:0]             access_packet;

  logic [1:0]              access_opcode;
  logic [1:0]              access_space;
  logic [MEMBER_COUNT-1:0] access_mask;
  logic                    access_parity_error;
  logic [1:0]              access_kind;
  logic [PAYLOAD_BITS-1:0] access_payload;

  typedef struct packed {
    logic [1:0]              kind;
    logic [61:0]             info;
    logic [MEMBER_COUNT-1:0] mask;
    logic [PAYLOAD_BITS-1:0] payload;
  } hold_entry_t;

  hold_entry_t             hold [HOLD_DEPTH];
  hold_entry_t             head;
  logic [1:0]              hold_write_pointer;
  logic [1:0]              hold_read_pointer;
  logic [1:0]              hold_count;

  logic [1:0]              head_kind;
  logic [61:0]             head_info;
  logic [MEMBER_COUNT-1:0] head_mask;
  logic [PAYLOAD_BITS-1:0] head_payload;
  logic                    head_valid;
  logic                    dispatch;
  logic                    dispatch_result;
  logic                    dispatch_error;
  logic                    dispatch_reply;

  // admit a packet only when the hold buffer has room for everything in flight, so that the
  // table stages never stall
  assign lookup_ready = 3'(command_valid) + 3'(access_valid) + 3'(hold_count) < 3'(HOLD_DEPTH);

  // command register
  assign command_opcode = packet[63:62];

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      table_enable_a <= 1'b0;
      table_enable_b <= 1'b0;
    end else begin
      command_valid <= packet_valid;
      table_enable_a <= packet_valid && (command_opcode == OPCODE_LOAD_REDUCE
                                         || (command_opcode == OPCODE_TABLE_WRITE && !packet[52])
                                         || (command_opcode == OPCODE_READ && packet[52:51] == 2'b00));
      table_enable_b <= packet_valid && (command_opcode == OPCODE_LOAD_REDUCE
                                         || (command_opcode == OPCODE_TABLE_WRITE && packet[52])
                                         || (command_opcode == OPCODE_READ && packet[52:51] == 2'b01));
    end
  end

  always_ff @(posedge clk) begin
    if (packet_valid) begin
      command_packet <= packet;
      table_write <= command_opcode == OPCODE_TABLE_WRITE;
      table_fields <= packet[43:0];
      case (command_opcode)
        OPCODE_LOAD_REDUCE: table_address <= packet[52:48];
        OPCODE_TABLE_WRITE: table_address <= packet[51:47];
        default: table_address <= packet[50:46];
      endcase
    end
  end

  // table access, data arrives the cycle after
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= command_valid;
    end
  end

  logic access_packet_clk;

  clock_gate u_access_packet_gate (
    .clk       (clk),
    .enable    (command_valid),
    .scan_en   (scan_en),
    .gated_clk (access_packet_clk)
  );

  always_ff @(posedge access_packet_clk) begin
    access_packet <= command_packet;
  end

  assign access_opcode = access_packet[63:62];
  assign access_space = access_packet[52:51];
  assign status_index = access_packet[50:46];

  // an invalid entry has no members and is not checked
  assign access_mask = {{entry_b[43], entry_b[32], entry_b[21], entry_b[10]} & {4{valid_b}},
                        {entry_a[43], entry_a[32], entry_a[21], entry_a[10]} & {4{valid_a}}};
  assign access_parity_error = (valid_a && !parity_ok_a) || (valid_b && !parity_ok_b);

  always_comb begin
    access_kind = KIND_REPLY;
    access_payload = '0;
    case (access_opcode)
      OPCODE_LOAD_REDUCE: begin
        if (access_parity_error || access_mask == '0) begin
          access_kind = KIND_ERROR_RESULT;
        end else begin
          access_kind = KIND_RESULT;
          access_payload = {entry_b[42:33], entry_b[31:22], entry_b[20:11], entry_b[9:0],
                            entry_a[42:33], entry_a[31:22], entry_a[20:11], entry_a[9:0]};
        end
      end
      OPCODE_TABLE_WRITE: begin
        access_kind = KIND_REPLY;
      end
      OPCODE_READ: begin
        case (access_space)
          2'b00: access_payload[46:0] = {valid_a, entry_a};
          2'b01: access_payload[46:0] = {valid_b, entry_b};
          2'b10: begin
            if (status_exists) begin
              access_payload[31:0] = status_value;
            end else begin
              access_kind = KIND_ERROR_REPLY;
            end
          end
          default: access_kind = KIND_ERROR_REPLY;
        endcase
      end
      default: access_kind = KIND_ERROR_REPLY;
    endcase
  end

  // counted at the table read rather than at dispatch, so that every later status read
  // includes it
  always_ff @(posedge clk) begin
    if (reset) begin
      group_error <= 1'b0;
    end else begin
      group_error <= access_valid && access_kind == KIND_ERROR_RESULT;
    end
  end

  // hold buffer
  // Its registers are placed in both strips, so one gate's tree would span the die; the bank
  // stays ungated.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      hold[hold_write_pointer] <= '{access_kind, access_packet[61:0], access_mask, access_payload};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_write_pointer <= '0;
      hold_read_pointer <= '0;
      hold_count <= '0;
    end else begin
      if (access_valid) begin
        hold_write_pointer <= hold_write_pointer == 2'(HOLD_DEPTH - 1) ? '0 : hold_write_pointer + 1'b1;
      end
      if (dispatch) begin
        hold_read_pointer <= hold_read_pointer == 2'(HOLD_DEPTH - 1) ? '0 : hold_read_pointer + 1'b1;
      end
      hold_count <= hold_count + 2'(access_valid) - 2'(dispatch);
    end
  end

  assign head_valid = hold_count != '0;

  // the pointer never holds 3
  always_comb begin
    case (hold_read_pointer)
      2'd0: head = hold[0];
      2'd1: head = hold[1];
      default: head = hold[2];
    endcase
  end

  assign head_kind = head.kind;
  assign head_info = head.info;
  assign head_mask = head.mask;
  assign head_payload = head.payload;

  // dispatch in request order
  assign dispatch_result = head_valid && head_kind == KIND_RESULT && alloc_ready
                           && (head_mask[3:0] == '0 || read_ready0)
                           && (head_mask[7:4] == '0 || read_ready1);
  assign dispatch_error = head_valid && head_kind == KIND_ERROR_RESULT && alloc_ready && error_ready;
  assign dispatch_reply = head_valid && head_kind[1] && reply_ready;
  assign dispatch = dispatch_result || dispatch_error || dispatch_reply;

  assign alloc_valid = dispatch_result || dispatch_error;
  assign alloc_mask = dispatch_result ? head_mask : '0;

  assign read_push0 = dispatch_result && head_mask[3:0] != '0;
  assign read_push1 = dispatch_result && head_mask[7:4] != '0;
  assign read_tag = {alloc_generation, alloc_tag};
  assign read_mask0 = head_mask[3:0];
  assign read_mask1 = head_mask[7:4];
  assign read_destinations0 = head_payload[4*DESTINATION_BITS-1:0];
  assign read_destinations1 = head_payload[8*DESTINATION_BITS-1:4*DESTINATION_BITS];
  assign read_address = head_info[ADDRESS_BITS-1:0];

  assign reply_push = dispatch_reply;
  assign reply_info = {head_kind, head_info};
  assign reply_data = head_payload[46:0];

  // metadata write register
  // an error result enters its queue at the same edge as its metadata, because the output
  // must never read an entry in the cycle it is written
  always_ff @(posedge clk) begin
    if (reset) begin
      metadata_write <= 1'b0;
      error_push <= 1'b0;
    end else begin
      metadata_write <= alloc_valid;
      error_push <= dispatch_error;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      metadata_address <= alloc_tag;
      metadata_data <= {head_kind, head_info};
    end
  end

  assign error_tag = metadata_address;

  assign empty = !command_valid && !access_valid && !head_valid && !metadata_write;

endmodule
