module reduce_slice
  import reduce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // response channels
  input  logic                    rsp0_valid,
  input  logic [7:0]              rsp0_tag,
  input  logic [1:0]              rsp0_member,
  input  logic [FLIT_BITS-1:0]    rsp0_data,
  output logic                    rsp0_credit,
  input  logic                    rsp1_valid,
  input  logic [7:0]              rsp1_tag,
  input  logic [1:0]              rsp1_member,
  input  logic [FLIT_BITS-1:0]    rsp1_data,
  output logic                    rsp1_credit,

  // read-request channels
  output logic                    rrq0_valid,
  output logic [7:0]              rrq0_tag,
  output logic [1:0]              rrq0_member,
  output logic [DESTINATION_BITS-1:0] rrq0_destination,
  output logic [ADDRESS_BITS-1:0] rrq0_address,
  input  logic                    rrq0_credit,
  output logic                    rrq1_valid,
  output logic [7:0]              rrq1_tag,
  output logic [1:0]              rrq1_member,
  output logic [DESTINATION_BITS-1:0] rrq1_destination,
  output logic [ADDRESS_BITS-1:0] rrq1_address,
  input  logic                    rrq1_credit,

  // request channel
  input  logic                    req_valid,
  input  logic [63:0]             req_data,
  output logic                    req_credit,

  // result channel
  output logic                    res_valid,
  output logic [FLIT_BITS-1:0]    res_data,
  output logic [63:0]             res_info,
  input  logic                    res_credit,

  // test access port and scan
  input  logic                    tck,
  input  logic                    trst_n,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);


  // reset
  logic reset;
  logic partition_reset;

  sync_reset u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  always_ff @(posedge clk) begin
    partition_reset <= reset;
  end

  // memory self-test bus, registered once more before the collars
  logic                         bist_hold_requests;
  logic                         bist_idle;
  logic                         bist_select;
  logic                         bist_write;
  logic                         bist_read;
  logic [BIST_ADDRESS_BITS-1:0] bist_address;
  logic                         bist_invert;
  logic                         bist_checker;
  logic                         bist_clear;
  logic                         bist_final;
  logic                         table_invalidate;
  logic                         bus_select;
  logic                         bus_write;
  logic                         bus_read;
  logic                         bus_table_access;
  logic [BIST_ADDRESS_BITS-1:0] bus_address;
  logic                         bus_invert;
  logic                         bus_checker;
  logic                         bus_clear;
  logic                         bus_final;
  logic                         bus_invalidate;
  logic [MACRO_COUNT-1:0]       bist_fail;
  logic [39:0]                  bist_status;
  logic                         bist_start_toggle;

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_select <= 1'b0;
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      bus_table_access <= 1'b0;
      bus_clear <= 1'b0;
      bus_final <= 1'b0;
      bus_invalidate <= 1'b0;
    end else begin
      bus_select <= bist_select;
      bus_write <= bist_write;
      bus_read <= bist_read;
      bus_table_access <= (bist_write || bist_read) && 32'(bist_address) < GROUP_COUNT;
      bus_clear <= bist_clear;
      bus_final <= bist_final;
      bus_invalidate <= table_invalidate;
    end
  end

  always_ff @(posedge clk) begin
    bus_address <= bist_address;
    bus_invert <= bist_invert;
    bus_checker <= bist_checker;
  end

  // request input
  logic        drop_responses;
  logic        lookup_ready;
  logic        packet_valid;
  logic [63:0] packet;

  request_input u_request_input (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .hold_requests  (bist_hold_requests),
    .lookup_ready   (lookup_ready),
    .packet_valid   (packet_valid),
    .packet         (packet),
    .drop_responses (drop_responses)
  );

  // lookup
  logic                          table_enable_a;
  logic                          table_enable_b;
  logic                          table_write;
  logic [GROUP_BITS-1:0]         table_address;
  logic [43:0]                   table_fields;
  logic [45:0]                   entry_a;
  logic [45:0]                   entry_b;
  logic                          valid_a;
  logic                          valid_b;
  logic                          parity_ok_a;
  logic                          parity_ok_b;
  logic [GROUP_BITS-1:0]         status_index;
  logic                          status_exists;
  logic [31:0]                   status_value;
  logic                          group_error;
  logic                          alloc_ready;
  logic [TAG_BITS-1:0]           alloc_tag;
  logic                          alloc_generation;
  logic                          alloc_valid;
  logic [MEMBER_COUNT-1:0]       alloc_mask;
  logic                          metadata_write;
  logic [TAG_BITS-1:0]           metadata_write_address;
  logic [63:0]                   metadata_write_data;
  logic                          read_ready0;
  logic                          read_ready1;
  logic                          read_push0;
  logic                          read_push1;
  logic [7:0]                    read_push_tag;
  logic [3:0]                    read_mask0;
  logic [3:0]                    read_mask1;
  logic [4*DESTINATION_BITS-1:0] read_destinations0;
  logic [4*DESTINATION_BITS-1:0] read_destinations1;
  logic [ADDRESS_BITS-1:0]       read_address;
  logic                          error_ready;
  logic                          error_push;
  logic [TAG_BITS-1:0]           error_tag;
  logic                          reply_ready;
  logic                          reply_push;
  logic [63:0]                   reply_info;
  logic [46:0]                   reply_data;
  logic                          lookup_empty;

  request_lookup u_lookup (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .packet_valid       (packet_valid),
    .packet             (packet),
    .lookup_ready       (lookup_ready),
    .table_enable_a     (table_enable_a),
    .table_enable_b     (table_enable_b),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_fields       (table_fields),
    .entry_a            (entry_a),
    .entry_b            (entry_b),
    .valid_a            (valid_a),
    .valid_b            (valid_b),
    .parity_ok_a        (parity_ok_a),
    .parity_ok_b        (parity_ok_b),
    .status_index       (status_index),
    .status_exists      (status_exists),
    .status_value       (status_value),
    .group_error        (group_error),
    .alloc_ready        (alloc_ready),
    .alloc_tag          (alloc_tag),
    .alloc_generation   (alloc_generation),
    .alloc_valid        (alloc_valid),
    .alloc_mask         (alloc_mask),
    .metadata_write     (metadata_write),
    .metadata_address   (metadata_write_address),
    .metadata_data      (metadata_write_data),
    .read_ready0        (read_ready0),
    .read_ready1        (read_ready1),
    .read_push0         (read_push0),
    .read_push1         (read_push1),
    .read_tag           (read_push_tag),
    .read_mask0         (read_mask0),
    .read_mask1         (read_mask1),
    .read_destinations0 (read_destinations0),
    .read_destinations1 (read_destinations1),
    .read_address       (read_address),
    .error_ready        (error_ready),
    .error_push         (error_push),
    .error_tag          (error_tag),
    .reply_ready        (reply_ready),
    .reply_push         (reply_push),
    .reply_info         (reply_info),
    .reply_data         (reply_data),
    .empty              (lookup_empty)
  );

  group_table u_group_table (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .enable_a         (table_enable_a),
    .enable_b         (table_enable_b),
    .write_enable     (table_write),
    .address          (table_address),
    .fields           (table_fields),
    .entry_a          (entry_a),
    .entry_b          (entry_b),
    .valid_a          (valid_a),
    .valid_b          (valid_b),
    .parity_ok_a      (parity_ok_a),
    .parity_ok_b      (parity_ok_b),
    .table_invalidate (bus_invalidate),
    .bist_select      (bus_select),
    .bist_write       (bus_write),
    .bist_read        (bus_read),
    .bist_access      (bus_table_access),
    .bist_address     (bus_address),
    .bist_invert      (bus_invert),
    .bist_checker     (bus_checker),
    .bist_clear       (bus_clear),
    .bist_final       (bus_final),
    .fail_a           (bist_fail[32]),
    .fail_b           (bist_fail[33])
  );

  logic [1:0] response_error;

  status_counters u_status (
    .clk             (clk),
    .reset           (reset),
    .response_error  (response_error),
    .group_error     (group_error),
    .register_index  (status_index),
    .register_exists (status_exists),
    .register_value  (status_value)
  );

  // read-request channels
  logic read_empty0;
  logic read_empty1;

  read_issue u_read_issue0 (
    .clk               (clk),
    .reset             (reset),
    .push              (read_push0),
    .push_tag          (read_push_tag),
    .push_mask         (read_mask0),
    .push_destinations (read_destinations0),
    .push_address      (read_address),
    .push_ready        (read_ready0),
    .rrq_valid         (rrq0_valid),
    .rrq_tag           (rrq0_tag),
    .rrq_member        (rrq0_member),
    .rrq_destination   (rrq0_destination),
    .rrq_address       (rrq0_address),
    .rrq_credit        (rrq0_credit),
    .empty             (read_empty0)
  );

  read_issue u_read_issue1 (
    .clk               (clk),
    .reset             (reset),
    .push              (read_push1),
    .push_tag          (read_push_tag),
    .push_mask         (read_mask1),
    .push_destinations (read_destinations1),
    .push_address      (read_address),
    .push_ready        (read_ready1),
    .rrq_valid         (rrq1_valid),
    .rrq_tag           (rrq1_tag),
    .rrq_member        (rrq1_member),
    .rrq_destination   (rrq1_destination),
    .rrq_address       (rrq1_address),
    .rrq_credit        (rrq1_credit),
    .empty             (read_empty1)
  );

  // response credits, one back in the cycle after each flit
  credit_return #(
    .CREDITS (RESPONSE_CREDITS)
  ) u_response_credit0 (
    .clk            (clk),
    .reset          (reset),
    .release_credit (rsp0_valid),
    .credit         (rsp0_credit)
  );

  credit_return #(
    .CREDITS (RESPONSE_CREDITS)
  ) u_response_credit1 (
    .clk            (clk),
    .reset          (reset),
    .release_credit (rsp1_valid),
    .credit         (rsp1_credit)
  );

  // tag tracker
  logic                    rob_write0_valid;
  logic [TAG_BITS-1:0]     rob_write0_tag;
  logic [1:0]              rob_write0_member;
  logic                    rob_write1_valid;
  logic [TAG_BITS-1:0]     rob_write1_tag;
  logic [1:0]              rob_write1_member;
  logic                    pick_enable;
  logic                    pick_valid;
  logic [TAG_BITS-1:0]     pick_tag;
  logic [MEMBER_COUNT-1:0] pick_mask;
  logic                    release_valid;
  logic [TAG_BITS-1:0]     release_tag;
  logic                    tracker_idle;

  tag_tracker u_tag_tracker (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .rsp0_valid        (rsp0_valid),
    .rsp0_tag          (rsp0_tag),
    .rsp0_member       (rsp0_member),
    .rsp1_valid        (rsp1_valid),
    .rsp1_tag          (rsp1_tag),
    .rsp1_member       (rsp1_member),
    .drop_all          (drop_responses),
    .rob_write0_valid  (rob_write0_valid),
    .rob_write0_tag    (rob_write0_tag),
    .rob_write0_member (rob_write0_member),
    .rob_write1_valid  (rob_write1_valid),
    .rob_write1_tag    (rob_write1_tag),
    .rob_write1_member (rob_write1_member),
    .response_error    (response_error),
    .alloc_valid       (alloc_valid),
    .alloc_mask        (alloc_mask),
    .alloc_ready       (alloc_ready),
    .alloc_tag         (alloc_tag),
    .alloc_generation  (alloc_generation),
    .pick_enable       (pick_enable),
    .pick_valid        (pick_valid),
    .pick_tag          (pick_tag),
    .pick_mask         (pick_mask),
    .release_valid     (release_valid),
    .release_tag       (release_tag),
    .idle              (tracker_idle)
  );

  // read command register
  logic                    read_valid;
  logic [TAG_BITS-1:0]     read_tag;
  logic [MEMBER_COUNT-1:0] read_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_tag <= pick_tag;
      read_mask <= pick_mask;
    end
  end

  // partitions, west to east
  logic [PARTITION_COUNT-1:0] result_valid;
  logic [FLIT_BITS-1:0]       result_data;
  logic [MEMBER_COUNT-1:0]    partition_fail [PARTITION_COUNT];
  logic [MEMBER_COUNT-1:0]    partition_fail_q [PARTITION_COUNT];

  reduce_partition u_partition0 (
    .clk               (clk),
    .reset             (partition_reset),
    .rsp0_data         (rsp0_data[63:0]),
    .rsp1_data         (rsp1_data[63:0]),
    .rob_write0_valid  (rob_write0_valid),
    .rob_write0_tag    (rob_write0_tag),
    .rob_write0_member (rob_write0_member),
    .rob_write1_valid  (rob_write1_valid),
    .rob_write1_tag    (rob_write1_tag),
    .rob_write1_member (rob_write1_member),
    .read_valid        (read_valid),
    .read_tag          (read_tag),
    .read_mask         (read_mask),
    .result_valid      (result_valid[0]),
    .result_data       (result_data[63:0]),
    .bist_select       (bus_select),
    .bist_write        (bus_write),
    .bist_read         (bus_read),
    .bist_address      (bus_address),
    .bist_invert       (bus_invert),
    .bist_checker      (bus_checker),
    .bist_clear        (bus_clear),
    .bist_fail         (partition_fail[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  reduce_partition u_partition1 (
    .clk               (clk),
    .reset             (partition_reset),
    .rsp0_data         (rsp0_data[127:64]),
    .rsp1_data         (rsp1_data[127:64]),
    .rob_write0_valid  (rob_write0_valid),
    .rob_write0_tag    (rob_write0_tag),
    .rob_write0_member (rob_write0_member),
    .rob_write1_valid  (rob_write1_valid),
    .rob_write1_tag    (rob_write1_tag),
    .rob_write1_member (rob_write1_member),
    .read_valid        (read_valid),
    .read_tag          (read_tag),
    .read_mask         (read_mask),
    .result_valid      (result_valid[1]),
    .result_data       (result_data[127:64]),
    .bist_select       (bus_select),
    .bist_write        (bus_write),
    .bist_read         (bus_read),
    .bist_address      (bus_address),
    .bist_invert       (bus_invert),
    .bist_checker      (bus_checker),
    .bist_clear        (bus_clear),
    .bist_fail         (partition_fail[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  reduce_partition u_partition2 (
    .clk               (clk),
    .reset             (partition_reset),
    .rsp0_data         (rsp0_data[191:128]),
    .rsp1_data         (rsp1_data[191:128]),
    .rob_write0_valid  (rob_write0_valid),
    .rob_write0_tag    (rob_write0_tag),
    .rob_write0_member (rob_write0_member),
    .rob_write1_valid  (rob_write1_valid),
    .rob_write1_tag    (rob_write1_tag),
    .rob_write1_member (rob_write1_member),
    .read_valid        (read_valid),
    .read_tag          (read_tag),
    .read_mask         (read_mask),
    .result_valid      (result_valid[2]),
    .result_data       (result_data[191:128]),
    .bist_select       (bus_select),
    .bist_write        (bus_write),
    .bist_read         (bus_read),
    .bist_address      (bus_address),
    .bist_invert       (bus_invert),
    .bist_checker      (bus_checker),
    .bist_clear        (bus_clear),
    .bist_fail         (partition_fail[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  reduce_partition u_partition3 (
    .clk               (clk),
    .reset             (partition_reset),
    .rsp0_data         (rsp0_data[255:192]),
    .rsp1_data         (rsp1_data[255:192]),
    .rob_write0_valid  (rob_write0_valid),
    .rob_write0_tag    (rob_write0_tag),
    .rob_write0_member (rob_write0_member),
    .rob_write1_valid  (rob_write1_valid),
    .rob_write1_tag    (rob_write1_tag),
    .rob_write1_member (rob_write1_member),
    .read_valid        (read_valid),
    .read_tag          (read_tag),
    .read_mask         (read_mask),
    .result_valid      (result_valid[3]),
    .result_data       (result_data[255:192]),
    .bist_select       (bus_select),
    .bist_write        (bus_write),
    .bist_read         (bus_read),
    .bist_address      (bus_address),
    .bist_invert       (bus_invert),
    .bist_checker      (bus_checker),
    .bist_clear        (bus_clear),
    .bist_fail         (partition_fail[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:PARTITION_COUNT*PARTITION_SCAN_CHAINS] = '0;

  always_ff @(posedge clk) begin
    partition_fail_q <= partition_fail;
  end

  // result FIFO
  logic                 result_available_next;
  logic [TAG_BITS-1:0]  result_tag;
  logic                 result_read;
  logic [FLIT_BITS-1:0] result_read_data;
  logic                 result_fifo_empty;

  result_fifo u_result_fifo (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .pick_valid      (pick_valid),
    .pick_tag        (pick_tag),
    .pick_enable     (pick_enable),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .head_valid_next (result_available_next),
    .head_tag        (result_tag),
    .head_read       (result_read),
    .read_data       (result_read_data),
    .empty           (result_fifo_empty),
    .bist_select     (bus_select),
    .bist_write      (bus_write),
    .bist_read       (bus_read),
    .bist_address    (bus_address),
    .bist_invert     (bus_invert),
    .bist_checker    (bus_checker),
    .bist_clear      (bus_clear),
    .bist_final      (bus_final),
    .fail            (bist_fail[38:35])
  );

  // tag metadata
  logic                metadata_read;
  logic [TAG_BITS-1:0] metadata_read_address;
  logic [63:0]         metadata_read_data;

  memory_collar_1r1w #(
    .DEPTH (TAG_COUNT),
    .WIDTH (64)
  ) u_tag_metadata (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (metadata_write),
    .write_address (metadata_write_address),
    .write_data    (metadata_write_data),
    .read_enable   (metadata_read),
    .read_address  (metadata_read_address),
    .read_data     (metadata_read_data),
    .bist_select   (bus_select),
    .bist_write    (bus_write),
    .bist_read     (bus_read),
    .bist_address  (bus_address),
    .bist_invert   (bus_invert),
    .bist_checker  (bus_checker),
    .bist_clear    (bus_clear),
    .bist_final    (bus_final),
    .fail          (bist_fail[34])
  );

  // result output
  logic output_empty;

  result_output u_result_output (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .reply_push            (reply_push),
    .reply_info            (reply_info),
    .reply_data            (reply_data),
    .reply_ready           (reply_ready),
    .error_push            (error_push),
    .error_tag             (error_tag),
    .error_ready           (error_ready),
    .result_available_next (result_available_next),
    .result_tag            (result_tag),
    .result_read           (result_read),
    .result_data           (result_read_data),
    .metadata_read         (metadata_read),
    .metadata_address      (metadata_read_address),
    .metadata_data         (metadata_read_data),
    .res_valid             (res_valid),
    .res_data              (res_data),
    .res_info              (res_info),
    .res_credit            (res_credit),
    .release_valid         (release_valid),
    .release_tag           (release_tag),
    .empty                 (output_empty)
  );

  // self-test controller and test access port
  assign bist_fail[31:0] = {partition_fail_q[3], partition_fail_q[2], partition_fail_q[1], partition_fail_q[0]};
  assign bist_idle = tracker_idle && lookup_empty && read_empty0 && read_empty1 && result_fifo_empty && output_empty;

  bist_controller u_bist (
    .clk              (clk),
    .reset            (reset),
    .trst_n           (trst_n),
    .start_toggle     (bist_start_toggle),
    .hold_requests    (bist_hold_requests),
    .idle             (bist_idle),
    .bist_select      (bist_select),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_invert      (bist_invert),
    .bist_checker     (bist_checker),
    .bist_clear       (bist_clear),
    .bist_final       (bist_final),
    .table_invalidate (table_invalidate),
    .fail             (bist_fail),
    .status           (bist_status)
  );

  tap_controller u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_start_toggle (bist_start_toggle),
    .bist_status       (bist_status)
  );

endmodule
