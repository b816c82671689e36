module tag_tracker
  import reduce_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // response headers from the pins
  input  logic                    rsp0_valid,
  input  logic [7:0]              rsp0_tag,
  input  logic [1:0]              rsp0_member,
  input  logic                    rsp1_valid,
  input  logic [7:0]              rsp1_tag,
  input  logic [1:0]              rsp1_member,
  input  logic                    drop_all,

  // reorder buffer writes
  output logic                    rob_write0_valid,
  output logic [TAG_BITS-1:0]     rob_write0_tag,
  output logic [1:0]              rob_write0_member,
  output logic                    rob_write1_valid,
  output logic [TAG_BITS-1:0]     rob_write1_tag,
  output logic [1:0]              rob_write1_member,
  output logic [1:0]              response_error,

  // allocation
  input  logic                    alloc_valid,
  input  logic [MEMBER_COUNT-1:0] alloc_mask,
  output logic                    alloc_ready,
  output logic [TAG_BITS-1:0]     alloc_tag,
  output logic                    alloc_generation,

  // pick
  input  logic                    pick_enable,
  output logic                    pick_valid,
  output logic [TAG_BITS-1:0]     pick_tag,
  output logic [MEMBER_COUNT-1:0] pick_mask,

  // release
  input  logic                    release_valid,
  input  logic [TAG_BITS-1:0]     release_tag,

  output logic                    idle
);

  localparam int CHANNELS = 2;
  localparam int CHANNEL_MEMBERS = MEMBER_COUNT / CHANNELS;

  // picks are spaced by at least two cycles even where READ_CYCLES is
  // smaller, because the pointer is updated from the registered grant.
  localparam int PICK_SPACING = READ_CYCLES > 2 ? READ_CYCLES : 2;
  localparam int SPACING_BITS = $clog2(PICK_SPACING);

  // per-tag state
  logic [TAG_COUNT-1:0]                   busy;
  logic [TAG_COUNT-1:0]                   picked;
  logic [TAG_COUNT-1:0]                   generation;
  logic [TAG_COUNT-1:0][MEMBER_COUNT-1:0] expected;
  logic [TAG_COUNT-1:0][MEMBER_COUNT-1:0] missing;

  // header register
  logic [CHANNELS-1:0]                    header_valid;
  logic [CHANNELS-1:0][7:0]               header_tag;
  logic [CHANNELS-1:0][1:0]               header_member;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= '0;
    end else begin
      header_valid <= {rsp1_valid, rsp0_valid};
    end
  end

  always_ff @(posedge clk) begin
    header_tag <= {rsp1_tag, rsp0_tag};
    header_member <= {rsp1_member, rsp0_member};
  end

  // header checks
  logic [CHANNELS-1:0]                          header_live;
  logic [CHANNELS-1:0][TAG_COUNT-1:0]           header_hit;
  logic [CHANNELS-1:0][TAG_COUNT-1:0]           header_accept;
  logic [CHANNELS-1:0][CHANNEL_MEMBERS-1:0]     member_select;
  logic [CHANNELS-1:0]                          accept;
  logic [TAG_COUNT-1:0][MEMBER_COUNT-1:0]       arrive;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [15:0] low_select;
    logic [7:0]  high_select;

    assign header_live[c] = header_valid[c] && !drop_all;

    for (genvar i = 0; i < 16; i++) begin : g_low
      assign low_select[i] = header_tag[c][3:0] == 4'(i);
    end
    for (genvar i = 0; i < 8; i++) begin : g_high
      assign high_select[i] = header_live[c] && header_tag[c][6:4] == 3'(i);
    end
    for (genvar m = 0; m < CHANNEL_MEMBERS; m++) begin : g_member
      assign member_select[c][m] = header_member[c] == 2'(m);
    end

    for (genvar t = 0; t < TAG_COUNT; t++) begin : g_tag
      logic [CHANNEL_MEMBERS-1:0] wanted;
      assign wanted = missing[t][c*CHANNEL_MEMBERS +: CHANNEL_MEMBERS];
      assign header_hit[c][t] = high_select[t/16] && low_select[t%16]
                                && generation[t] == header_tag[c][7];
      assign header_accept[c][t] = header_hit[c][t] && busy[t] && !picked[t]
                                   && |(wanted & member_select[c]);
    end

    assign accept[c] = |header_accept[c];
  end

  // a hit clears the member's missing bit whatever the tag's state, to keep
  // the state out of this path. Only a waiting tag's bits are ever read, and
  // allocation rewrites them.
  for (genvar t = 0; t < TAG_COUNT; t++) begin : g_arrive
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      assign arrive[t][c*CHANNEL_MEMBERS +: CHANNEL_MEMBERS] =
        {CHANNEL_MEMBERS{header_hit[c][t]}} & member_select[c];
    end
  end

  // write commands and drop reports
  always_ff @(posedge clk) begin
    if (reset) begin
      rob_write0_valid <= 1'b0;
      rob_write0_tag <= '0;
      rob_write0_member <= '0;
      rob_write1_valid <= 1'b0;
      rob_write1_tag <= '0;
      rob_write1_member <= '0;
      response_error <= '0;
    end else begin
      rob_write0_valid <= accept[0];
      rob_write1_valid <= accept[1];
      if (accept[0]) begin
        rob_write0_tag <= header_tag[0][TAG_BITS-1:0];
        rob_write0_member <= header_member[0];
      end
      if (accept[1]) begin
        rob_write1_tag <= header_tag[1][TAG_BITS-1:0];
        rob_write1_member <= header_member[1];
      end
      response_error <= header_live & ~accept;
    end
  end

  // allocation
  logic                 alloc_take;
  logic [TAG_COUNT-1:0] alloc_select;
  logic [TAG_COUNT-1:0] alloc_hit;
  logic                 alloc_empty;

  assign alloc_take = alloc_valid && alloc_ready;
  assign alloc_empty = alloc_mask == '0;

  for (genvar t = 0; t < TAG_COUNT; t++) begin : g_alloc
    assign alloc_select[t] = alloc_tag == TAG_BITS'(t);
    assign alloc_hit[t] = alloc_take && alloc_select[t];
  end

  // a free tag's generation does not change until it is allocated again
  assign alloc_generation = |(alloc_select & generation);

  // release, ignored for a tag that is already free
  logic [TAG_COUNT-1:0] release_hit;
  logic                 release_taken;

  for (genvar t = 0; t < TAG_COUNT; t++) begin : g_release
    assign release_hit[t] = release_valid && release_tag == TAG_BITS'(t) && busy[t];
  end

  assign release_taken = |release_hit;

  tag_allocator u_allocator (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .take            (alloc_take),
    .ready           (alloc_ready),
    .tag             (alloc_tag),
    .offer           (release_valid),
    .give            (release_taken),
    .give_tag        (release_tag)
  );

  // ready detect and pick
  logic [TAG_COUNT-1:0]    ready;
  logic [TAG_BITS-1:0]     pointer;
  logic [SPACING_BITS-1:0] spacing;
  logic                    pick_allowed;
  logic                    grant_valid;
  logic [TAG_COUNT-1:0]    grant;
  logic [TAG_BITS-1:0]     grant_tag;
  logic                    chosen_valid;
  logic [TAG_BITS-1:0]     chosen_tag;

  for (genvar t = 0; t < TAG_COUNT; t++) begin : g_ready
    assign ready[t] = busy[t] && !picked[t] && missing[t] == '0;
  end

  assign pick_allowed = pick_enable && spacing == '0;

  tag_picker u_picker (
    .request     (ready),
    .pointer     (pointer),
    .enable      (pick_allowed),
    .grant_valid (grant_valid),
    .grant       (grant),
    .grant_tag   (grant_tag)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      spacing <= '0;
      chosen_valid <= 1'b0;
      chosen_tag <= '0;
    end else begin
      chosen_valid <= grant_valid;
      if (grant_valid) begin
        spacing <= SPACING_BITS'(PICK_SPACING - 1);
        chosen_tag <= grant_tag;
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
    end
  end

  // pick command, one cycle after the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
      pick_valid <= 1'b0;
      pick_tag <= '0;
      pick_mask <= '0;
    end else begin
      pick_valid <= chosen_valid;
      if (chosen_valid) begin
        pointer <= chosen_tag + 1'b1;
        pick_tag <= chosen_tag;
        pick_mask <= expected[chosen_tag];
      end
    end
  end

  // tag state update
  for (genvar t = 0; t < TAG_COUNT; t++) begin : g_state
    always_ff @(posedge clk) begin
      if (reset) begin
        busy[t] <= 1'b0;
        generation[t] <= 1'b0;
      end else begin
        if (release_hit[t]) begin
          busy[t] <= 1'b0;
          generation[t] <= !generation[t];
        end else if (alloc_hit[t]) begin
          busy[t] <= 1'b1;
        end
      end
    end

    // an empty mask is never read, so the tag is placed straight in the
    // picked state and only waits for its release.
    always_ff @(posedge clk) begin
      if (alloc_hit[t]) begin
        picked[t] <= alloc_empty;
        expected[t] <= alloc_mask;
        missing[t] <= alloc_mask;
      end else begin
        if (grant[t]) begin
          picked[t] <= 1'b1;
        end
        missing[t] <= missing[t] & ~arrive[t];
      end
    end
  end

  assign idle = !(|busy);

endmodule
