-- The tag tracker and the reorder buffer pipeline, one rule firing per clock
-- edge. Channel c carries member c. The inputs of a cycle (a flit on each
-- channel, an allocation and one leaving result) are chosen freely.

const
  TAG_COUNT: 2;
  MEMBER_COUNT: 2;
  READ_CYCLES: 2;
  SUM_STAGES: 2;
  RESULT_DEPTH: 1;
  DUPLICATE_LIMIT: 1;

  -- the data of a flit is delayed by the stages of its write command
  DATA_STAGES: 2;

  -- a pick reserves its result FIFO entry, so pick_enable counts results
  -- still in the partition
  RESERVE_AT_PICK: true;

type
  tag_t: 0..TAG_COUNT-1;
  tag_count_t: 0..TAG_COUNT;
  member_t: 0..MEMBER_COUNT-1;
  mask_t: array [member_t] of boolean;
  read_index_t: 0..READ_CYCLES;
  result_count_t: 0..RESULT_DEPTH;

  -- the data of a flit is the life that read it: the tag's current life or
  -- an ended one
  age_t: enum {LIVE, ENDED};
  tag_state_t: enum {FREE, WAITING, PICKED};

  -- cycle inputs
  flit_choice_t: enum {NO_FLIT, TAG0_FLIT, TAG1_FLIT, REPEAT_FLIT};
  alloc_choice_t: enum {NO_ALLOC, ALLOC_FIRST, ALLOC_BOTH, ALLOC_EMPTY};
  output_choice_t: enum {NO_OUTPUT, OUTPUT_RESULT, OUTPUT_ERROR0, OUTPUT_ERROR1};

  flit_t: record
    valid: boolean;
    tag: tag_t;
    generation: boolean;
    age: age_t;
  end;

  command_t: record
    valid: boolean;
    tag: tag_t;
  end;

  data_t: record
    valid: boolean;
    tag: tag_t;
    age: age_t;
  end;

  tag_entry_t: record
    state: tag_state_t;
    generation: boolean;
    expected: mask_t;
    arrived: mask_t;
  end;

var
  -- crossbar: reads waiting for their response, and the last flit of each
  -- channel, which may be sent once more later
  pending: array [tag_t] of mask_t;
  last_flit: array [member_t] of flit_t;
  duplicates_left: 0..DUPLICATE_LIMIT;

  -- tracker
  header: array [member_t] of flit_t;
  tags: array [tag_t] of tag_entry_t;
  free_list: array [0..TAG_COUNT-1] of tag_t;
  free_count: tag_count_t;
  write_command: array [member_t] of command_t;
  pick_wait: 0..READ_CYCLES;
  pick_pointer: tag_t;
  pick_command: command_t;

  -- partition: write command and data registers, reorder buffer, reads
  partition_write: array [member_t] of command_t;
  data_delay: array [member_t] of array [0..DATA_STAGES] of data_t;
  reorder_buffer: array [tag_t] of array [member_t] of age_t;
  top_read: command_t;
  partition_read: command_t;
  read_tag: tag_t;
  read_next: read_index_t;
  sum_pipeline: array [1..SUM_STAGES] of command_t;

  -- result path
  tag_fifo: array [0..RESULT_DEPTH] of tag_t;
  tag_count: 0..RESULT_DEPTH + 1;
  result_fifo: array [0..RESULT_DEPTH] of tag_t;
  result_count: 0..RESULT_DEPTH + 1;

function mask_empty(mask: mask_t): boolean;
begin
  return forall m: member_t do !mask[m] end;
end;

function tag_ready(t: tag_t): boolean;
begin
  return tags[t].state = WAITING & !mask_empty(tags[t].expected)
    & forall m: member_t do tags[t].arrived[m] = tags[t].expected[m] end;
end;

function pick_enable(): boolean;
begin
  if RESERVE_AT_PICK then
    return tag_count < RESULT_DEPTH;
  else
    return result_count < RESULT_DEPTH;
  endif;
end;

-- the hold of the message model: a flit of the tag's next generation may
-- still come
function reuse_allowed(t: tag_t): boolean;
begin
  return forall c: member_t do
    !(duplicates_left > 0 & last_flit[c].valid & last_flit[c].tag = t
      & last_flit[c].generation = tags[t].generation)
  end;
end;

-- ghost: a new life of the tag ends the life of every copy of its data
procedure end_life(t: tag_t);
begin
  for c: member_t do
    if last_flit[c].valid & last_flit[c].tag = t then
      last_flit[c].age := ENDED;
    endif;
    if header[c].valid & header[c].tag = t then
      header[c].age := ENDED;
    endif;
    if !isundefined(reorder_buffer[t][c]) then
      reorder_buffer[t][c] := ENDED;
    endif;
  end;
end;

procedure clear_flit(var flit: flit_t);
begin
  flit.valid := false;
  undefine flit.tag;
  undefine flit.generation;
  undefine flit.age;
end;

procedure clear_command(var command: command_t);
begin
  command.valid := false;
  undefine command.tag;
end;

procedure clear_data(var data: data_t);
begin
  data.valid := false;
  undefine data.tag;
  undefine data.age;
end;

startstate "reset"
begin
  duplicates_left := DUPLICATE_LIMIT;
  for t: tag_t do
    for m: member_t do
      pending[t][m] := false;
    end;
    tags[t].state := FREE;
    tags[t].generation := false;
    undefine tags[t].expected;
    undefine tags[t].arrived;
    free_list[t] := t;
  end;
  free_count := TAG_COUNT;
  undefine reorder_buffer;
  for c: member_t do
    clear_flit(last_flit[c]);
    clear_flit(header[c]);
    clear_command(write_command[c]);
    clear_command(partition_write[c]);
    for i: 0..DATA_STAGES do
      clear_data(data_delay[c][i]);
    end;
  end;
  pick_wait := 0;
  pick_pointer := 0;
  clear_command(pick_command);
  clear_command(top_read);
  clear_command(partition_read);
  undefine read_tag;
  read_next := READ_CYCLES;
  for i: 1..SUM_STAGES do
    clear_command(sum_pipeline[i]);
  end;
  undefine tag_fifo;
  tag_count := 0;
  undefine result_fifo;
  result_count := 0;
end;

ruleset flit0: flit_choice_t; flit1: flit_choice_t; alloc: alloc_choice_t; output: output_choice_t do
  rule "clock"
    -- inputs that the environment can present in this cycle
    (forall c: member_t do
      (c = 0 -> (
        (flit0 = TAG0_FLIT -> pending[0][c]) & (flit0 = TAG1_FLIT -> pending[1][c])
        & (flit0 = REPEAT_FLIT -> (last_flit[c].valid & duplicates_left > 0))))
      & (c = 1 -> (
        (flit1 = TAG0_FLIT -> pending[0][c]) & (flit1 = TAG1_FLIT -> pending[1][c])
        & (flit1 = REPEAT_FLIT -> (last_flit[c].valid & duplicates_left > 0))))
    end)
    & !(flit0 = REPEAT_FLIT & flit1 = REPEAT_FLIT)
    & (alloc != NO_ALLOC -> (free_count > 0 & reuse_allowed(free_list[0])))
    & (output = OUTPUT_RESULT -> result_count > 0)
    & (output = OUTPUT_ERROR0 -> (tags[0].state = WAITING & mask_empty(tags[0].expected)))
    & (output = OUTPUT_ERROR1 -> (tags[1].state = WAITING & mask_empty(tags[1].expected)))
  ==>
  var choice: flit_choice_t;
      incoming: array [member_t] of flit_t;
      accept: array [member_t] of boolean;
      check: flit_t;
      picked: boolean;
      pick_tag: tag_t;
      read_member: member_t;
      reading: boolean;
      read_from: tag_t;
      released: boolean;
      release_tag: tag_t;
      allocated: tag_t;
      finished: command_t;
  begin
    -- flits at the pins
    for c: member_t do
      if c = 0 then
        choice := flit0;
      else
        choice := flit1;
      endif;
      switch choice
      case NO_FLIT:
        clear_flit(incoming[c]);
      case TAG0_FLIT, TAG1_FLIT:
        incoming[c].valid := true;
        if choice = TAG0_FLIT then
          incoming[c].tag := 0;
        else
          incoming[c].tag := 1;
        endif;
        incoming[c].generation := tags[incoming[c].tag].generation;
        incoming[c].age := LIVE;
        pending[incoming[c].tag][c] := false;
        last_flit[c] := incoming[c];
      case REPEAT_FLIT:
        incoming[c] := last_flit[c];
        duplicates_left := duplicates_left - 1;
      endswitch;
    end;

    -- header check against the state registered at the last edge
    for c: member_t do
      check := header[c];
      accept[c] := check.valid;
      if accept[c] then
        accept[c] := tags[check.tag].state = WAITING
          & tags[check.tag].generation = check.generation
          & tags[check.tag].expected[c]
          & !tags[check.tag].arrived[c];
      endif;
      if accept[c] & check.age != LIVE then
        error "flit of an ended life accepted";
      endif;
    end;

    -- ready detect and round-robin pick
    picked := false;
    if pick_wait = 0 & pick_enable() then
      for i: tag_t do
        if !picked then
          pick_tag := (pick_pointer + i) % TAG_COUNT;
          if tag_ready(pick_tag) then
            picked := true;
          endif;
        endif;
      end;
    endif;

    -- reorder buffer read in the partition
    reading := false;
    if partition_read.valid then
      if read_next != READ_CYCLES then
        error "read commands overlap in the partition";
      endif;
      read_from := partition_read.tag;
      read_member := 0;
      reading := true;
    elsif read_next != READ_CYCLES then
      read_from := read_tag;
      read_member := read_next;
      reading := true;
    endif;
    if reading then
      for c: member_t do
        if partition_write[c].valid & c = read_member & partition_write[c].tag = read_from then
          error "read and write of one reorder buffer address in one cycle";
        endif;
      end;
      if tags[read_from].expected[read_member] then
        if isundefined(reorder_buffer[read_from][read_member]) then
          error "sum reads a member that was never written";
        elsif reorder_buffer[read_from][read_member] != LIVE then
          error "sum uses a flit of another request";
        endif;
      endif;
    endif;

    -- the result leaving the slice releases its tag
    released := false;
    switch output
    case OUTPUT_RESULT:
      if tag_count = 0 | tag_fifo[0] != result_fifo[0] then
        error "result data paired with another tag";
      endif;
      release_tag := tag_fifo[0];
      assert tags[release_tag].state = PICKED "result of a tag that was not picked";
      released := true;
    case OUTPUT_ERROR0:
      release_tag := 0;
      released := true;
    case OUTPUT_ERROR1:
      release_tag := 1;
      released := true;
    else
    endswitch;

    -- clock edge: result path
    finished := sum_pipeline[SUM_STAGES];
    for i: 1..SUM_STAGES do
      if SUM_STAGES + 1 - i > 1 then
        sum_pipeline[SUM_STAGES + 1 - i] := sum_pipeline[SUM_STAGES - i];
      endif;
    end;
    clear_command(sum_pipeline[1]);
    if reading & read_member = READ_CYCLES - 1 then
      sum_pipeline[1].valid := true;
      sum_pipeline[1].tag := read_from;
    endif;
    if output = OUTPUT_RESULT then
      for i: 0..RESULT_DEPTH do
        if i + 1 < result_count then
          result_fifo[i] := result_fifo[i + 1];
        endif;
        if i + 1 < tag_count then
          tag_fifo[i] := tag_fifo[i + 1];
        endif;
      end;
      undefine result_fifo[result_count - 1];
      result_count := result_count - 1;
      undefine tag_fifo[tag_count - 1];
      tag_count := tag_count - 1;
    endif;
    if finished.valid then
      if result_count = RESULT_DEPTH then
        error "result FIFO overflow";
      endif;
      result_fifo[result_count] := finished.tag;
      result_count := result_count + 1;
    endif;

    -- clock edge: reads
    if reading then
      if read_member = READ_CYCLES - 1 then
        read_next := READ_CYCLES;
        undefine read_tag;
      else
        read_next := read_member + 1;
        read_tag := read_from;
      endif;
    endif;
    partition_read := top_read;
    top_read := pick_command;
    clear_command(pick_command);
    if picked then
      pick_command.valid := true;
      pick_command.tag := pick_tag;
      tags[pick_tag].state := PICKED;
      pick_pointer := (pick_tag + 1) % TAG_COUNT;
      pick_wait := READ_CYCLES - 1;
      if tag_count = RESULT_DEPTH then
        error "tag FIFO overflow";
      endif;
      tag_fifo[tag_count] := pick_tag;
      tag_count := tag_count + 1;
    elsif pick_wait > 0 then
      pick_wait := pick_wait - 1;
    endif;

    -- clock edge: reorder buffer writes, data aligned with its command
    for c: member_t do
      if partition_write[c].valid then
        if !data_delay[c][DATA_STAGES].valid then
          error "write command without its data";
        elsif data_delay[c][DATA_STAGES].tag != partition_write[c].tag then
          error "write command with the data of another flit";
        endif;
        reorder_buffer[partition_write[c].tag][c] := data_delay[c][DATA_STAGES].age;
      endif;
      partition_write[c] := write_command[c];
      for i: 0..DATA_STAGES do
        if DATA_STAGES - i > 0 then
          data_delay[c][DATA_STAGES - i] := data_delay[c][DATA_STAGES - i - 1];
        endif;
      end;
      clear_data(data_delay[c][0]);
      if incoming[c].valid then
        data_delay[c][0].valid := true;
        data_delay[c][0].tag := incoming[c].tag;
        data_delay[c][0].age := incoming[c].age;
      endif;
    end;

    -- clock edge: tracker
    for c: member_t do
      clear_command(write_command[c]);
      if accept[c] then
        write_command[c].valid := true;
        write_command[c].tag := header[c].tag;
        tags[header[c].tag].arrived[c] := true;
      endif;
      header[c] := incoming[c];
    end;
    if released then
      tags[release_tag].state := FREE;
      tags[release_tag].generation := !tags[release_tag].generation;
      undefine tags[release_tag].expected;
      undefine tags[release_tag].arrived;
    endif;
    if alloc != NO_ALLOC then
      allocated := free_list[0];
      for i: 0..TAG_COUNT - 1 do
        if i + 1 < free_count then
          free_list[i] := free_list[i + 1];
        endif;
      end;
      undefine free_list[free_count - 1];
      free_count := free_count - 1;
      end_life(allocated);
      tags[allocated].state := WAITING;
      for m: member_t do
        tags[allocated].expected[m] := alloc = ALLOC_BOTH | (alloc = ALLOC_FIRST & m = 0);
        tags[allocated].arrived[m] := false;
        pending[allocated][m] := tags[allocated].expected[m];
      end;
    endif;
    if released then
      free_list[free_count] := release_tag;
      free_count := free_count + 1;
    endif;
  end;
end;

-- ownership
invariant "a tag is free exactly when it is in the free list"
  forall t: tag_t do
    (tags[t].state = FREE) =
      (exists i: 0..TAG_COUNT-1 do i < free_count & free_list[i] = t end)
  end;

invariant "a picked tag is in the tag FIFO once"
  forall t: tag_t do
    (tags[t].state = PICKED) =
      (exists i: 0..RESULT_DEPTH do i < tag_count & tag_fifo[i] = t end)
  end
  & (tag_count = 2 -> tag_fifo[0] != tag_fifo[1]);

invariant "only a waiting tag has reads outstanding"
  forall t: tag_t do forall m: member_t do
    pending[t][m] -> (tags[t].state = WAITING & tags[t].expected[m] & !tags[t].arrived[m])
  end end;

-- the self-test drain waits for every tag to be free, which must leave no
-- reorder buffer access in flight
invariant "no reorder buffer access while every tag is free"
  (forall t: tag_t do tags[t].state = FREE end) ->
    (forall c: member_t do !write_command[c].valid & !partition_write[c].valid end)
    & !pick_command.valid & !top_read.valid & !partition_read.valid
    & read_next = READ_CYCLES
    & (forall i: 1..SUM_STAGES do !sum_pipeline[i].valid end)
    & result_count = 0;

-- no deadlock: every tag can still come back to the free list
liveness "every tag can be released"
  forall t: tag_t do tags[t].state = FREE end;
