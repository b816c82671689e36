module tb_top_gates;
  import reduce_pkg::*;

  localparam logic [47:0] ADDRESS = 48'h0000_4400_1000;
  localparam int          WRITTEN_GROUPS = 4;

  logic scan_en = 1'b0;

  `include "tap_host.svh"
  `include "slice_bench.svh"
  `include "link_partners.svh"

  logic reset;
  assign reset = dut.reset;

  // contents written under scan_en are unknown until the next reset
  bit contents_known = 1'b1;
  int model_misses = 0;

  always @(posedge clk) begin
    if (scan_en) contents_known <= 1'b0;
    else if (reset) contents_known <= 1'b1;
  end

  task automatic model_miss(input string message);
    model_misses++;
    if (model_misses <= 10) $display("miss model in cycle %0d: %s", cycle, message);
  endtask

  // request FIFO
  // A request on the pins is registered once and then written into the FIFO at its tail, also
  // at an edge that resets the FIFO. The packets that leave are compared with the model's head.
  logic                       request_registered = 1'b0;
  logic [63:0]                request_registered_data;
  int                         request_tail = 0;
  logic [63:0]                request_queue [$];
  logic [REQUEST_CREDITS-1:0] request_load;

  for (genvar entry = 0; entry < REQUEST_CREDITS; entry++) begin : g_request_load
    assign request_load[entry] = request_registered && request_tail == entry;
  end

  always @(posedge clk) begin
    if (dut.u_request_input.packet_valid) begin
      if (request_queue.size() == 0) begin
        model_miss("packet out of an empty request FIFO");
      end else begin
        if (contents_known && dut.u_request_input.packet !== request_queue[0]) begin
          model_miss($sformatf("request FIFO packet %h, expected %h", dut.u_request_input.packet, request_queue[0]));
        end
        void'(request_queue.pop_front());
      end
    end
    if (request_registered) request_queue.push_back(request_registered_data);
    if (reset) request_queue.delete();

    request_registered <= !reset && req_valid;
    request_registered_data <= req_data;
    if (reset) request_tail <= 0;
    else if (request_registered) request_tail <= (request_tail + 1) % REQUEST_CREDITS;
  end

  // lookup
  // An accepted packet is held in the command register and read from the tables in the next
  // cycle, with the access packet loaded beside the table data. A stage loaded under reset holds
  // nothing. The dispatched head is compared with the oldest accepted packet.
  logic        command_held = 1'b0;
  logic [63:0] lookup_queue [$];
  logic [63:0] metadata_expected;
  bit          metadata_due = 1'b0;

  always @(posedge clk) begin
    automatic bit dispatch = dut.u_lookup.alloc_valid || dut.u_lookup.reply_push;

    if (metadata_due && contents_known && dut.u_lookup.metadata_write
        && dut.u_lookup.metadata_data[61:0] !== metadata_expected[61:0]) begin
      model_miss($sformatf("metadata %h, expected %h", dut.u_lookup.metadata_data[61:0], metadata_expected[61:0]));
    end
    metadata_due = 1'b0;
    if (dispatch) begin
      if (lookup_queue.size() == 0) begin
        model_miss("dispatch from an empty hold buffer");
      end else begin
        if (dut.u_lookup.reply_push && contents_known
            && dut.u_lookup.reply_info[61:0] !== lookup_queue[0][61:0]) begin
          model_miss($sformatf("reply info %h, expected %h", dut.u_lookup.reply_info[61:0], lookup_queue[0][61:0]));
        end
        metadata_expected = lookup_queue[0];
        metadata_due = dut.u_lookup.alloc_valid;
        void'(lookup_queue.pop_front());
      end
    end
    if (!reset && dut.u_lookup.packet_valid) lookup_queue.push_back(dut.u_lookup.packet);
    if (reset) lookup_queue.delete();

    command_held <= !reset && dut.u_lookup.packet_valid;
  end

  // free list
  // After reset the head takes tags 1 to 127 from a counter, then released tags, least recently
  // released first. Every offered release writes the list's tail slot. The tail moves when the
  // release is of a busy tag and is stored, that is, unless the head is being refilled with no
  // counter tag and no stored tag left, in which case the released tag goes straight to the head.
  // The head is compared with the model after every edge.
  bit               tag_busy [TAG_COUNT];
  int               fresh_tag = 1;
  int               list_tail = 0;
  logic [TAG_BITS-1:0] list_model [$];
  bit               head_ready = 1'b1;
  logic [TAG_BITS-1:0] head_tag = '0;
  logic [TAG_COUNT/2-1:0] list_load;

  for (genvar pair = 0; pair < TAG_COUNT / 2; pair++) begin : g_list_load
    assign list_load[pair] = dut.u_tag_tracker.release_valid && list_tail / 2 == pair;
  end

  always @(posedge clk) begin
    automatic bit take = dut.u_tag_tracker.alloc_valid && dut.u_tag_tracker.alloc_ready;
    automatic bit offer = dut.u_tag_tracker.release_valid;
    automatic logic [TAG_BITS-1:0] offered = dut.u_tag_tracker.release_tag;
    automatic bit stored = offer && tag_busy[offered];

    if (reset) begin
      foreach (tag_busy[tag]) tag_busy[tag] = 1'b0;
      fresh_tag = 1;
      list_model.delete();
      head_ready = 1'b1;
      head_tag = '0;
      list_tail <= 0;
    end else begin
      if (stored) tag_busy[offered] = 1'b0;
      if (take) tag_busy[dut.u_tag_tracker.alloc_tag] = 1'b1;
      if (take || !dut.u_tag_tracker.alloc_ready) begin
        head_ready = 1'b1;
        if (fresh_tag < TAG_COUNT) begin
          head_tag = TAG_BITS'(fresh_tag);
          fresh_tag++;
        end else if (list_model.size() > 0) begin
          head_tag = list_model.pop_front();
        end else if (stored) begin
          head_tag = offered;
          stored = 1'b0;
        end else begin
          head_ready = 1'b0;
        end
      end
      if (stored) begin
        list_model.push_back(offered);
        list_tail <= (list_tail + 1) % TAG_COUNT;
      end
    end
  end

  always @(negedge clk) begin
    if (contents_known && rst_n && !reset) begin
      if (dut.u_tag_tracker.alloc_ready !== head_ready
          || (head_ready && dut.u_tag_tracker.alloc_tag !== head_tag)) begin
        model_miss($sformatf("free list head %b %0d, expected %b %0d", dut.u_tag_tracker.alloc_ready,
                             dut.u_tag_tracker.alloc_tag, head_ready, head_tag));
      end
    end
  end

  // result FIFO tag queue
  // Each pick writes its tag at the queue's tail, and each head read must find the oldest tag.
  int                  tag_tail = 0;
  logic [TAG_BITS-1:0] tag_queue [$];
  logic [RESULT_FIFO_DEPTH/2-1:0] tag_load;

  for (genvar pair = 0; pair < RESULT_FIFO_DEPTH / 2; pair++) begin : g_tag_load
    assign tag_load[pair] = dut.u_result_fifo.pick_valid && tag_tail / 2 == pair;
  end

  always @(posedge clk) begin
    if (dut.u_result_fifo.head_read) begin
      if (tag_queue.size() == 0) begin
        model_miss("result read with no tag queued");
      end else begin
        if (contents_known && dut.u_result_fifo.head_tag !== tag_queue[0]) begin
          model_miss($sformatf("result FIFO head tag %0d, expected %0d", dut.u_result_fifo.head_tag, tag_queue[0]));
        end
        void'(tag_queue.pop_front());
      end
    end
    if (dut.u_result_fifo.pick_valid) tag_queue.push_back(dut.u_result_fifo.pick_tag);
    if (reset) tag_queue.delete();

    if (reset) tag_tail <= 0;
    else if (dut.u_result_fifo.pick_valid) tag_tail <= (tag_tail + 1) % RESULT_FIFO_DEPTH;
  end

  // result output register
  // An output loaded at an edge shows on res_valid after it, so those monitors run one cycle
  // late. An edge that also resets the output clears res_valid while the stage in flight still
  // loads the data, and only the stage register's valid shows that load.
  logic output_loaded_in_reset = 1'b0;
  logic output_loaded;

  always @(posedge clk) begin
    output_loaded_in_reset <= reset && dut.u_result_output.stage_valid;
  end

  assign output_loaded = res_valid || output_loaded_in_reset;

  // gate monitors, whose reports are collected once reporting is set
  bit reporting = 1'b0;
  int gate_misses = 0;
  int reported = 0;

  for (genvar entry = 0; entry < REQUEST_CREDITS; entry++) begin : g_request_monitor
    gate_monitor #(.NAME($sformatf("u_request_input.g_entry[%0d].u_entries_gate", entry))) u_monitor (
      .clk (clk), .gated_clk (dut.u_request_input.g_entry[entry].u_entries_gate.gated_clk),
      .strobe (request_load[entry]), .scan_en (scan_en), .reset (reset), .bist_select (1'b0));
    initial begin
      wait (reporting);
      gate_misses += u_monitor.report(1'b0);
      reported++;
    end
  end

  gate_monitor #(.NAME("u_lookup.u_access_packet_gate")) u_access_packet_monitor (
    .clk (clk), .gated_clk (dut.u_lookup.u_access_packet_gate.gated_clk),
    .strobe (command_held), .scan_en (scan_en), .reset (reset), .bist_select (1'b0));

  for (genvar pair = 0; pair < TAG_COUNT / 2; pair++) begin : g_list_monitor
    gate_monitor #(.NAME($sformatf("u_tag_tracker.u_allocator.g_entry_pair[%0d].u_entry_gate", pair))) u_monitor (
      .clk (clk), .gated_clk (dut.u_tag_tracker.u_allocator.g_entry_pair[pair].u_entry_gate.gated_clk),
      .strobe (list_load[pair]), .scan_en (scan_en), .reset (reset), .bist_select (1'b0));
    initial begin
      wait (reporting);
      gate_misses += u_monitor.report(1'b0);
      reported++;
    end
  end

  for (genvar pair = 0; pair < RESULT_FIFO_DEPTH / 2; pair++) begin : g_tag_monitor
    gate_monitor #(.NAME($sformatf("u_result_fifo.g_tag_pair[%0d].u_tags_gate", pair))) u_monitor (
      .clk (clk), .gated_clk (dut.u_result_fifo.g_tag_pair[pair].u_tags_gate.gated_clk),
      .strobe (tag_load[pair]), .scan_en (scan_en), .reset (reset), .bist_select (1'b0));
    initial begin
      wait (reporting);
      gate_misses += u_monitor.report(1'b0);
      reported++;
    end
  end

  for (genvar partition = 0; partition < PARTITION_COUNT; partition++) begin : g_input_monitor
    gate_monitor #(.NAME($sformatf("u_result_fifo.g_input[%0d].u_input_data_gate", partition))) u_monitor (
      .clk (clk), .gated_clk (dut.u_result_fifo.g_input[partition].u_input_data_gate.gated_clk),
      .strobe (dut.result_valid[partition]), .scan_en (scan_en), .reset (reset), .bist_select (1'b0));
    initial begin
      wait (reporting);
      gate_misses += u_monitor.report(1'b0);
      reported++;
    end
  end

  for (genvar slice = 0; slice < PARTITION_COUNT; slice++) begin : g_res_data_monitor
    gate_monitor #(.NAME($sformatf("u_result_output.g_res_data[%0d].u_res_data_gate", slice)), .LAG(1)) u_monitor (
      .clk (clk), .gated_clk (dut.u_result_output.g_res_data[slice].u_res_data_gate.gated_clk),
      .strobe (output_loaded), .scan_en (scan_en), .reset (reset), .bist_select (1'b0));
    initial begin
      wait (reporting);
      gate_misses += u_monitor.report(1'b0);
      reported++;
    end
  end

  gate_monitor #(.NAME("u_result_output.u_res_info_gate"), .LAG(1)) u_res_info_monitor (
    .clk (clk), .gated_clk (dut.u_result_output.u_res_info_gate.gated_clk),
    .strobe (output_loaded), .scan_en (scan_en), .reset (reset), .bist_select (1'b0));

  // loads that an edge under reset still takes, by kind of bank
  localparam int KINDS = 6;
  localparam string KIND_NAME [KINDS] = '{"request FIFO", "access packet", "free list", "tag queue",
                                          "result input", "result output"};

  logic [KINDS-1:0] load_pending;
  int               reset_loads [KINDS] = '{0, 0, 0, 0, 0, 0};

  assign load_pending = {dut.u_result_output.stage_valid, |dut.result_valid, |tag_load, |list_load,
                         command_held, |request_load};

  always @(posedge clk) begin
    if (reset) begin
      for (int kind = 0; kind < KINDS; kind++) reset_loads[kind] += int'(load_pending[kind]);
    end
  end

  // rst_n falls before an edge at which a bank of the given kind loads
  task automatic reset_at_load(input int kind);
    automatic int waited = 0;
    do begin
      @(posedge clk);
      #0.1;
      waited++;
    end while (!load_pending[kind] && waited < 2000);
    pulse_reset(20);
  endtask

  // traffic
  task automatic write_groups();
    for (int group = 0; group < WRITTEN_GROUPS; group++) begin
      send_request({OPCODE_TABLE_WRITE, 9'(group), 1'b0, 5'(group), 3'b0, member_fields(group)});
      send_request({OPCODE_TABLE_WRITE, 9'(group), 1'b1, 5'(group), 3'b0, member_fields(group + 16)});
    end
  endtask

  // mostly load-reduce requests at full rate, some error results and replies, and idle gaps
  int sent = 0;

  task automatic traffic(input int requests);
    for (int request = 0; request < requests; request++) begin
      automatic int choice = $urandom_range(99);
      automatic logic [8:0] identifier = 9'(sent);
      automatic logic [4:0] group = 5'($urandom_range(WRITTEN_GROUPS - 1));
      if (choice < 80) send_request({OPCODE_LOAD_REDUCE, identifier, group, ADDRESS});
      else if (choice < 85) send_request({OPCODE_LOAD_REDUCE, identifier, 5'(16 + group), ADDRESS});
      else if (choice < 95) send_request({OPCODE_READ, identifier, 1'b0, 1'($urandom), group, 46'h0});
      else send_request({OPCODE_READ, identifier, 2'b10, 5'($urandom_range(2)), 46'h0});
      sent++;
      if ($urandom_range(99) < 8) repeat ($urandom_range(40)) @(negedge clk);
    end
  endtask

  int misses;
  int mid_traffic_resets = 0;

  initial begin
    // the TAP stays in Test-Logic-Reset
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    write_groups();
    traffic(300);

    // rst_n in traffic, until every kind of bank has loaded at a reset edge
    for (int kind = 0; kind < KINDS; kind++) begin
      automatic int results_before = answers[KIND_RESULT];
      if (reset_loads[kind] > 0) continue;
      fork
        traffic(400);
      join_none
      wait (answers[KIND_RESULT] >= results_before + 40);
      reset_at_load(kind);
      disable fork;
      req_valid = 1'b0;
      mid_traffic_resets++;
      write_groups();
    end
    traffic(300);

    // shift in traffic, then a reset to clear what the shift wrote
    repeat (20) @(negedge clk);
    scan_en = 1'b1;
    repeat (40) @(negedge clk);
    scan_en = 1'b0;
    repeat (20) @(negedge clk);
    pulse_reset(20);
    write_groups();
    traffic(100);
    repeat (600) @(negedge clk);

    $display("%0d requests: %0d results, %0d error results, %0d replies, %0d error replies, %0d resets in traffic",
             sent, answers[KIND_RESULT], answers[KIND_ERROR_RESULT], answers[KIND_REPLY], answers[KIND_ERROR_REPLY],
             mid_traffic_resets);
    misses = errors + model_misses;
    if (answers[KIND_RESULT] < 400 || answers[KIND_ERROR_RESULT] == 0 || answers[KIND_REPLY] == 0) begin
      $display("miss: too little traffic");
      misses++;
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("%s: %0d loads at reset edges", KIND_NAME[kind], reset_loads[kind]);
      if (reset_loads[kind] == 0) begin
        $display("miss %s: no load at a reset edge", KIND_NAME[kind]);
        misses++;
      end
    end
    misses += u_access_packet_monitor.report(1'b0);
    reporting = 1'b1;
    wait (reported == REQUEST_CREDITS + TAG_COUNT / 2 + RESULT_FIFO_DEPTH / 2 + 2 * PARTITION_COUNT);
    misses += gate_misses;
    misses += u_res_info_monitor.report(1'b0);
    $display("%0d gates monitored", reported + 2);
    if (misses == 0) begin
      $display("top gates: PASS");
    end else begin
      $display("top gates: FAIL, %0d misses", misses);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("top gates: FAIL, watchdog");
    $fatal(1);
  end

endmodule
