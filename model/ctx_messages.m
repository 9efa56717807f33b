const
  -- port offers are taken in this order within a cycle, so each set of offers is reached once
  P_READ: 0;
  P_WRITEBACK: 1;
  P_EVENT: 2;
  P_RETURN: 3;
  P_SNOOP: 4;
  P_DONE: 5;
  -- the other contexts of the bank appear only as foreign returns and writebacks
  CONTEXTS: 1;
  REGISTERS: 2;
  ENTRIES: 1;
  ADDRESSES: 1;
  QUEUE: 1;
  BUFFER: 1;
  CREDITS: 2;
  TRANSFERS: 2;

type
  context_t: scalarset(CONTEXTS);
  register_t: scalarset(REGISTERS);
  address_t: scalarset(ADDRESSES);
  count_t: 0..ENTRIES;
  credit_t: 0..CREDITS;
  deadline_t: 0..3;
  kind_t: enum { LOAD, MISS, CANCEL, ARM, WAIT };

  read_t: record
    valid: boolean;
    context: context_t;
    reg: register_t;
    load: boolean;
    miss: boolean;
  end;

  write_t: record
    valid: boolean;
    context: context_t;
    reg: register_t;
    newest: boolean;
    foreign: boolean;
  end;

  event_t: record
    valid: boolean;
    context: context_t;
    kind: kind_t;
    reg: register_t;
    addr: address_t;
  end;

  snoop_t: record
    valid: boolean;
    addr: address_t;
  end;

  flags_t: array [context_t] of boolean;
  table_t: array [context_t] of array [register_t] of boolean;

var
  phase: 0..P_DONE;
  offers: 0..TRANSFERS;

  -- ports of the current cycle
  read_port: read_t;
  writeback_port: write_t;
  event_port: event_t;
  return_port: write_t;
  snoop_port: snoop_t;
  selected: context_t;
  select_valid: boolean;

  -- messages in flight
  read_capture: read_t;
  operand: read_t;
  event_stage: event_t;
  return_stage: write_t;
  queue: array [0..QUEUE-1] of write_t;
  buffer: array [0..BUFFER-1] of write_t;
  snoop_compare: snoop_t;
  snoop_hit: flags_t;
  credits: credit_t;
  issued: flags_t;

  -- per-context tables
  scoreboard: table_t;
  wait_mask: table_t;
  wait_free: flags_t;
  armed: flags_t;
  armed_addr: array [context_t] of address_t;
  triggered: flags_t;
  waiting: flags_t;
  macro_newest: table_t;

  -- pipeline and memory
  allocated: table_t;
  in_memory: table_t;
  load_owed: table_t;
  miss_owed: flags_t;
  miss_reg: array [context_t] of register_t;

  -- reference values
  arm_seen: flags_t;
  arm_seen_addr: array [context_t] of address_t;
  rung: flags_t;
  rung_deadline: array [context_t] of deadline_t;

function entries_used(c: context_t): count_t;
var n: count_t;
begin
  n := 0;
  for r: register_t do
    if scoreboard[c][r] then
      assert n < ENTRIES "more entries than the scoreboard holds";
      n := n + 1;
    end;
  end;
  return n;
end;

function parked(c: context_t): boolean;
begin
  return wait_free[c] | exists r: register_t do wait_mask[c][r] end;
end;

function eligible(c: context_t): boolean;
begin
  return !parked(c) & !waiting[c];
end;

function holds(m: write_t; c: context_t; r: register_t): boolean;
begin
  return m.valid & !m.foreign & m.context = c & m.reg = r;
end;

function return_pending(c: context_t; r: register_t): boolean;
begin
  if holds(return_port, c, r) then
    return true;
  end;
  if holds(return_stage, c, r) then
    return true;
  end;
  for i: 0..QUEUE-1 do
    if holds(queue[i], c, r) then
      return true;
    end;
  end;
  return false;
end;

function event_owns(m: event_t; c: context_t; r: register_t): boolean;
begin
  return m.valid & m.kind = CANCEL & m.context = c & m.reg = r;
end;

function returns_in_flight(): credit_t;
var n: credit_t;
begin
  n := 0;
  if return_stage.valid then
    n := n + 1;
  end;
  for i: 0..QUEUE-1 do
    if queue[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function read_owns(m: read_t; c: context_t; r: register_t): boolean;
begin
  return m.valid & m.load & !m.miss & m.context = c & m.reg = r;
end;

procedure clear_read(var m: read_t);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_write(var m: write_t);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_entry(c: context_t; r: register_t);
begin
  scoreboard[c][r] := false;
  wait_mask[c][r] := false;
end;

function bypass_newest(c: context_t; r: register_t): boolean;
var fresh: boolean;
begin
  fresh := macro_newest[c][r];
  for i: 0..BUFFER-1 do
    if holds(buffer[i], c, r) then
      fresh := buffer[i].newest;
    end;
  end;
  if holds(writeback_port, c, r) then
    fresh := true;
  end;
  return fresh;
end;

procedure make_stale(c: context_t; r: register_t);
begin
  macro_newest[c][r] := false;
  for i: 0..BUFFER-1 do
    if holds(buffer[i], c, r) then
      buffer[i].newest := false;
    end;
  end;
end;

procedure clock();
var
  port_busy: boolean;
  head: write_t;
  from_queue: boolean;
  room: boolean;
  hit: flags_t;
begin
  -- operands reach the pipeline
  if operand.valid then
    if operand.miss then
      if !miss_owed[operand.context] then
        miss_owed[operand.context] := true;
        miss_reg[operand.context] := operand.reg;
      end;
    elsif operand.load then
      assert !allocated[operand.context][operand.reg] "second owner of a register";
      allocated[operand.context][operand.reg] := true;
    end;
  end;

  -- writeback takes the write port
  port_busy := false;
  if writeback_port.valid & !writeback_port.foreign then
    for i: 0..BUFFER-1 do
      if holds(buffer[i], writeback_port.context, writeback_port.reg) then
        clear_write(buffer[i]);
      end;
    end;
    make_stale(writeback_port.context, writeback_port.reg);
    macro_newest[writeback_port.context][writeback_port.reg] := true;
  end;
  port_busy := writeback_port.valid;

  -- compact the write buffer, then drain its oldest entry
  for i: 0..BUFFER-1 do
    for j: 0..BUFFER-1 do
      if j < BUFFER - 1 & !buffer[j].valid & buffer[j+1].valid then
        buffer[j] := buffer[j+1];
        clear_write(buffer[j+1]);
      end;
    end;
  end;
  if !port_busy & buffer[0].valid then
    if !buffer[0].foreign then
      macro_newest[buffer[0].context][buffer[0].reg] := buffer[0].newest;
    end;
    for i: 0..BUFFER-1 do
      if i < BUFFER - 1 then
        buffer[i] := buffer[i+1];
      end;
    end;
    clear_write(buffer[BUFFER-1]);
  end;

  -- capture operands of the read from the previous cycle
  if read_capture.valid & !read_capture.miss & !read_capture.load then
    assert bypass_newest(read_capture.context, read_capture.reg) "stale operand";
  end;

  -- one return enters the write buffer
  from_queue := queue[0].valid;
  if from_queue then
    head := queue[0];
  else
    head := return_stage;
  end;
  room := !buffer[BUFFER-1].valid;
  if head.valid & room then
    if !head.foreign then
      alias c: head.context; r: head.reg do
        if !scoreboard[c][r] then
          error "return without a scoreboard entry";
        end;
        clear_entry(c, r);
        if holds(writeback_port, c, r) then
          clear_write(head);
        else
          make_stale(c, r);
          head.newest := true;
        end;
      end;
    end;
    for i: 0..BUFFER-1 do
      if !buffer[i].valid & head.valid then
        buffer[i] := head;
        clear_write(head);
      end;
    end;
    credits := credits + 1;
    if from_queue then
      for i: 0..QUEUE-1 do
        if i < QUEUE - 1 then
          queue[i] := queue[i+1];
        end;
      end;
      clear_write(queue[QUEUE-1]);
    else
      clear_write(return_stage);
    end;
  end;
  if return_stage.valid then
    for i: 0..QUEUE-1 do
      if !queue[i].valid & return_stage.valid then
        queue[i] := return_stage;
        clear_write(return_stage);
      end;
    end;
  end;

  -- snoop compare, including the ARM on its way
  for c: context_t do
    hit[c] := false;
    if snoop_compare.valid then
      if armed[c] & armed_addr[c] = snoop_compare.addr then
        hit[c] := true;
      end;
      if event_stage.valid & event_stage.kind = ARM & event_stage.context = c & event_stage.addr = snoop_compare.addr then
        hit[c] := true;
      end;
    end;
  end;

  -- events from the previous cycle
  if event_stage.valid then
    alias c: event_stage.context; r: event_stage.reg do
      switch event_stage.kind
      case LOAD:
        if scoreboard[c][r] then
          wait_mask[c][r] := true;
        end;
      case MISS:
        if scoreboard[c][r] then
          wait_mask[c][r] := true;
        elsif entries_used(c) = ENTRIES then
          wait_free[c] := true;
        end;
      case CANCEL:
        if !scoreboard[c][r] then
          error "cancel without a scoreboard entry";
        end;
        clear_entry(c, r);
      case ARM:
        armed[c] := true;
        armed_addr[c] := event_stage.addr;
        triggered[c] := false;
      case WAIT:
      end;
    end;
  end;

  -- monitor flags, a set wins over the clear of an ARM
  for c: context_t do
    if snoop_hit[c] then
      triggered[c] := true;
      waiting[c] := false;
    end;
  end;
  if event_stage.valid & event_stage.kind = WAIT & !triggered[event_stage.context] then
    waiting[event_stage.context] := true;
  end;
  snoop_hit := hit;

  -- a freed entry releases a full-scoreboard park
  for c: context_t do
    if wait_free[c] & entries_used(c) < ENTRIES then
      wait_free[c] := false;
    end;
  end;

  -- read check and allocation
  operand := read_capture;
  read_capture := read_port;
  if read_capture.valid then
    alias c: read_capture.context; r: read_capture.reg do
      read_capture.miss := scoreboard[c][r] | (read_capture.load & entries_used(c) = ENTRIES);
      if read_capture.load & !read_capture.miss then
        scoreboard[c][r] := true;
      end;
    end;
  end;

  -- selection is offered in the next cycle
  if select_valid then
    issued[selected] := true;
  end;

  -- port registers
  event_stage := event_port;
  if return_port.valid then
    if return_stage.valid then
      error "return queue overflow";
    end;
    return_stage := return_port;
  end;
  snoop_compare := snoop_port;
  clear_read(read_port);
  clear_write(writeback_port);
  undefine event_port;
  event_port.valid := false;
  clear_write(return_port);
  undefine snoop_port;
  snoop_port.valid := false;
  undefine selected;
  select_valid := false;

  -- doorbell deadlines
  for c: context_t do
    if rung[c] & rung_deadline[c] > 0 then
      rung_deadline[c] := rung_deadline[c] - 1;
    end;
  end;

  offers := 0;
  phase := P_READ;
end;

startstate "reset"
begin
  phase := P_READ;
  offers := 0;
  undefine read_port;
  read_port.valid := false;
  undefine writeback_port;
  writeback_port.valid := false;
  undefine event_port;
  event_port.valid := false;
  undefine return_port;
  return_port.valid := false;
  undefine snoop_port;
  snoop_port.valid := false;
  undefine selected;
  select_valid := false;
  undefine read_capture;
  read_capture.valid := false;
  undefine operand;
  operand.valid := false;
  undefine event_stage;
  event_stage.valid := false;
  undefine return_stage;
  return_stage.valid := false;
  for i: 0..QUEUE-1 do
    undefine queue[i];
    queue[i].valid := false;
  end;
  for i: 0..BUFFER-1 do
    undefine buffer[i];
    buffer[i].valid := false;
  end;
  undefine snoop_compare;
  snoop_compare.valid := false;
  credits := CREDITS;
  for c: context_t do
    snoop_hit[c] := false;
    issued[c] := false;
    wait_free[c] := false;
    armed[c] := false;
    undefine armed_addr[c];
    triggered[c] := false;
    waiting[c] := false;
    miss_owed[c] := false;
    undefine miss_reg[c];
    arm_seen[c] := false;
    undefine arm_seen_addr[c];
    rung[c] := false;
    undefine rung_deadline[c];
    for r: register_t do
      scoreboard[c][r] := false;
      wait_mask[c][r] := false;
      macro_newest[c][r] := true;
      allocated[c][r] := false;
      in_memory[c][r] := false;
      load_owed[c][r] := false;
    end;
  end;
end;

-- reads, one per cycle, only for an issued context
ruleset c: context_t; r: register_t; load: boolean do
  rule "read"
    phase <= P_READ & issued[c] & offers < TRANSFERS
  ==>
  begin
    offers := offers + 1;
    read_port.valid := true;
    read_port.context := c;
    read_port.reg := r;
    read_port.load := load;
    read_port.miss := false;
    issued[c] := false;
    phase := P_WRITEBACK;
  end;
end;

ruleset c: context_t; r: register_t do
  rule "writeback"
    phase <= P_WRITEBACK & offers < TRANSFERS
  ==>
  begin
    offers := offers + 1;
    writeback_port.valid := true;
    writeback_port.context := c;
    writeback_port.reg := r;
    writeback_port.newest := true;
    writeback_port.foreign := false;
    phase := P_EVENT;
  end;
end;

-- another context of the bank takes the write port
rule "foreign writeback"
  phase <= P_WRITEBACK & buffer[0].valid & offers < TRANSFERS
==>
begin
  offers := offers + 1;
  undefine writeback_port;
  writeback_port.valid := true;
  writeback_port.foreign := true;
  phase := P_EVENT;
end;

-- events the pipeline owes or may send
ruleset c: context_t; r: register_t do
  rule "send load"
    phase <= P_EVENT & allocated[c][r] & !exists s: register_t do load_owed[c][s] end
  ==>
  begin
    allocated[c][r] := false;
    in_memory[c][r] := true;
    load_owed[c][r] := true;
    phase := P_EVENT;
  end;

  rule "load event"
    phase <= P_EVENT & load_owed[c][r] & offers < TRANSFERS
  ==>
  begin
    offers := offers + 1;
    load_owed[c][r] := false;
    event_port.valid := true;
    event_port.context := c;
    event_port.kind := LOAD;
    event_port.reg := r;
    phase := P_RETURN;
  end;

  rule "cancel event"
    phase <= P_EVENT & allocated[c][r] & offers < TRANSFERS
  ==>
  begin
    offers := offers + 1;
    allocated[c][r] := false;
    event_port.valid := true;
    event_port.context := c;
    event_port.kind := CANCEL;
    event_port.reg := r;
    phase := P_RETURN;
  end;
end;

ruleset c: context_t do
  rule "miss event"
    phase <= P_EVENT & miss_owed[c] & offers < TRANSFERS
    & !exists s: register_t do load_owed[c][s] end
  ==>
  begin
    offers := offers + 1;
    miss_owed[c] := false;
    event_port.valid := true;
    event_port.context := c;
    event_port.kind := MISS;
    event_port.reg := miss_reg[c];
    undefine miss_reg[c];
    phase := P_RETURN;
  end;

  rule "wait event"
    phase <= P_EVENT & arm_seen[c] & offers < TRANSFERS
  ==>
  begin
    offers := offers + 1;
    event_port.valid := true;
    event_port.context := c;
    event_port.kind := WAIT;
    phase := P_RETURN;
  end;
end;

ruleset c: context_t; a: address_t do
  rule "arm event"
    phase <= P_EVENT & offers < TRANSFERS
  ==>
  begin
    offers := offers + 1;
    event_port.valid := true;
    event_port.context := c;
    event_port.kind := ARM;
    event_port.addr := a;
    arm_seen[c] := true;
    arm_seen_addr[c] := a;
    rung[c] := false;
    undefine rung_deadline[c];
    phase := P_RETURN;
  end;
end;

-- memory returns any sent load while it holds a credit
ruleset c: context_t; r: register_t do
  rule "load return"
    phase <= P_RETURN & in_memory[c][r] & credits > 0 & offers < TRANSFERS
  ==>
  begin
    offers := offers + 1;
    in_memory[c][r] := false;
    credits := credits - 1;
    return_port.valid := true;
    return_port.context := c;
    return_port.reg := r;
    return_port.newest := false;
    return_port.foreign := false;
    phase := P_SNOOP;
  end;
end;

rule "foreign return"
  phase <= P_RETURN & credits > 0 & offers < TRANSFERS
  & exists c: context_t do exists r: register_t do in_memory[c][r] end end
==>
begin
  offers := offers + 1;
  credits := credits - 1;
  undefine return_port;
  return_port.valid := true;
  return_port.foreign := true;
  phase := P_SNOOP;
end;

ruleset a: address_t do
  rule "snoop"
    phase <= P_SNOOP & offers < TRANSFERS
  ==>
  begin
    offers := offers + 1;
    snoop_port.valid := true;
    snoop_port.addr := a;
    for c: context_t do
      if arm_seen[c] & arm_seen_addr[c] = a & !rung[c] then
        rung[c] := true;
        rung_deadline[c] := 3;
      end;
    end;
    phase := P_DONE;
  end;
end;

-- the arbiter takes any eligible context, and idles only when none is
ruleset c: context_t do
  rule "clock, select"
    eligible(c)
  ==>
  begin
    selected := c;
    select_valid := true;
    clock();
  end;
end;

rule "clock, nothing eligible"
  !exists c: context_t do eligible(c) end
==>
begin
  clock();
end;

-- ownership
invariant "one owner per entry"
  forall c: context_t do forall r: register_t do
    scoreboard[c][r] =
      (allocated[c][r] | in_memory[c][r] | return_pending(c, r)
       | read_owns(read_capture, c, r) | read_owns(operand, c, r)
       | event_owns(event_port, c, r) | event_owns(event_stage, c, r))
  end end;

invariant "scoreboard size"
  forall c: context_t do entries_used(c) <= ENTRIES end;

invariant "credits conserved"
  phase = P_READ ->
  credits + returns_in_flight() = CREDITS;

-- no lost wakeup
invariant "park waits on an outstanding load"
  phase = P_READ ->
  forall c: context_t do forall r: register_t do
    wait_mask[c][r] -> scoreboard[c][r]
  end end;

invariant "full park waits on a full scoreboard"
  phase = P_READ ->
  forall c: context_t do wait_free[c] -> entries_used(c) = ENTRIES end;

invariant "rung doorbell releases the wait"
  phase = P_READ ->
  forall c: context_t do
    (rung[c] & rung_deadline[c] = 0) -> !waiting[c]
  end;

liveness "every context can run again"
  forall c: context_t do eligible(c) end;
