module tb_top_units;
  import reduce_pkg::*;

  localparam int RESET_END = 20;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reset is seen by the flops up to and including edge RESET_END
  initial begin
    repeat (RESET_END) @(posedge clk);
    #0.5;
    reset = 1'b0;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // request input
  logic        req_valid = 1'b0;
  logic [63:0] req_data = '0;
  logic        req_credit;
  logic        hold_requests = 1'b0;
  logic        lookup_ready = 1'b1;
  logic        packet_valid;
  logic [63:0] packet;
  logic        drop_responses;

  request_input u_request_input (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .hold_requests  (hold_requests),
    .lookup_ready   (lookup_ready),
    .packet_valid   (packet_valid),
    .packet         (packet),
    .drop_responses (drop_responses)
  );

  // response credit return
  logic rsp_valid = 1'b0;
  logic rsp_credit;

  credit_return #(
    .CREDITS (RESPONSE_CREDITS)
  ) u_response_credit (
    .clk            (clk),
    .reset          (reset),
    .release_credit (rsp_valid),
    .credit         (rsp_credit)
  );

  // result output
  logic                 reply_push = 1'b0;
  logic [63:0]          reply_info = '0;
  logic [46:0]          reply_data = '0;
  logic                 reply_ready;
  logic                 error_push = 1'b0;
  logic [TAG_BITS-1:0]  error_tag = '0;
  logic                 error_ready;
  logic                 result_push = 1'b0;
  int                   result_count = 0;
  logic                 result_available_next;
  logic [TAG_BITS-1:0]  result_tag = '0;
  logic                 result_read;
  logic [FLIT_BITS-1:0] result_data;
  logic                 metadata_read;
  logic [TAG_BITS-1:0]  metadata_address;
  logic [63:0]          metadata_data;
  logic                 res_valid;
  logic [FLIT_BITS-1:0] res_data;
  logic [63:0]          res_info;
  logic                 res_credit = 1'b0;
  logic                 release_valid;
  logic [TAG_BITS-1:0]  release_tag;
  logic                 output_empty;

  result_output u_result_output (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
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
    .result_data           (result_data),
    .metadata_read         (metadata_read),
    .metadata_address      (metadata_address),
    .metadata_data         (metadata_data),
    .res_valid             (res_valid),
    .res_data              (res_data),
    .res_info              (res_info),
    .res_credit            (res_credit),
    .release_valid         (release_valid),
    .release_tag           (release_tag),
    .empty                 (output_empty)
  );

  int result_request_cycle;

  // metadata and result macros with one cycle of read latency
  function automatic logic [63:0] metadata_of(input logic [TAG_BITS-1:0] tag);
    return {2'(tag == 7'd5 ? KIND_ERROR_RESULT : KIND_RESULT), 55'(tag) * 55'h1234567, tag};
  endfunction

  function automatic logic [FLIT_BITS-1:0] result_of(input logic [TAG_BITS-1:0] tag);
    return {8{25'(tag) * 25'h1ABCDE, tag}};
  endfunction

  always @(posedge clk) begin
    if (metadata_read) begin
      metadata_data <= metadata_of(metadata_address);
    end
    if (result_read) begin
      result_data <= result_of(result_tag);
      result_request_cycle <= cycle;
    end
  end

  // result FIFO model, whose head is offered as it will be after the coming edge
  always @(posedge clk) begin
    if (reset) begin
      result_count <= 0;
    end else begin
      check(result_count > 0 || !result_read, "result read from an empty FIFO");
      result_count <= result_count + int'(result_push) - int'(result_read);
    end
  end

  assign result_available_next = !reset && result_count + int'(result_push) - int'(result_read) > 0;

  // monitors, sampled between edges
  int request_credit_cycles[$];
  int response_credit_cycles[$];
  int dequeue_cycles[$];
  logic [63:0] dequeued[$];
  int drop_last_cycle = 0;

  always @(negedge clk) begin
    if (req_credit) begin
      request_credit_cycles.push_back(cycle);
    end
    if (rsp_credit) begin
      response_credit_cycles.push_back(cycle);
    end
    if (packet_valid) begin
      dequeue_cycles.push_back(cycle);
      dequeued.push_back(packet);
    end
    if (drop_responses) begin
      drop_last_cycle = cycle;
    end
    if (reset) begin
      check(!req_credit && !rsp_credit && !packet_valid && !res_valid, "output active in reset");
    end
  end

  // result output monitor
  int          output_cycles[$];
  logic [63:0] output_infos[$];
  logic [FLIT_BITS-1:0] output_datas[$];
  int          release_tags[$];
  int          credits_given = 0;

  always @(negedge clk) begin
    if (res_valid) begin
      output_cycles.push_back(cycle);
      output_infos.push_back(res_info);
      output_datas.push_back(res_data);
    end
    if (release_valid) begin
      release_tags.push_back(int'(release_tag));
    end
    if (res_credit) begin
      credits_given++;
    end
    check(output_cycles.size() <= credits_given, "result sent without a credit");
  end

  task automatic send_request(input logic [63:0] data);
    @(negedge clk);
    req_valid = 1'b1;
    req_data = data;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic give_result_credits(input int count);
    repeat (count) begin
      @(negedge clk);
      res_credit = 1'b1;
    end
    @(negedge clk);
    res_credit = 1'b0;
  endtask

  initial begin
    wait (!reset);

    // credit start: first pulse eight cycles after reset ends, then the whole grant
    repeat (20) @(negedge clk);
    check(request_credit_cycles.size() == REQUEST_CREDITS, $sformatf("%0d request credits", request_credit_cycles.size()));
    foreach (request_credit_cycles[index]) begin
      check(request_credit_cycles[index] == RESET_END + CREDIT_START_DELAY + index,
            $sformatf("request credit %0d at %0d", index, request_credit_cycles[index]));
    end
    check(response_credit_cycles.size() == RESPONSE_CREDITS, $sformatf("%0d response credits", response_credit_cycles.size()));
    foreach (response_credit_cycles[index]) begin
      check(response_credit_cycles[index] == RESET_END + CREDIT_START_DELAY + index,
            $sformatf("response credit %0d at %0d", index, response_credit_cycles[index]));
    end

    // a flit's credit comes back in the next cycle
    @(negedge clk);
    rsp_valid = 1'b1;
    @(negedge clk);
    rsp_valid = 1'b0;
    check(rsp_credit, "response credit not in the cycle after the flit");
    @(negedge clk);
    check(!rsp_credit, "second response credit");

    // four requests wait in the FIFO through the quiet period
    for (int index = 0; index < 4; index++) begin
      send_request(64'hA000_0000_0000_0000 + 64'(index));
    end
    wait (cycle == RESET_END + RESPONSE_LIFETIME + 4);
    repeat (2) @(negedge clk);
    check(dequeue_cycles.size() == 4, $sformatf("%0d requests dequeued after the quiet period", dequeue_cycles.size()));
    foreach (dequeue_cycles[index]) begin
      check(dequeue_cycles[index] == RESET_END + RESPONSE_LIFETIME + index,
            $sformatf("dequeue %0d at %0d", index, dequeue_cycles[index]));
      check(dequeued[index] == 64'hA000_0000_0000_0000 + 64'(index), "dequeue order");
    end
    check(drop_last_cycle == RESET_END + RESPONSE_LIFETIME, $sformatf("responses dropped until %0d", drop_last_cycle));
    check(request_credit_cycles.size() == REQUEST_CREDITS + 4, "no credit for the dequeued requests");
    for (int index = 0; index < request_credit_cycles.size() - REQUEST_CREDITS; index++) begin
      check(request_credit_cycles[REQUEST_CREDITS + index] == dequeue_cycles[index] + 1, "request credit not after its dequeue");
    end

    // hold and a busy lookup stop the dequeue
    hold_requests = 1'b1;
    send_request(64'hB000_0000_0000_0001);
    repeat (5) @(negedge clk);
    check(dequeue_cycles.size() == 4, "dequeue during hold");
    hold_requests = 1'b0;
    lookup_ready = 1'b0;
    repeat (5) @(negedge clk);
    check(dequeue_cycles.size() == 4, "dequeue while the lookup is busy");
    lookup_ready = 1'b1;
    @(negedge clk);
    check(dequeue_cycles.size() == 5 && dequeued[4] == 64'hB000_0000_0000_0001, "dequeue after hold");

    // result output: two replies, an error result and a result against two credits
    @(negedge clk);
    reply_push = 1'b1;
    reply_info = {KIND_REPLY, 62'h11};
    reply_data = 47'h4000_0000_0001;
    @(negedge clk);
    reply_info = {KIND_ERROR_REPLY, 62'h22};
    reply_data = 47'h0;
    @(negedge clk);
    reply_push = 1'b0;
    error_push = 1'b1;
    error_tag = 7'd5;
    @(negedge clk);
    error_push = 1'b0;
    result_push = 1'b1;
    result_tag = 7'd9;
    @(negedge clk);
    result_push = 1'b0;
    repeat (4) @(negedge clk);
    check(output_cycles.size() == 0, "output without credit");

    give_result_credits(2);
    repeat (6) @(negedge clk);
    check(output_cycles.size() == 2, $sformatf("%0d outputs for two credits", output_cycles.size()));

    give_result_credits(6);
    repeat (12) @(negedge clk);
    check(output_cycles.size() == 4, $sformatf("%0d outputs in all", output_cycles.size()));
    check(output_empty, "output not empty");

    begin
      automatic int reply_positions[$];
      automatic bit seen_error = 1'b0;
      automatic bit seen_result = 1'b0;
      foreach (output_infos[index]) begin
        case (output_infos[index][63:62])
          KIND_REPLY: begin
            reply_positions.push_back(index);
            check(output_infos[index] == {KIND_REPLY, 62'h11}, "reply info");
            check(output_datas[index] == FLIT_BITS'(47'h4000_0000_0001), "reply data");
          end
          KIND_ERROR_REPLY: begin
            reply_positions.push_back(index);
            check(output_infos[index] == {KIND_ERROR_REPLY, 62'h22}, "error reply info");
            check(output_datas[index] == '0, "error reply data");
            check(reply_positions.size() == 2, "replies out of order");
          end
          KIND_ERROR_RESULT: begin
            seen_error = 1'b1;
            check(output_infos[index] == metadata_of(7'd5), "error result info");
            check(output_datas[index] == '0, "error result data");
          end
          default: begin
            seen_result = 1'b1;
            check(output_infos[index] == metadata_of(7'd9), "result info");
            check(output_datas[index] == result_of(7'd9), "result data");
            check(output_cycles[index] == result_request_cycle + 2, "result two cycles after its read");
          end
        endcase
      end
      check(seen_error && seen_result && reply_positions.size() == 2, "an output is missing");
    end
    check(release_tags.size() == 2, $sformatf("%0d releases", release_tags.size()));
    check(release_tags.size() == 2 && ((release_tags[0] == 5 && release_tags[1] == 9)
                                       || (release_tags[0] == 9 && release_tags[1] == 5)), "released tags");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule
