  // link partners, reset with the slice
  // The crossbar returns each read-request credit when the read is seen and answers each read
  // 20 cycles later while answer_reads is set. The port logic returns each result credit at once.
  typedef struct {
    logic [7:0] tag;
    logic [1:0] member;
    int         due;
  } read_t;

  read_t pending_reads [2][$];
  int    request_credits = 0;
  int    response_credits [2] = '{0, 0};
  int    read_credits_owed [2] = '{0, 0};
  int    result_credits_owed = 0;
  int    grant_cycle = -1;
  bit    answer_reads = 1'b1;
  int    reads_seen = 0;
  int    flits_sent = 0;
  int    answers [4] = '{0, 0, 0, 0};
  int    request_cycle = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_credits <= 0;
      response_credits <= '{0, 0};
      read_credits_owed <= '{0, 0};
      result_credits_owed <= 0;
      pending_reads[0].delete();
      pending_reads[1].delete();
      grant_cycle <= cycle + 12;
    end else begin
      if (req_credit) request_credits <= request_credits + 1;
      for (int channel = 0; channel < 2; channel++) begin
        if (rsp_credit[channel]) response_credits[channel] <= response_credits[channel] + 1;
        if (rrq_valid[channel]) begin
          automatic read_t entry;
          entry.tag = rrq_tag[channel];
          entry.member = rrq_member[channel];
          entry.due = cycle + 20;
          pending_reads[channel].push_back(entry);
          reads_seen++;
        end
      end
      if (res_valid) answers[res_info[63:62]]++;
    end
  end

  // partners drive between edges
  always @(negedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      rrq_credit[channel] = 1'b0;
      rsp_valid[channel] = 1'b0;
    end
    res_credit = 1'b0;
    if (rst_n) begin
      if (cycle == grant_cycle) begin
        read_credits_owed = '{16, 16};
        result_credits_owed = 16;
      end
      for (int channel = 0; channel < 2; channel++) begin
        if (rrq_valid[channel]) read_credits_owed[channel]++;
        if (read_credits_owed[channel] > 0 && cycle >= grant_cycle) begin
          rrq_credit[channel] = 1'b1;
          read_credits_owed[channel]--;
        end
        if (answer_reads && pending_reads[channel].size() > 0 && pending_reads[channel][0].due <= cycle
            && response_credits[channel] > 0) begin
          automatic read_t entry = pending_reads[channel].pop_front();
          rsp_valid[channel] = 1'b1;
          rsp_tag[channel] = entry.tag;
          rsp_member[channel] = entry.member;
          rsp_data[channel] = {16{16'h3F80}};
          response_credits[channel]--;
          flits_sent++;
        end
      end
      if (res_valid) result_credits_owed++;
      if (result_credits_owed > 0 && cycle >= grant_cycle) begin
        res_credit = 1'b1;
        result_credits_owed--;
      end
    end
  end

  // the edge after this falling edge samples the request, in cycle request_cycle
  task automatic send_request(input logic [63:0] data);
    wait (request_credits > 0);
    @(negedge clk);
    request_credits--;
    req_valid = 1'b1;
    req_data = data;
    request_cycle = cycle;
    @(negedge clk);
    req_valid = 1'b0;
  endtask
