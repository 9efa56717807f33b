const
  -- port offers are taken in this order within a cycle, so each set of offers is reached once
  P_READ: 0;
  P_WRITEBACK: 1;
  P_EVENT: 2;
  P_RETURN: 3;
  P_SNOOP: 4;
  P_DONE: 5;
  REGISTERS: 2;
  ENTRIES: 1;
  TRANSFERS: 2;

type
  register_t: scalarset(REGISTERS);
  count_t: 0..ENTRIES;
  deadline_t: 0..3;
  kind_t: enum { LOAD, MISS, CANCEL, ARM, WAIT };
  table_t: array [register_t] of boolean;

var
  phase: 0..P_DONE;
  offers: 0..TRANSFERS;

  -- port inputs of the cycle
  in_read: boolean;
  in_read_reg: register_t;
  in_read_load: boolean;
  in_writeback: boolean;
  in_writeback_reg: register_t;
  in_event: boolean;
  in_event_kind: kind_t;
  in_event_reg: register_t;
  in_return: boolean;
  in_return_reg: register_t;
  in_snoop: boolean;
  issue_ready: boolean;

  -- read check at k+1, operands at k+2
  read_valid: boolean;
  read_reg: register_t;
  read_load: boolean;
  operand_valid: boolean;
  operand_reg: register_t;
  operand_load: boolean;
  operand_miss: boolean;

  -- event register, applied at p+1
  event_valid: boolean;
  event_kind: kind_t;
  event_reg: register_t;

  -- return register, queue and write buffer
  return_valid: boolean;
  return_reg: register_t;
  queue_valid: boolean;
  queue_reg: register_t;
  buffer_valid: boolean;
  buffer_reg: register_t;
  buffer_newest: boolean;
  macro_newest: table_t;

  -- monitor
  snoop_valid: boolean;
  hit: boolean;

  -- context tables
  entry: table_t;
  wait_mask: table_t;
  wait_free: boolean;
  armed: boolean;
  triggered: boolean;
  waiting: boolean;
  resume: boolean;

  -- selection and issue offer
  offer_valid: boolean;
  offer_resume: boolean;

  -- pipeline and memory
  allocated: table_t;
  in_memory: table_t;
  load_owed: table_t;
  miss_owed: boolean;
  miss_reg: register_t;
  squashing: boolean;

  -- doorbell reference
  arm_seen: boolean;
  rung: boolean;
  rung_deadline: deadline_t;

function used(t: table_t): count_t;
var n: count_t;
begin
  n := 0;
  for r: register_t do
    if t[r] then
      assert n < ENTRIES "more entries than the scoreboard holds";
      n := n + 1;
    end;
  end;
  return n;
end;

function parked(): boolean;
begin
  return wait_free | exists r: register_t do wait_mask[r] end;
end;

function buffered_newest(r: register_t): boolean;
begin
  if buffer_valid & buffer_reg = r then
    return buffer_newest;
  end;
  return macro_newest[r];
end;

procedure clock();
var
  miss: boolean;
  cleared: table_t;
  next_entry: table_t;
  candidate: boolean;
  candidate_reg: register_t;
  drain: boolean;
  enter: boolean;
  next_hit: boolean;
  set_flag: boolean;
  parks: boolean;
begin
  -- operands at the port
  if operand_valid then
    if operand_miss then
      if !miss_owed & !squashing then
        miss_owed := true;
        miss_reg := operand_reg;
      end;
    elsif operand_load then
      assert !allocated[operand_reg] "second owner of a register";
      allocated[operand_reg] := true;
    end;
  end;

  -- read check against the registered scoreboard
  miss := false;
  if read_valid then
    miss := entry[read_reg] | (read_load & used(entry) = ENTRIES);
    if !miss & !read_load then
      assert in_writeback & in_writeback_reg = read_reg | buffered_newest(read_reg) "stale operand";
    end;
  end;

  -- write port, writeback first
  for r: register_t do
    cleared[r] := false;
  end;
  drain := buffer_valid & !in_writeback;
  if in_writeback then
    macro_newest[in_writeback_reg] := true;
    if buffer_valid & buffer_reg = in_writeback_reg then
      buffer_valid := false;
      undefine buffer_reg;
      undefine buffer_newest;
    end;
  end;
  if drain & buffer_valid then
    macro_newest[buffer_reg] := buffer_newest;
    buffer_valid := false;
    undefine buffer_reg;
    undefine buffer_newest;
  end;

  -- return entry into the write buffer clears the entry
  candidate := queue_valid | return_valid;
  if queue_valid then
    candidate_reg := queue_reg;
  elsif return_valid then
    candidate_reg := return_reg;
  end;
  enter := candidate & !buffer_valid;
  if enter then
    assert entry[candidate_reg] "return without a scoreboard entry";
    cleared[candidate_reg] := true;
    if !(in_writeback & in_writeback_reg = candidate_reg) then
      macro_newest[candidate_reg] := false;
      buffer_valid := true;
      buffer_reg := candidate_reg;
      buffer_newest := true;
    end;
    if queue_valid then
      queue_valid := false;
      undefine queue_reg;
    else
      return_valid := false;
      undefine return_reg;
    end;
  end;
  if return_valid then
    assert !queue_valid "return queue overflow";
    queue_valid := true;
    queue_reg := return_reg;
    return_valid := false;
    undefine return_reg;
  end;
  if event_valid & event_kind = CANCEL then
    assert entry[event_reg] "cancel without a scoreboard entry";
    cleared[event_reg] := true;
  end;

  -- scoreboard at the end of the cycle
  for r: register_t do
    next_entry[r] := entry[r] & !cleared[r];
  end;
  if read_valid & read_load & !miss then
    next_entry[read_reg] := true;
  end;

  -- monitor compare at s+1, with the ARM in the event register
  next_hit := snoop_valid & (armed | (event_valid & event_kind = ARM));
  set_flag := hit;

  -- wakeups from the registered masks
  for r: register_t do
    if cleared[r] then
      wait_mask[r] := false;
    end;
  end;
  if wait_free & used(next_entry) < ENTRIES then
    wait_free := false;
  end;

  -- park applied at p+1 against the scoreboard after its clears
  parks := false;
  if event_valid then
    switch event_kind
    case LOAD:
      if next_entry[event_reg] then
        wait_mask[event_reg] := true;
      end;
      parks := true;
    case MISS:
      if next_entry[event_reg] then
        wait_mask[event_reg] := true;
      elsif used(next_entry) = ENTRIES then
        wait_free := true;
      end;
      parks := true;
    case ARM:
      armed := true;
      triggered := false;
    case WAIT:
      if !(triggered | set_flag) then
        waiting := true;
      end;
      parks := true;
    else
    end;
  end;

  -- flag set at s+2 wins over the clear of an ARM
  if set_flag then
    triggered := true;
    waiting := false;
  end;
  hit := next_hit;

  entry := next_entry;

  -- the pipeline drops issues of a parked context until one resumes
  if offer_valid & issue_ready then
    if offer_resume then
      squashing := false;
    end;
    offer_valid := false;
    undefine offer_resume;
  end;

  -- selection sees the tables as they stood in this cycle, and a park set wins over its clear
  if !offer_valid & !parked() & !waiting then
    offer_valid := true;
    offer_resume := resume;
    resume := false;
  end;
  if parks then
    resume := true;
  end;

  -- stage registers
  operand_valid := read_valid;
  undefine operand_reg;
  undefine operand_load;
  undefine operand_miss;
  if read_valid then
    operand_reg := read_reg;
    operand_load := read_load;
    operand_miss := miss;
  end;

  read_valid := in_read;
  undefine read_reg;
  undefine read_load;
  if in_read then
    read_reg := in_read_reg;
    read_load := in_read_load;
  end;

  event_valid := in_event;
  undefine event_kind;
  undefine event_reg;
  if in_event then
    event_kind := in_event_kind;
    if !isundefined(in_event_reg) then
      event_reg := in_event_reg;
    end;
  end;

  if in_return then
    assert !return_valid "return register overrun";
    return_valid := true;
    return_reg := in_return_reg;
  end;
  snoop_valid := in_snoop;

  -- clear the ports
  in_read := false;
  undefine in_read_reg;
  undefine in_read_load;
  in_writeback := false;
  undefine in_writeback_reg;
  in_event := false;
  undefine in_event_kind;
  undefine in_event_reg;
  in_return := false;
  undefine in_return_reg;
  in_snoop := false;
  issue_ready := false;

  if rung & rung_deadline > 0 then
    rung_deadline := rung_deadline - 1;
  end;
  offers := 0;
  phase := P_READ;
end;

startstate "reset"
begin
  phase := P_READ;
  offers := 0;
  in_read := false;
  in_writeback := false;
  in_event := false;
  in_return := false;
  in_snoop := false;
  issue_ready := false;
  read_valid := false;
  operand_valid := false;
  event_valid := false;
  return_valid := false;
  queue_valid := false;
  buffer_valid := false;
  snoop_valid := false;
  hit := false;
  wait_free := false;
  armed := false;
  triggered := false;
  waiting := false;
  resume := false;
  offer_valid := false;
  miss_owed := false;
  squashing := false;
  arm_seen := false;
  rung := false;
  for r: register_t do
    macro_newest[r] := true;
    entry[r] := false;
    wait_mask[r] := false;
    allocated[r] := false;
    in_memory[r] := false;
    load_owed[r] := false;
  end;
end;

ruleset r: register_t; load: boolean do
  rule "read"
    phase <= P_READ & offers < TRANSFERS
  ==>
  begin
    offers := offers + 1;
    in_read := true;
    in_read_reg := r;
    in_read_load := load;
    phase := P_WRITEBACK;
  end;
end;

ruleset r: register_t do
  rule "writeback"
    phase <= P_WRITEBACK & offers < TRANSFERS
  ==>
  begin
    offers := offers + 1;
    in_writeback := true;
    in_writeback_reg := r;
    phase := P_EVENT;
  end;
end;

ruleset r: register_t do
  rule "send load"
    phase <= P_EVENT & allocated[r] & !squashing & !exists s: register_t do load_owed[s] end
  ==>
  begin
    allocated[r] := false;
    in_memory[r] := true;
    load_owed[r] := true;
  end;

  rule "load event"
    phase <= P_EVENT & load_owed[r] & !squashing & offers < TRANSFERS
  ==>
  begin
    offers := offers + 1;
    load_owed[r] := false;
    in_event := true;
    in_event_kind := LOAD;
    in_event_reg := r;
    squashing := true;
    phase := P_RETURN;
  end;

  rule "cancel event"
    phase <= P_EVENT & allocated[r] & offers < TRANSFERS
  ==>
  begin
    offers := offers + 1;
    allocated[r] := false;
    in_event := true;
    in_event_kind := CANCEL;
    in_event_reg := r;
    phase := P_RETURN;
  end;
end;

rule "miss event"
  phase <= P_EVENT & miss_owed & !squashing & offers < TRANSFERS
  & !exists s: register_t do load_owed[s] end
==>
begin
  offers := offers + 1;
  miss_owed := false;
  in_event := true;
  in_event_kind := MISS;
  in_event_reg := miss_reg;
  undefine miss_reg;
  squashing := true;
  phase := P_RETURN;
end;

rule "arm event"
  phase <= P_EVENT & !squashing & offers < TRANSFERS
==>
begin
  offers := offers + 1;
  in_event := true;
  in_event_kind := ARM;
  arm_seen := true;
  rung := false;
  undefine rung_deadline;
  phase := P_RETURN;
end;

rule "wait event"
  phase <= P_EVENT & arm_seen & !squashing & offers < TRANSFERS
==>
begin
  offers := offers + 1;
  in_event := true;
  in_event_kind := WAIT;
  squashing := true;
  phase := P_RETURN;
end;

ruleset r: register_t do
  rule "load return"
    phase <= P_RETURN & in_memory[r] & offers < TRANSFERS
  ==>
  begin
    offers := offers + 1;
    in_memory[r] := false;
    in_return := true;
    in_return_reg := r;
    phase := P_SNOOP;
  end;
end;

rule "snoop"
  phase <= P_SNOOP & offers < TRANSFERS
==>
begin
  offers := offers + 1;
  in_snoop := true;
  if arm_seen & !rung then
    rung := true;
    rung_deadline := 3;
  end;
  phase := P_DONE;
end;

ruleset ready: boolean do
  rule "clock"
    true
  ==>
  begin
    issue_ready := ready;
    clock();
  end;
end;

invariant "one owner per entry"
  phase = P_READ ->
  forall r: register_t do
    entry[r] =
      (allocated[r] | in_memory[r]
       | (return_valid & return_reg = r) | (queue_valid & queue_reg = r)
       | (operand_valid & operand_load & !operand_miss & operand_reg = r)
       | (event_valid & event_kind = CANCEL & event_reg = r))
  end;

invariant "park waits on an outstanding load"
  phase = P_READ ->
  forall r: register_t do wait_mask[r] -> entry[r] end;

invariant "full park waits on a full scoreboard"
  phase = P_READ -> (wait_free -> used(entry) = ENTRIES);

invariant "a parked context resumes"
  phase = P_READ ->
  (squashing -> (resume | (offer_valid & offer_resume)
                 | (event_valid & (event_kind = LOAD | event_kind = MISS | event_kind = WAIT))));

invariant "rung doorbell releases the wait"
  phase = P_READ -> ((rung & rung_deadline = 0) -> !waiting);

liveness "context can run again"
  !parked() & !waiting;
