`timescale 1ns/1ps

module tag_tracker_tb;
  import reduce_pkg::*;

  localparam int CYCLES = 200000;
  localparam int RESET_AT = 90000;
  localparam int DRAIN_LIMIT = 20000;
  localparam int PICK_SPACING = READ_CYCLES > 2 ? READ_CYCLES : 2;

  typedef enum int {FREE, WAITING, PICKED} tag_state_t;

  logic                    clk = 1'b0;
  logic                    reset = 1'b1;
  logic                    scan_en = 1'b0;
  logic                    rsp0_valid = 1'b0;
  logic [7:0]              rsp0_tag = '0;
  logic [1:0]              rsp0_member = '0;
  logic                    rsp1_valid = 1'b0;
  logic [7:0]              rsp1_tag = '0;
  logic [1:0]              rsp1_member = '0;
  logic                    drop_all = 1'b0;
  logic                    rob_write0_valid;
  logic [TAG_BITS-1:0]     rob_write0_tag;
  logic [1:0]              rob_write0_member;
  logic                    rob_write1_valid;
  logic [TAG_BITS-1:0]     rob_write1_tag;
  logic [1:0]              rob_write1_member;
  logic [1:0]              response_error;
  logic                    alloc_valid = 1'b0;
  logic [MEMBER_COUNT-1:0] alloc_mask = '0;
  logic                    alloc_ready;
  logic [TAG_BITS-1:0]     alloc_tag;
  logic                    alloc_generation;
  logic                    pick_enable = 1'b0;
  logic                    pick_valid;
  logic [TAG_BITS-1:0]     pick_tag;
  logic [MEMBER_COUNT-1:0] pick_mask;
  logic                    release_valid = 1'b0;
  logic [TAG_BITS-1:0]     release_tag = '0;
  logic                    idle;

  always #0.5 clk = !clk;

  tag_tracker dut (.*);

  // reference state, as seen by the logic during the current cycle
  tag_state_t state [TAG_COUNT];
  bit         generation [TAG_COUNT];
  bit [7:0]   expected [TAG_COUNT];
  bit [7:0]   arrived [TAG_COUNT];
  int         free_list [$];
  int         pointer;
  int         spacing;
  int         grants_waited [TAG_COUNT];

  // expected outputs, kept for four cycles ahead
  bit         write_due [4][2];
  int         write_tag [4][2];
  int         write_member [4][2];
  bit         error_due [4][2];
  bit         pick_due [4];
  int         pick_due_tag [4];
  bit [7:0]   pick_due_mask [4];

  // headers at the pins in the previous cycle
  bit         last_valid [2];
  bit [7:0]   last_tag [2];
  bit [1:0]   last_member [2];

  // stimulus bookkeeping
  bit [7:0]   sent [TAG_COUNT];
  int         picks_since_alloc [TAG_COUNT];
  int         releasable [$];
  longint     cycle;
  longint     last_pick_cycle;
  int         alloc_percent;
  int         release_percent;
  int         enable_percent;
  int         drop_window;
  bit         draining;

  // tallies
  int         errors;
  longint     allocations;
  longint     releases;
  longint     picks;
  longint     accepted;
  longint     dropped_expected;
  longint     dropped_seen;
  longint     silent_drops;
  longint     both_channel_same_tag;
  longint     bypass_refills;
  int         free_tag_releases;
  int         random_errors;

  function automatic void fail(string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void clear_model();
    free_list.delete();
    for (int t = 0; t < TAG_COUNT; t++) begin
      state[t] = FREE;
      generation[t] = 1'b0;
      expected[t] = '0;
      arrived[t] = '0;
      sent[t] = '0;
      picks_since_alloc[t] = 0;
      grants_waited[t] = 0;
      free_list.push_back(t);
    end
    releasable.delete();
    pointer = 0;
    spacing = 0;
    for (int i = 0; i < 4; i++) begin
      pick_due[i] = 1'b0;
      for (int c = 0; c < 2; c++) begin
        write_due[i][c] = 1'b0;
        error_due[i][c] = 1'b0;
      end
    end
    for (int c = 0; c < 2; c++) begin
      last_valid[c] = 1'b0;
    end
  endfunction

  function automatic bit is_ready(int t);
    return state[t] == WAITING && expected[t] != '0 && arrived[t] == expected[t];
  endfunction

  function automatic bit header_accepted(int c, bit [7:0] tag, bit [1:0] member);
    int t;
    int m;
    t = int'(tag[6:0]);
    m = 4 * c + int'(member);
    return state[t] == WAITING && generation[t] == tag[7] && expected[t][m] && !arrived[t][m];
  endfunction

  // outputs of the current cycle
  task automatic check_outputs();
    int slot;
    bit [1:0] error_seen;
    slot = int'(cycle % 4);
    error_seen = response_error;

    for (int c = 0; c < 2; c++) begin
      bit valid;
      int tag;
      int member;
      valid = c == 0 ? rob_write0_valid : rob_write1_valid;
      tag = c == 0 ? int'(rob_write0_tag) : int'(rob_write1_tag);
      member = c == 0 ? int'(rob_write0_member) : int'(rob_write1_member);
      if (valid !== write_due[slot][c]) begin
        fail($sformatf("channel %0d write valid %b, expected %b", c, valid, write_due[slot][c]));
      end else if (valid && (tag != write_tag[slot][c] || member != write_member[slot][c])) begin
        fail($sformatf("channel %0d write tag %0d member %0d, expected %0d member %0d",
                       c, tag, member, write_tag[slot][c], write_member[slot][c]));
      end
      if (error_seen[c] !== error_due[slot][c]) begin
        fail($sformatf("channel %0d error %b, expected %b", c, error_seen[c], error_due[slot][c]));
      end
      if (error_seen[c]) begin
        dropped_seen++;
      end
      write_due[slot][c] = 1'b0;
      error_due[slot][c] = 1'b0;
    end

    if (pick_valid !== pick_due[slot]) begin
      fail($sformatf("pick valid %b, expected %b", pick_valid, pick_due[slot]));
    end else if (pick_valid && (int'(pick_tag) != pick_due_tag[slot] || pick_mask != pick_due_mask[slot])) begin
      fail($sformatf("pick tag %0d mask %h, expected %0d mask %h",
                     pick_tag, pick_mask, pick_due_tag[slot], pick_due_mask[slot]));
    end
    pick_due[slot] = 1'b0;

    // pick properties, independent of the reference pick order
    if (pick_valid === 1'b1) begin
      int t;
      t = int'(pick_tag);
      picks++;
      picks_since_alloc[t]++;
      if (picks_since_alloc[t] != 1) begin
        fail($sformatf("tag %0d picked %0d times since its allocation", t, picks_since_alloc[t]));
      end
      if (state[t] != PICKED) begin
        fail($sformatf("picked tag %0d is not in the picked state", t));
      end
      if (pick_mask != expected[t] || pick_mask == '0) begin
        fail($sformatf("tag %0d picked with mask %h, expected %h", t, pick_mask, expected[t]));
      end
      if (last_pick_cycle >= 0 && cycle - last_pick_cycle < READ_CYCLES) begin
        fail($sformatf("picks %0d cycles apart", cycle - last_pick_cycle));
      end
      last_pick_cycle = cycle;
      releasable.push_back(t);
    end

    if (alloc_ready !== (free_list.size() != 0)) begin
      fail($sformatf("alloc_ready %b with %0d free tags", alloc_ready, free_list.size()));
    end else if (alloc_ready) begin
      if (int'(alloc_tag) != free_list[0] || alloc_generation !== generation[free_list[0]]) begin
        fail($sformatf("allocation offers tag %0d generation %b, expected %0d generation %b",
                       alloc_tag, alloc_generation, free_list[0], generation[free_list[0]]));
      end
    end

    begin
      bit all_free;
      all_free = 1'b1;
      for (int t = 0; t < TAG_COUNT; t++) begin
        if (state[t] != FREE) begin
          all_free = 1'b0;
        end
      end
      if (idle !== all_free) begin
        fail($sformatf("idle %b, expected %b", idle, all_free));
      end
    end
  endtask

  // one response header for channel c
  task automatic make_header(int c, int forced_tag, output bit valid, output bit [7:0] tag,
                             output bit [1:0] member);
    int kind;
    int candidates [$];
    int t;
    bit [3:0] open;
    valid = 1'b0;
    tag = '0;
    member = '0;
    kind = draining ? 0 : $urandom_range(99);

    if (forced_tag >= 0) begin
      open = expected[forced_tag][4*c +: 4] & ~sent[forced_tag][4*c +: 4];
      if (open == '0) begin
        return;
      end
      t = forced_tag;
    end else if (kind < 55) begin
      for (int i = 0; i < TAG_COUNT; i++) begin
        if (state[i] == WAITING && (expected[i][4*c +: 4] & ~sent[i][4*c +: 4]) != '0) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() == 0) begin
        return;
      end
      t = candidates[$urandom_range(candidates.size() - 1)];
      open = expected[t][4*c +: 4] & ~sent[t][4*c +: 4];
    end else if (kind < 82) begin
      for (int i = 0; i < TAG_COUNT; i++) begin
        if (state[i] != FREE) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() == 0) begin
        return;
      end
      t = candidates[$urandom_range(candidates.size() - 1)];
      valid = 1'b1;
      tag = {generation[t], 7'(t)};
      member = 2'($urandom_range(3));
      if (kind < 65) begin
        // duplicate when one was sent, else anything
        for (int m = 0; m < 4; m++) begin
          if (sent[t][4*c+m]) begin
            member = 2'(m);
          end
        end
      end else if (kind < 74) begin
        tag[7] = !generation[t];
      end
      return;
    end else if (kind < 86) begin
      valid = 1'b1;
      tag = 8'($urandom_range(255));
      member = 2'($urandom_range(3));
      return;
    end else begin
      return;
    end

    // an open member of tag t
    do begin
      member = 2'($urandom_range(3));
    end while (!open[member]);
    sent[t][4*c+int'(member)] = 1'b1;
    valid = 1'b1;
    tag = {generation[t], 7'(t)};
  endtask

  // inputs of the current cycle
  task automatic drive_inputs(output bit reset_now);
    bit       valid [2];
    bit [7:0] tag [2];
    bit [1:0] member [2];

    reset_now = cycle >= RESET_AT && cycle < RESET_AT + 3;
    reset = reset_now;
    rsp0_valid = 1'b0;
    rsp1_valid = 1'b0;
    alloc_valid = 1'b0;
    release_valid = 1'b0;
    if (reset_now) begin
      return;
    end

    // traffic phases
    if (cycle % 5000 == 0) begin
      alloc_percent = $urandom_range(10, 90);
      release_percent = $urandom_range(5, 60);
      enable_percent = $urandom_range(0, 9) < 2 ? $urandom_range(0, 30) : $urandom_range(60, 100);
    end
    if (drop_window > 0) begin
      drop_window--;
    end else if (!draining && $urandom_range(1999) == 0) begin
      drop_window = $urandom_range(5, 60);
    end
    drop_all = drop_window > 0;

    pick_enable = draining || $urandom_range(99) < enable_percent;

    if (!draining && alloc_ready && $urandom_range(99) < alloc_percent) begin
      int kind;
      alloc_valid = 1'b1;
      kind = $urandom_range(99);
      if (kind < 8) begin
        alloc_mask = '0;
      end else if (kind < 25) begin
        alloc_mask = 8'(1 << $urandom_range(7));
      end else if (kind < 40) begin
        alloc_mask = '1;
      end else begin
        alloc_mask = 8'($urandom_range(255));
      end
    end

    if (releasable.size() != 0 && (draining || $urandom_range(99) < release_percent)) begin
      int index;
      index = $urandom_range(releasable.size() - 1);
      release_valid = 1'b1;
      release_tag = 7'(releasable[index]);
      releasable.delete(index);
    end else if (!draining && $urandom_range(999) == 0) begin
      // a release of a free tag is ignored
      for (int t = 0; t < TAG_COUNT; t++) begin
        if (state[t] == FREE) begin
          release_valid = 1'b1;
          release_tag = 7'(t);
          break;
        end
      end
    end

    make_header(0, -1, valid[0], tag[0], member[0]);
    if (valid[0] && tag[0][7] == generation[tag[0][6:0]] && state[tag[0][6:0]] == WAITING
        && $urandom_range(99) < 30) begin
      make_header(1, int'(tag[0][6:0]), valid[1], tag[1], member[1]);
      if (valid[1]) begin
        both_channel_same_tag++;
      end else begin
        make_header(1, -1, valid[1], tag[1], member[1]);
      end
    end else begin
      make_header(1, -1, valid[1], tag[1], member[1]);
    end

    rsp0_valid = valid[0];
    rsp0_tag = tag[0];
    rsp0_member = member[0];
    rsp1_valid = valid[1];
    rsp1_tag = tag[1];
    rsp1_member = member[1];
  endtask

  // state at the end of the current cycle
  task automatic update_model(bit reset_now);
    int slot;
    bit [7:0] arrive [TAG_COUNT];
    int grant;

    if (reset_now) begin
      clear_model();
      return;
    end

    slot = int'((cycle + 1) % 4);
    for (int t = 0; t < TAG_COUNT; t++) begin
      arrive[t] = '0;
    end

    // headers registered last cycle are checked now
    for (int c = 0; c < 2; c++) begin
      if (last_valid[c]) begin
        if (drop_all) begin
          int t;
          int m;
          t = int'(last_tag[c][6:0]);
          m = 4 * c + int'(last_member[c]);
          if (state[t] == WAITING && generation[t] == last_tag[c][7] && !arrived[t][m]) begin
            sent[t][m] = 1'b0;
          end
          silent_drops++;
        end else if (header_accepted(c, last_tag[c], last_member[c])) begin
          int t;
          t = int'(last_tag[c][6:0]);
          arrive[t][4*c+int'(last_member[c])] = 1'b1;
          write_due[slot][c] = 1'b1;
          write_tag[slot][c] = t;
          write_member[slot][c] = int'(last_member[c]);
          accepted++;
        end else begin
          error_due[slot][c] = 1'b1;
          dropped_expected++;
        end
      end
    end

    // round-robin grant from the current ready set
    grant = -1;
    if (pick_enable && spacing == 0) begin
      for (int i = 0; i < TAG_COUNT; i++) begin
        int t;
        t = (pointer + i) % TAG_COUNT;
        if (is_ready(t)) begin
          grant = t;
          break;
        end
      end
    end
    if (grant >= 0) begin
      pick_due[(cycle + 2) % 4] = 1'b1;
      pick_due_tag[(cycle + 2) % 4] = grant;
      pick_due_mask[(cycle + 2) % 4] = expected[grant];
      pointer = (grant + 1) % TAG_COUNT;
      spacing = PICK_SPACING - 1;
      for (int t = 0; t < TAG_COUNT; t++) begin
        if (is_ready(t) && t != grant) begin
          grants_waited[t]++;
          if (grants_waited[t] >= TAG_COUNT) begin
            fail($sformatf("ready tag %0d passed over by %0d grants", t, grants_waited[t]));
          end
        end
      end
      state[grant] = PICKED;
      grants_waited[grant] = 0;
    end else if (spacing != 0) begin
      spacing--;
    end

    for (int t = 0; t < TAG_COUNT; t++) begin
      arrived[t] |= arrive[t];
    end

    if (release_valid && state[release_tag] != FREE) begin
      int t;
      t = int'(release_tag);
      if (free_list.size() == 0) begin
        bypass_refills++;
      end
      state[t] = FREE;
      generation[t] = !generation[t];
      free_list.push_back(t);
      releases++;
    end

    if (alloc_valid && alloc_ready) begin
      int t;
      t = free_list.pop_front();
      state[t] = WAITING;
      expected[t] = alloc_mask;
      arrived[t] = '0;
      sent[t] = '0;
      picks_since_alloc[t] = 0;
      grants_waited[t] = 0;
      allocations++;
      if (alloc_mask == '0) begin
        releasable.push_back(t);
      end
    end

    last_valid[0] = rsp0_valid;
    last_tag[0] = rsp0_tag;
    last_member[0] = rsp0_member;
    last_valid[1] = rsp1_valid;
    last_tag[1] = rsp1_tag;
    last_member[1] = rsp1_member;
  endtask

  // one cycle of the full-list phase
  task automatic full_list_cycle(bit allocate, bit give, int tag);
    check_outputs();
    rsp0_valid = 1'b0;
    rsp1_valid = 1'b0;
    drop_all = 1'b0;
    pick_enable = 1'b0;
    alloc_valid = allocate;
    alloc_mask = '0;
    release_valid = give;
    release_tag = 7'(tag);
    update_model(1'b0);
    @(posedge clk);
    #0.2;
    cycle++;
  endtask

  // A free-tag release still clocks the pair of list slots at the tail, and with the list full
  // the other slot of that pair is the next one read. Filling the list in ascending and then in
  // descending tag order puts both values on every bit of every slot.
  task automatic full_list_sweep(bit descending);
    int held;

    for (int step = 0; step < 2 * TAG_COUNT && free_list.size() != 0; step++) begin
      full_list_cycle(1'b1, 1'b0, 0);
    end
    for (int t = 0; t < TAG_COUNT; t++) begin
      full_list_cycle(1'b0, 1'b1, descending ? TAG_COUNT - 1 - t : t);
    end
    releasable.delete();

    for (int step = 0; step < TAG_COUNT; step++) begin
      if (free_list.size() != TAG_COUNT) begin
        fail($sformatf("%0d free tags before free-tag release %0d", free_list.size(), step));
      end
      full_list_cycle(1'b0, 1'b1, free_list[TAG_COUNT - 1 - step]);
      free_tag_releases++;
      held = free_list[0];
      full_list_cycle(1'b1, 1'b0, 0);
      full_list_cycle(1'b0, 1'b1, held);
    end
    releasable.delete();
    repeat (4) full_list_cycle(1'b0, 1'b0, 0);
  endtask

  initial begin
    int seed;
    bit reset_now;
    int drained_at;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    clear_model();
    cycle = -4;
    last_pick_cycle = -1;
    alloc_percent = 50;
    release_percent = 30;
    enable_percent = 90;
    drop_window = 0;
    draining = 1'b0;
    drained_at = -1;

    // initial reset
    reset = 1'b1;
    repeat (4) begin
      @(posedge clk);
      cycle++;
    end
    #0.2;
    reset = 1'b0;

    while (1) begin
      check_outputs();
      drive_inputs(reset_now);
      update_model(reset_now);
      if (reset_now) begin
        last_pick_cycle = -1;
      end
      if (cycle == CYCLES) begin
        draining = 1'b1;
      end
      if (draining && free_list.size() == TAG_COUNT && idle === 1'b1) begin
        if (drained_at < 0) begin
          drained_at = int'(cycle);
        end else if (cycle > drained_at + 8) begin
          break;
        end
      end
      if (cycle > CYCLES + DRAIN_LIMIT) begin
        fail("tags still busy after the drain");
        break;
      end
      @(posedge clk);
      #0.2;
      cycle++;
    end

    random_errors = errors;
    $display("random phase: %0d errors", random_errors);
    full_list_sweep(1'b0);
    full_list_sweep(1'b1);
    $display("full free list: %0d free-tag releases, %0d errors", free_tag_releases, errors - random_errors);

    for (int t = 0; t < TAG_COUNT; t++) begin
      if (state[t] != FREE) begin
        fail($sformatf("tag %0d not free at the end", t));
      end
    end
    if (dropped_seen != dropped_expected) begin
      fail($sformatf("%0d drops reported, %0d expected", dropped_seen, dropped_expected));
    end

    $display("cycles %0d, allocations %0d, picks %0d, releases %0d", cycle, allocations, picks, releases);
    $display("accepted %0d, dropped %0d (reported %0d), dropped in the quiet period %0d",
             accepted, dropped_expected, dropped_seen, silent_drops);
    $display("same tag on both channels %0d, releases into an empty free list %0d",
             both_channel_same_tag, bypass_refills);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
