-- Messages of the reduction slice: requests, reads, responses, results and
-- credits, at the smallest size at which requests collide on a tag and on a
-- member. Every transfer is atomic and any enabled transfer may come next.

const
  TAG_COUNT: 2;
  MEMBER_COUNT: 2;
  REQUEST_CREDITS: 1;
  READ_CREDITS: 1;
  RESULT_CREDITS: 1;
  RESULT_FIFO_DEPTH: 1;
  ANSWER_DEPTH: 1;
  DUPLICATE_LIMIT: 1;
  FLIT_LIMIT: 3;
  RESET_LIMIT: 1;
  OUTSTANDING_LIMIT: 2;

  -- hold a tag until the responses of its life before last are too old
  HOLD_SECOND_REUSE: true;

  -- drop every response until those read before rst_n have arrived
  QUIET_PERIOD: true;

type
  tag_t: 0..TAG_COUNT-1;
  tag_count_t: 0..TAG_COUNT;
  member_t: 0..MEMBER_COUNT-1;
  flit_count_t: 0..FLIT_LIMIT;
  outstanding_count_t: 0..OUTSTANDING_LIMIT;
  mask_t: array [member_t] of boolean;

  -- the data of a flit is the life that read it: the current life of its
  -- tag, an ended life, or one before the last rst_n
  age_t: enum {LIVE, ENDED, STALE};

  request_kind_t: enum {LOAD_REDUCE, EMPTY_GROUP, READ_STATUS};
  tag_state_t: enum {FREE, WAITING, PICKED};
  bist_state_t: enum {BIST_IDLE, BIST_DRAIN, BIST_RUN};

  request_t: record
    kind: request_kind_t;
    mask: mask_t;
    parity: boolean;
  end;

  tag_entry_t: record
    state: tag_state_t;
    generation: boolean;
    expected: mask_t;
    arrived: mask_t;
  end;

  answer_t: record
    is_error: boolean;
    tag: tag_t;
    parity: boolean;
  end;

var
  resets_left: 0..RESET_LIMIT;
  duplicates_left: 0..DUPLICATE_LIMIT;

  -- port logic; replies carry alternating parity to check their order
  request_credits: 0..REQUEST_CREDITS;
  wanted_results: outstanding_count_t;
  wanted_errors: outstanding_count_t;
  wanted_replies: outstanding_count_t;
  next_reply_parity: boolean;
  expected_reply_parity: boolean;
  result_credit_pulses: 0..RESULT_CREDITS;

  -- request channel and lookup
  request_fifo: array [0..REQUEST_CREDITS-1] of request_t;
  request_count: 0..REQUEST_CREDITS;
  request_credit_pulses: 0..REQUEST_CREDITS;
  quiet: boolean;
  bist: bist_state_t;

  -- tags
  tags: array [tag_t] of tag_entry_t;
  free_list: array [0..TAG_COUNT-1] of tag_t;
  free_count: tag_count_t;

  -- read issue, one queue per channel, and the crossbar with the members
  read_queue: array [member_t] of array [0..TAG_COUNT-1] of tag_t;
  read_count: array [member_t] of tag_count_t;
  read_credits: array [member_t] of 0..READ_CREDITS;
  read_credit_pulses: array [member_t] of 0..READ_CREDITS;
  -- reads at the members and responses on the way back, counted by tag,
  -- generation, member and age
  network: array [tag_t] of array [boolean] of array [member_t] of array [age_t] of flit_count_t;

  -- result path
  result_fifo: array [0..RESULT_FIFO_DEPTH-1] of tag_t;
  result_count: 0..RESULT_FIFO_DEPTH;
  answers: array [0..ANSWER_DEPTH-1] of answer_t;
  answer_count: 0..ANSWER_DEPTH;
  result_credits: 0..RESULT_CREDITS;

function mask_empty(mask: mask_t): boolean;
begin
  return forall m: member_t do !mask[m] end;
end;

function masks_equal(a: mask_t; b: mask_t): boolean;
begin
  return forall m: member_t do a[m] = b[m] end;
end;

-- a hold timer that rst_n clears lets the tag go once every read of its
-- next generation since the reset has been answered; the timer may run
-- longer, which only delays the lookup
function reuse_allowed(tag: tag_t): boolean;
begin
  return !HOLD_SECOND_REUSE | forall m: member_t do
    network[tag][tags[tag].generation][m][LIVE] = 0
    & network[tag][tags[tag].generation][m][ENDED] = 0
  end;
end;

function queued_requests(kind: request_kind_t): outstanding_count_t;
var count: outstanding_count_t;
begin
  count := 0;
  for i: 0..REQUEST_CREDITS - 1 do
    if i < request_count then
      if request_fifo[i].kind = kind then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function busy_tags(for_errors: boolean): outstanding_count_t;
var count: outstanding_count_t;
begin
  count := 0;
  for t: tag_t do
    if tags[t].state != FREE then
      if mask_empty(tags[t].expected) = for_errors then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function queued_replies(): outstanding_count_t;
var count: outstanding_count_t;
begin
  count := 0;
  for i: 0..ANSWER_DEPTH - 1 do
    if i < answer_count then
      if !answers[i].is_error then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function stale_flit_in_flight(): boolean;
begin
  return exists t: tag_t do exists g: boolean do exists m: member_t do
    network[t][g][m][STALE] > 0
  end end end;
end;

procedure add_flit(tag: tag_t; generation: boolean; member: member_t; age: age_t);
begin
  if network[tag][generation][member][age] = FLIT_LIMIT then
    error "crossbar model too small";
  endif;
  network[tag][generation][member][age] := network[tag][generation][member][age] + 1;
end;

procedure age_flits(tag: tag_t; before: age_t; after: age_t);
begin
  for g: boolean do
    for m: member_t do
      for i: 1..FLIT_LIMIT do
        if network[tag][g][m][before] > 0 then
          add_flit(tag, g, m, after);
          network[tag][g][m][before] := network[tag][g][m][before] - 1;
        endif;
      end;
    end;
  end;
end;

procedure release(tag: tag_t);
begin
  assert tags[tag].state != FREE "release of a free tag";
  tags[tag].state := FREE;
  tags[tag].generation := !tags[tag].generation;
  undefine tags[tag].expected;
  undefine tags[tag].arrived;
  assert free_count < TAG_COUNT "free list overflow";
  free_list[free_count] := tag;
  free_count := free_count + 1;
end;

procedure pop_request();
begin
  for i: 0..REQUEST_CREDITS - 1 do
    if i + 1 < request_count then
      request_fifo[i] := request_fifo[i + 1];
    endif;
  end;
  undefine request_fifo[request_count - 1];
  request_count := request_count - 1;
  assert request_credit_pulses < REQUEST_CREDITS "request credit pulse overflow";
  request_credit_pulses := request_credit_pulses + 1;
end;

procedure allocate(var tag: tag_t; expected: mask_t);
begin
  tag := free_list[0];
  for i: 0..TAG_COUNT - 1 do
    if i + 1 < free_count then
      free_list[i] := free_list[i + 1];
    endif;
  end;
  undefine free_list[free_count - 1];
  free_count := free_count - 1;
  assert tags[tag].state = FREE "allocation of a busy tag";
  tags[tag].state := WAITING;
  tags[tag].expected := expected;
  for m: member_t do
    tags[tag].arrived[m] := false;
  end;

  age_flits(tag, LIVE, ENDED);
end;

procedure send_result();
begin
  result_credits := result_credits - 1;
  assert result_credit_pulses < RESULT_CREDITS "result credit pulse overflow";
  result_credit_pulses := result_credit_pulses + 1;
end;

-- rst_n of the slice and its link partners; reads already at the members
-- are still answered
procedure reset();
begin
  request_credits := 0;
  wanted_results := 0;
  wanted_errors := 0;
  wanted_replies := 0;
  next_reply_parity := false;
  expected_reply_parity := false;
  result_credit_pulses := RESULT_CREDITS;

  undefine request_fifo;
  request_count := 0;
  request_credit_pulses := REQUEST_CREDITS;
  quiet := QUIET_PERIOD;
  bist := BIST_IDLE;

  for t: tag_t do
    tags[t].state := FREE;
    tags[t].generation := false;
    undefine tags[t].expected;
    undefine tags[t].arrived;
    free_list[t] := t;
  end;
  free_count := TAG_COUNT;

  for m: member_t do
    undefine read_queue[m];
    read_count[m] := 0;
    read_credits[m] := 0;
    read_credit_pulses[m] := READ_CREDITS;
  end;
  for t: tag_t do
    age_flits(t, LIVE, STALE);
    age_flits(t, ENDED, STALE);
  end;

  undefine result_fifo;
  result_count := 0;
  undefine answers;
  answer_count := 0;
  result_credits := 0;
end;

startstate "power-up"
begin
  resets_left := RESET_LIMIT;
  duplicates_left := DUPLICATE_LIMIT;
  for t: tag_t do
    for g: boolean do
      for m: member_t do
        for age: age_t do
          network[t][g][m][age] := 0;
        end;
      end;
    end;
  end;
  reset();
end;

-- port logic sends a request
ruleset kind: request_kind_t; first: boolean; second: boolean do
  rule "send request"
    request_credits > 0
    & wanted_results + wanted_errors + wanted_replies < OUTSTANDING_LIMIT
    & (kind = LOAD_REDUCE -> first)
    & (kind != LOAD_REDUCE -> (first & second))
  ==>
  var request: request_t;
  begin
    if request_count = REQUEST_CREDITS then
      error "request arrives at a full request FIFO";
    endif;
    request.kind := kind;
    switch kind
    case LOAD_REDUCE:
      request.mask[0] := first;
      request.mask[1] := second;
      undefine request.parity;
      wanted_results := wanted_results + 1;
    case EMPTY_GROUP:
      undefine request.mask;
      undefine request.parity;
      wanted_errors := wanted_errors + 1;
    case READ_STATUS:
      undefine request.mask;
      request.parity := next_reply_parity;
      next_reply_parity := !next_reply_parity;
      wanted_replies := wanted_replies + 1;
    endswitch;
    request_fifo[request_count] := request;
    request_count := request_count + 1;
    request_credits := request_credits - 1;
  end;
end;

rule "request credit"
  request_credit_pulses > 0
==>
begin
  if request_credits = REQUEST_CREDITS then
    error "request credit beyond the grant";
  endif;
  request_credits := request_credits + 1;
  request_credit_pulses := request_credit_pulses - 1;
end;

-- lookup: allocate a tag and queue the reads, or answer at once
rule "lookup"
  request_count > 0 & !quiet & bist = BIST_IDLE
  & (request_fifo[0].kind != READ_STATUS -> (free_count > 0 & reuse_allowed(free_list[0])))
  & (request_fifo[0].kind != LOAD_REDUCE -> answer_count < ANSWER_DEPTH)
==>
var request: request_t;
    tag: tag_t;
    none: mask_t;
begin
  request := request_fifo[0];
  pop_request();
  switch request.kind
  case LOAD_REDUCE:
    allocate(tag, request.mask);
    for m: member_t do
      if request.mask[m] then
        read_queue[m][read_count[m]] := tag;
        read_count[m] := read_count[m] + 1;
      endif;
    end;
  case EMPTY_GROUP:
    for m: member_t do
      none[m] := false;
    end;
    allocate(tag, none);
    answers[answer_count].is_error := true;
    answers[answer_count].tag := tag;
    undefine answers[answer_count].parity;
    answer_count := answer_count + 1;
  case READ_STATUS:
    answers[answer_count].is_error := false;
    undefine answers[answer_count].tag;
    answers[answer_count].parity := request.parity;
    answer_count := answer_count + 1;
  endswitch;
end;

ruleset m: member_t do
  -- a read request to the member, which answers later in any order
  rule "issue read"
    read_count[m] > 0 & read_credits[m] > 0
  ==>
  var tag: tag_t;
  begin
    tag := read_queue[m][0];
    for i: 0..TAG_COUNT - 1 do
      if i + 1 < read_count[m] then
        read_queue[m][i] := read_queue[m][i + 1];
      endif;
    end;
    undefine read_queue[m][read_count[m] - 1];
    read_count[m] := read_count[m] - 1;
    read_credits[m] := read_credits[m] - 1;
    assert read_credit_pulses[m] < READ_CREDITS "read credit pulse overflow";
    read_credit_pulses[m] := read_credit_pulses[m] + 1;

    add_flit(tag, tags[tag].generation, m, LIVE);
  end;

  rule "read credit"
    read_credit_pulses[m] > 0
  ==>
  begin
    if read_credits[m] = READ_CREDITS then
      error "read credit beyond the grant";
    endif;
    read_credits[m] := read_credits[m] + 1;
    read_credit_pulses[m] := read_credit_pulses[m] - 1;
  end;
end;

ruleset t: tag_t; g: boolean; m: member_t; age: age_t do
  -- a member or the crossbar sends a flit twice
  rule "duplicate response"
    network[t][g][m][age] > 0 & duplicates_left > 0
  ==>
  begin
    add_flit(t, g, m, age);
    duplicates_left := duplicates_left - 1;
  end;

  -- a response flit reaches the slice, which always takes it and returns
  -- its credit in the next cycle, so that loop is left out
  rule "response"
    network[t][g][m][age] > 0
  ==>
  begin
    network[t][g][m][age] := network[t][g][m][age] - 1;
    if !quiet
       & tags[t].state = WAITING
       & tags[t].generation = g
       & tags[t].expected[m]
       & !tags[t].arrived[m] then
      if age != LIVE then
        error "flit of an ended life accepted into a new request";
      endif;
      tags[t].arrived[m] := true;
    endif;
  end;
end;

-- the lifetime bound ends the quiet period only after every earlier read
-- has been answered
rule "quiet period ends"
  quiet & !stale_flit_in_flight()
==>
begin
  quiet := false;
end;

-- pick a ready tag, any of them, and sum its members
ruleset t: tag_t do
  rule "pick"
    tags[t].state = WAITING & !mask_empty(tags[t].expected)
    & masks_equal(tags[t].arrived, tags[t].expected)
    & result_count < RESULT_FIFO_DEPTH
  ==>
  begin
    tags[t].state := PICKED;
    result_fifo[result_count] := t;
    result_count := result_count + 1;
  end;
end;

rule "send result"
  result_count > 0 & result_credits > 0
==>
var tag: tag_t;
begin
  tag := result_fifo[0];
  for i: 0..RESULT_FIFO_DEPTH - 1 do
    if i + 1 < result_count then
      result_fifo[i] := result_fifo[i + 1];
    endif;
  end;
  undefine result_fifo[result_count - 1];
  result_count := result_count - 1;
  assert tags[tag].state = PICKED "result of a tag that was not picked";
  if wanted_results = 0 then
    error "result that the port logic does not expect";
  endif;
  wanted_results := wanted_results - 1;
  send_result();
  release(tag);
end;

rule "send answer"
  answer_count > 0 & result_credits > 0
==>
var answer: answer_t;
begin
  answer := answers[0];
  for i: 0..ANSWER_DEPTH - 1 do
    if i + 1 < answer_count then
      answers[i] := answers[i + 1];
    endif;
  end;
  undefine answers[answer_count - 1];
  answer_count := answer_count - 1;
  if answer.is_error then
    if wanted_errors = 0 then
      error "error result that the port logic does not expect";
    endif;
    wanted_errors := wanted_errors - 1;
    release(answer.tag);
  else
    if wanted_replies = 0 then
      error "reply that the port logic does not expect";
    endif;
    if answer.parity != expected_reply_parity then
      error "reply out of request order";
    endif;
    expected_reply_parity := !expected_reply_parity;
    wanted_replies := wanted_replies - 1;
  endif;
  send_result();
end;

rule "result credit"
  result_credit_pulses > 0
==>
begin
  if result_credits = RESULT_CREDITS then
    error "result credit beyond the grant";
  endif;
  result_credits := result_credits + 1;
  result_credit_pulses := result_credit_pulses - 1;
end;

-- memory self-test: stop lookups, drain, take the macros, give them back
rule "self-test start"
  bist = BIST_IDLE
==>
begin
  bist := BIST_DRAIN;
end;

rule "self-test takes the macros"
  bist = BIST_DRAIN
  & (forall t: tag_t do tags[t].state = FREE end)
  & result_count = 0 & answer_count = 0
  & (forall m: member_t do read_count[m] = 0 end)
==>
begin
  bist := BIST_RUN;
end;

rule "self-test done or aborted"
  bist = BIST_RUN
==>
begin
  bist := BIST_IDLE;
end;

rule "rst_n"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset();
end;

-- ownership: every tag is in exactly one place and serves one request
invariant "free tags are in the free list once, others not at all"
  (forall t: tag_t do
    (tags[t].state = FREE) =
      (exists i: 0..TAG_COUNT-1 do i < free_count & free_list[i] = t end)
  end)
  & (forall i: 0..TAG_COUNT-1 do forall j: 0..TAG_COUNT-1 do
      (i < j & j < free_count) -> free_list[i] != free_list[j]
    end end);

invariant "a picked tag is in the result FIFO once"
  forall t: tag_t do
    (tags[t].state = PICKED) =
      (exists i: 0..RESULT_FIFO_DEPTH-1 do i < result_count & result_fifo[i] = t end)
  end;

invariant "every request waits in one place"
  wanted_results = queued_requests(LOAD_REDUCE) + busy_tags(false)
  & wanted_errors = queued_requests(EMPTY_GROUP) + busy_tags(true)
  & wanted_replies = queued_requests(READ_STATUS) + queued_replies();

invariant "arrived members are expected"
  forall t: tag_t do
    tags[t].state != FREE -> forall m: member_t do
      tags[t].arrived[m] -> tags[t].expected[m]
    end
  end;

-- credit loops
invariant "request credits are conserved"
  request_credits + request_credit_pulses + request_count = REQUEST_CREDITS;

invariant "read credits are conserved"
  forall m: member_t do
    read_credits[m] + read_credit_pulses[m] = READ_CREDITS
  end;

invariant "result credits are conserved"
  result_credits + result_credit_pulses = RESULT_CREDITS;

-- no deadlock: every request can still be answered. A reset answers none
-- of them, so the goal needs the reset already taken; a reset right at
-- power-up leaves the power-up state, so no history is lost
liveness "every request can complete"
  resets_left = 0 & !quiet & bist = BIST_IDLE
  & wanted_results = 0 & wanted_errors = 0 & wanted_replies = 0;
