-- Bauska-LLC final revision: scrub engine path, one step per core cycle

const
  LINES: 2;
  IDS: 2;
  VALUES: 2;
  WAYS: 1;
  READ_SLOTS: 2;
  SLOTS: 3;
  COMMAND_DEPTH: 3;
  RESPONSE_DEPTH: 2;

type
  Line: scalarset(LINES);
  Id: scalarset(IDS);
  Value: scalarset(VALUES);
  WayIndex: 0..WAYS-1;
  SlotIndex: 0..SLOTS-1;
  SlotOrNone: -1..SLOTS-1;
  SlotCount: 0..SLOTS;
  CommandIndex: 0..COMMAND_DEPTH-1;
  CommandCount: 0..COMMAND_DEPTH;
  ResponseIndex: 0..RESPONSE_DEPTH-1;
  ResponseCount: 0..RESPONSE_DEPTH;
  BeatCount: 0..2;

  TagState: enum { INVALID, CLEAN, DIRTY, PENDING };
  Op: enum { READ, WRITE, FILL, SCRUB };
  ReadKind: enum { DEMAND, VICTIM, SCRUB_READ };
  SlotStage: enum { RESERVED, IN_FLIGHT, LANDED, READY };
  ResponseOp: enum { RDATA_READ, RDATA_FILL, MISS, WACK, RETRY };
  Owner: enum { NONE, PORT, SLOT_REWRITE, ENGINE_REWRITE };
  LineStage: enum { LOADING, COMPLETE, ENCODED, ISSUED };
  EngineState: enum { IDLE, CORRECT, REWRITE };
  Writer: enum { BY_WRITE, BY_FILL, BY_REWRITE };
  IdState: enum { IDLE_ID, QUEUED, TAKEN, MISS_SEEN, FILL_QUEUED, FILL_TAKEN };

  Tag: record
    state: TagState;
    line: Line;
  end;

  Message: record
    valid: boolean;
    op: Op;
    id: Id;
    line: Line;
    data: Value;
    stale: boolean;
  end;

  -- a landing slot and the read that owns it
  Slot: record
    busy: boolean;
    kind: ReadKind;
    stage: SlotStage;
    id: Id;
    way: WayIndex;
    line: Line;
    data: Value;
    faulty: boolean;
    responded: boolean;
    rewrite: boolean;
    superseded: boolean;
    written: boolean;
  end;

  Command: record
    write: boolean;
    kind: ReadKind;
    id: Id;
    way: WayIndex;
    slot: SlotOrNone;
  end;

  Response: record
    op: ResponseOp;
    id: Id;
    line: Line;
    wb: SlotOrNone;
  end;

  LineRegister: record
    owner: Owner;
    stage: LineStage;
    op: Op;
    id: Id;
    line: Line;
    data: Value;
    slot: SlotOrNone;
    decided: boolean;
    write_pending: boolean;
    write_second: boolean;
    fill_response: boolean;
  end;

  -- scrub buffer, its engine and the superseded mark of its line index
  Engine: record
    state: EngineState;
    tracking: boolean;
    way: WayIndex;
    data: Value;
    beats: BeatCount;
    owned: boolean;
    superseded: boolean;
    written: boolean;
    writer: Writer;
  end;

  Cell: record
    data: Value;
    faulty: boolean;
  end;

  Requester: record
    state: IdState;
    op: Op;
    line: Line;
    expect: Value;
    stale: boolean;
    ahead: array [Id] of boolean;
  end;

var
  phase: boolean;

  -- request pipeline
  port: Message;
  stage1: Message;
  stage2: Message;
  stage3: Message;
  slot_kept: boolean;
  previous_used: boolean;
  tags: array [WayIndex] of Tag;
  pending_valid: boolean;
  pending_id: Id;
  pending_line: Line;

  -- scheduler, eDRAM and return path
  commands: array [CommandIndex] of Command;
  command_count: CommandCount;
  issued_write: boolean;
  issued_way: WayIndex;
  issued_by: Writer;
  cells: array [WayIndex] of Cell;
  in_flight: array [SlotIndex] of SlotIndex;
  in_flight_count: SlotCount;
  beat_one: boolean;
  slots: array [SlotIndex] of Slot;

  -- demand corrector
  queue: array [SlotIndex] of SlotIndex;
  queue_count: SlotCount;
  corrector_busy: boolean;
  corrector_slot: SlotIndex;

  -- line register, scrub
  line_register: LineRegister;
  scrub_valid: boolean;
  scrub_busy: boolean;
  engine: Engine;

  -- responses
  responses: array [ResponseIndex] of Response;
  response_count: ResponseCount;

  -- ring stop and reference
  requester: array [Id] of Requester;
  memory: array [Line] of Value;
  golden: array [Line] of Value;
  write_owed: array [WayIndex] of boolean;
  reset_allowed: boolean;

-- empty records

procedure clear_message(var message: Message);
begin
  undefine message;
  message.valid := false;
end;

procedure clear_slot(i: SlotIndex);
begin
  undefine slots[i];
  slots[i].busy := false;
end;

procedure clear_line_register();
begin
  undefine line_register;
  line_register.owner := NONE;
  line_register.write_second := false;
end;

procedure clear_engine();
begin
  undefine engine;
  engine.state := IDLE;
  engine.tracking := false;
end;

-- reference

function unanswered(id: Id): boolean;
begin
  if requester[id].stale then
    return false;
  end;
  return requester[id].state = TAKEN | requester[id].state = MISS_SEEN | requester[id].state = FILL_QUEUED | requester[id].state = FILL_TAKEN;
end;

procedure order(id: Id; line: Line);
begin
  for other: Id do
    requester[id].ahead[other] := other != id & unanswered(other) & requester[other].line = line;
  end;
  if requester[id].op = READ then
    requester[id].expect := golden[line];
  end;
end;

procedure answered(id: Id);
begin
  undefine requester[id];
  requester[id].state := IDLE_ID;
  requester[id].stale := false;
  for other: Id do
    if other != id & !isundefined(requester[other].line) then
      requester[other].ahead[id] := false;
    end;
  end;
end;

-- slots

function free_read_slot(): SlotOrNone;
begin
  for i: SlotIndex do
    if i < READ_SLOTS & !slots[i].busy then
      return i;
    end;
  end;
  return -1;
end;

function free_read_slots(): SlotCount;
var
  count: SlotCount;
begin
  count := 0;
  for i: SlotIndex do
    if i < READ_SLOTS & !slots[i].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_wb_slot(): SlotOrNone;
begin
  for i: SlotIndex do
    if i >= READ_SLOTS & !slots[i].busy then
      return i;
    end;
  end;
  return -1;
end;

procedure release_if_done(i: SlotIndex);
begin
  if slots[i].busy & slots[i].stage = READY & slots[i].responded & !slots[i].rewrite then
    clear_slot(i);
  end;
end;

function slot_rewrite_waiting(): SlotOrNone;
begin
  for i: SlotIndex do
    if slots[i].busy & slots[i].rewrite & !slots[i].superseded & line_register.owner != SLOT_REWRITE then
      return i;
    end;
  end;
  return -1;
end;

function engine_request(): boolean;
begin
  return engine.state = REWRITE & !engine.owned & !engine.superseded;
end;

function rewrite_ready(): boolean;
begin
  return (line_register.owner = SLOT_REWRITE | line_register.owner = ENGINE_REWRITE) & line_register.stage = ENCODED;
end;

function rewrite_superseded(): boolean;
begin
  if line_register.owner = ENGINE_REWRITE then
    return engine.superseded;
  end;
  return slots[line_register.slot].superseded;
end;

-- eDRAM commands

procedure push_command(write: boolean; kind: ReadKind; id: Id; way: WayIndex; slot: SlotOrNone);
begin
  assert command_count < COMMAND_DEPTH "command queue overflow";
  commands[command_count].write := write;
  if !write then
    commands[command_count].kind := kind;
    if kind != SCRUB_READ then
      commands[command_count].id := id;
    end;
  end;
  commands[command_count].way := way;
  commands[command_count].slot := slot;
  command_count := command_count + 1;
end;

procedure pop_command(index: CommandIndex);
begin
  for i: CommandIndex do
    if i >= index & i < command_count - 1 then
      commands[i] := commands[i + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];
end;

-- A read needs a read slot when it issues. A victim read already holds
-- its writeback slot, and a write from the port always has its check bits
-- by its decision.
function can_issue(command: Command): boolean;
begin
  if command.write | command.kind = VICTIM then
    return true;
  end;
  return free_read_slot() >= 0;
end;

procedure issue_read(command: Command);
var
  i: SlotOrNone;
begin
  i := command.slot;
  if command.kind != VICTIM then
    i := free_read_slot();
    undefine slots[i];
    slots[i].busy := true;
    slots[i].kind := command.kind;
    slots[i].responded := command.kind = SCRUB_READ;
    if command.kind = DEMAND then
      slots[i].id := command.id;
    end;
  end;
  assert !isundefined(cells[command.way].data) "read of a line never written";
  slots[i].stage := IN_FLIGHT;
  slots[i].way := command.way;
  slots[i].data := cells[command.way].data;
  slots[i].faulty := cells[command.way].faulty;
  slots[i].rewrite := false;
  slots[i].superseded := false;
  slots[i].written := false;
  in_flight[in_flight_count] := i;
  in_flight_count := in_flight_count + 1;

  -- the engine's mark starts at the scrub read's issue
  if command.kind = SCRUB_READ then
    engine.tracking := true;
    engine.way := command.way;
    engine.superseded := false;
    engine.written := false;
  end;
end;

-- The eDRAM takes the write now. The marks are set a cycle later from the
-- registered index, so only the ghost flags see it at once.
procedure issue_write(way: WayIndex; data: Value; writer: Writer);
begin
  cells[way].data := data;
  cells[way].faulty := false;
  write_owed[way] := false;
  issued_write := true;
  issued_way := way;
  issued_by := writer;
  for i: SlotIndex do
    if slots[i].busy & slots[i].stage != RESERVED & slots[i].way = way then
      slots[i].written := true;
    end;
  end;
  if engine.tracking & engine.way = way then
    engine.written := true;
  end;
end;

procedure issue(command: Command);
begin
  if command.write then
    issue_write(command.way, line_register.data, (line_register.op = FILL ? BY_FILL : BY_WRITE));
    line_register.write_second := true;
  else
    issue_read(command);
  end;
end;

-- responses

procedure push_response(op: ResponseOp; id: Id; line: Line; wb: SlotOrNone);
begin
  assert response_count < RESPONSE_DEPTH "response queue overflow";
  responses[response_count].op := op;
  responses[response_count].id := id;
  responses[response_count].line := line;
  responses[response_count].wb := wb;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i: ResponseIndex do
    if i < response_count - 1 then
      responses[i] := responses[i + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

function demand_slot(id: Id): SlotOrNone;
begin
  for i: SlotIndex do
    if slots[i].busy & slots[i].kind = DEMAND & slots[i].id = id & !slots[i].responded then
      return i;
    end;
  end;
  return -1;
end;

-- The head leaves when its data is at hand, one message a cycle. The ring
-- stop checks it against the reference in the same cycle.
procedure serve_head();
var
  head: Response;
  i: SlotOrNone;
begin
  head := responses[0];

  -- writeback ahead of its request's MISS or WACK
  if head.wb >= 0 then
    i := head.wb;
    if slots[i].stage != READY then
      return;
    end;
    assert requester[head.id].state = TAKEN "WB for an id with no request";
    memory[slots[i].line] := slots[i].data;
    slots[i].responded := true;
    release_if_done(i);
    responses[0].wb := -1;
    return;
  end;

  switch head.op
  case RDATA_READ:
    i := demand_slot(head.id);
    if i < 0 then
      return;
    end;
    if slots[i].stage != READY then
      return;
    end;
    assert requester[head.id].state = TAKEN & requester[head.id].op = READ "unexpected RDATA";
    assert requester[head.id].line = head.line "RDATA for the wrong line";
    assert slots[i].data = requester[head.id].expect "READ returned stale data";
    assert !exists other: Id do requester[head.id].ahead[other] end "response overtook an earlier one of its line";
    slots[i].responded := true;
    release_if_done(i);
    answered(head.id);

  case RDATA_FILL:
    assert requester[head.id].state = FILL_TAKEN "unexpected RDATA of a FILL";
    assert line_register.owner = PORT & line_register.op = FILL "FILL data not in the line register";
    assert line_register.data = requester[head.id].expect "READ returned stale data";
    line_register.fill_response := false;
    answered(head.id);

  case MISS:
    assert requester[head.id].state = TAKEN & requester[head.id].op = READ "unexpected MISS";
    requester[head.id].state := MISS_SEEN;

  case WACK:
    assert requester[head.id].state = TAKEN & requester[head.id].op = WRITE "unexpected WACK";
    assert !exists other: Id do requester[head.id].ahead[other] end "response overtook an earlier one of its line";
    answered(head.id);

  case RETRY:
    assert requester[head.id].state = TAKEN "unexpected RETRY";
    answered(head.id);
  end;
  pop_response();
end;

-- Stage 3 decision. It returns its commands in the order in which they
-- must issue. A message that cannot go on is answered with RETRY.

procedure retry(message: Message);
begin
  requester[message.id].state := TAKEN;
  push_response(RETRY, message.id, message.line, -1);
  if message.op = WRITE then
    line_register.decided := true;
  end;
end;

procedure decide(message: Message; var first: Command; var first_valid: boolean; var second: Command; var second_valid: boolean);
var
  w: WayIndex;
  hit: boolean;
  dirty: boolean;
  wb: SlotOrNone;
begin
  first_valid := false;
  second_valid := false;
  w := 0;
  dirty := false;
  wb := -1;

  switch message.op
  case SCRUB:
    if tags[w].state = CLEAN | tags[w].state = DIRTY then
      first.write := false;
      first.kind := SCRUB_READ;
      first.way := w;
      first.slot := -1;
      first_valid := true;
    else
      scrub_busy := false;
    end;

  case FILL:
    if !message.stale then
      requester[message.id].state := FILL_TAKEN;
    end;
    if pending_valid & pending_id = message.id & pending_line = message.line then
      assert tags[w].state = PENDING & tags[w].line = message.line "FILL without its pending way";
      tags[w].state := CLEAN;
      pending_valid := false;
      first.write := true;
      first.way := w;
      first.slot := -1;
      first_valid := true;
      write_owed[w] := true;
      line_register.decided := true;
      line_register.write_pending := true;
      line_register.fill_response := true;
      push_response(RDATA_FILL, message.id, message.line, -1);
    else
      assert message.stale "FILL matches no pending miss";
      line_register.decided := true;
    end;

  else
    -- READ or WRITE. The miss queue has one entry, so a request that
    -- meets the pending miss of its line, or a READ that misses while the
    -- entry is taken, finds it full.
    hit := (tags[w].state = CLEAN | tags[w].state = DIRTY) & tags[w].line = message.line;
    if pending_valid & (pending_line = message.line | (message.op = READ & !hit)) then
      retry(message);
      return;
    end;
    if !hit then
      dirty := tags[w].state = DIRTY;
      wb := free_wb_slot();
      if tags[w].state = PENDING | (dirty & wb < 0) then
        retry(message);
        return;
      end;
    end;

    order(message.id, message.line);
    requester[message.id].state := TAKEN;
    if message.op = READ then
      if hit then
        first.write := false;
        first.kind := DEMAND;
        first.id := message.id;
        first.way := w;
        first.slot := -1;
        first_valid := true;
        push_response(RDATA_READ, message.id, message.line, -1);
      else
        if dirty then
          first.write := false;
          first.kind := VICTIM;
          first.id := message.id;
          first.way := w;
          first.slot := wb;
          first_valid := true;
        end;
        pending_valid := true;
        pending_id := message.id;
        pending_line := message.line;
      end;
    else
      golden[message.line] := message.data;
      if !hit & dirty then
        first.write := false;
        first.kind := VICTIM;
        first.id := message.id;
        first.way := w;
        first.slot := wb;
        first_valid := true;
        second.write := true;
        second.way := w;
        second.slot := -1;
        second_valid := true;
      else
        first.write := true;
        first.way := w;
        first.slot := -1;
        first_valid := true;
      end;
      write_owed[w] := true;
      line_register.decided := true;
      line_register.write_pending := true;
    end;

    -- victim slot, tag update and the response with its writeback
    if !hit & dirty then
      undefine slots[wb];
      slots[wb].busy := true;
      slots[wb].kind := VICTIM;
      slots[wb].stage := RESERVED;
      slots[wb].id := message.id;
      slots[wb].way := w;
      slots[wb].line := tags[w].line;
      slots[wb].responded := false;
      slots[wb].rewrite := false;
      slots[wb].superseded := false;
      slots[wb].written := false;
    end;
    if !hit then
      tags[w].line := message.line;
      tags[w].state := (message.op = READ ? PENDING : DIRTY);
    elsif message.op = WRITE then
      tags[w].state := DIRTY;
    end;
    if message.op = WRITE then
      push_response(WACK, message.id, message.line, (!hit & dirty ? wb : -1));
    elsif !hit then
      push_response(MISS, message.id, message.line, (dirty ? wb : -1));
    end;
  end;
end;

function correcting(): boolean;
begin
  return queue_count > 0 | corrector_busy;
end;

function scrub_waits(): boolean;
begin
  return scrub_valid & !scrub_busy & engine.state = IDLE;
end;

-- One core cycle. Commands are registered at the edge that starts a phase-1
-- cycle, admission takes place in phase-1 cycles, and a message admitted in
-- one has its decision in the phase-0 cycle three edges later. The choices
-- are what the slice does not decide: whether beat 0 of the eDRAM's oldest
-- read is in the last return stage now, whether a corrector finishes now,
-- and whether the ring stop takes a response. A rewrite's load takes one
-- cycle, and the ring stop takes each response at once, except that it may
-- leave the RDATA of a FILL waiting.
ruleset returning: boolean; corrected: boolean; engine_done: boolean; loaded: boolean; ready: boolean do
  rule "clock"
    (!returning | (in_flight_count > 0 & !beat_one))
    & (!corrected | corrector_busy)
    & (!engine_done | (engine.state = CORRECT & engine.beats = 2))
    & (loaded = ((line_register.owner = SLOT_REWRITE | line_register.owner = ENGINE_REWRITE) & line_register.stage = LOADING))
    & (ready = (response_count > 0) | (!ready & response_count > 0 & responses[0].op = RDATA_FILL))
  ==>
  var
    marking: boolean;
    marked_way: WayIndex;
    marked_by: Writer;
    second_at_start: boolean;
    owner_at_start: Owner;
    scrub_at_start: boolean;
    returned: SlotOrNone;
    engine_line: boolean;
    errored_line: boolean;
    was_ready: boolean;
    lookup_open: boolean;
    room: ResponseCount;
    port_eligible: boolean;
    admitted: Message;
    first: Command;
    second: Command;
    first_valid: boolean;
    second_valid: boolean;
    issued: boolean;
    release: boolean;
    claim: SlotOrNone;
    head: SlotIndex;
  begin
    -- write index registered at the last edge, compared at this one
    marking := issued_write;
    if marking then
      marked_way := issued_way;
      marked_by := issued_by;
    end;
    issued_write := false;
    undefine issued_way;
    undefine issued_by;
    second_at_start := line_register.write_second;
    owner_at_start := line_register.owner;
    scrub_at_start := scrub_busy | engine.state != IDLE;

    -- beat 0 of the oldest read in the last return stage
    returned := -1;
    engine_line := false;
    errored_line := false;
    if returning then
      returned := in_flight[0];
      engine_line := slots[returned].kind = SCRUB_READ & slots[returned].faulty;
      errored_line := slots[returned].faulty & !engine_line;
    end;

    -- admission
    was_ready := rewrite_ready();
    lookup_open := phase & !slot_kept & !was_ready & !correcting() & !errored_line
                   & !(command_count >= 2 | (command_count = 1 & previous_used));
    room := RESPONSE_DEPTH - response_count;
    if stage1.valid & stage1.op != SCRUB then room := room - 1; end;
    if stage2.valid & stage2.op != SCRUB then room := room - 1; end;
    if stage3.valid & stage3.op != SCRUB then room := room - 1; end;
    port_eligible := port.valid & room > 0
                     & (port.op = READ | (line_register.owner = NONE & slot_rewrite_waiting() < 0 & !engine_request() & free_read_slots() >= 2));
    clear_message(admitted);
    if lookup_open then
      if port_eligible then
        admitted := port;
        clear_message(port);
        if admitted.op != READ then
          line_register.owner := PORT;
          line_register.stage := ENCODED;
          line_register.op := admitted.op;
          line_register.id := admitted.id;
          line_register.line := admitted.line;
          line_register.data := admitted.data;
          line_register.slot := -1;
          line_register.decided := false;
          line_register.write_pending := false;
          line_register.write_second := false;
          line_register.fill_response := false;
        end;
      elsif scrub_waits() then
        admitted.valid := true;
        admitted.op := SCRUB;
        scrub_valid := false;
        scrub_busy := true;
      end;
    end;
    if phase then
      slot_kept := !slot_kept & admitted.valid & admitted.op = WRITE;
      previous_used := admitted.valid;
    end;

    -- decision and command selection, for the edge that starts phase 1
    first_valid := false;
    second_valid := false;
    issued := false;
    if stage3.valid then
      assert !phase "decision outside a phase-0 cycle";
      decide(stage3, first, first_valid, second, second_valid);
    end;
    if !phase then
      for i: CommandIndex do
        if !issued & i < command_count then
          if can_issue(commands[i]) & !exists j: CommandIndex do j < i & commands[j].way = commands[i].way end then
            issue(commands[i]);
            pop_command(i);
            issued := true;
          end;
        end;
      end;
      if !issued & command_count = 0 & first_valid then
        if can_issue(first) then
          issue(first);
          first_valid := false;
          issued := true;
        end;
      end;
    end;
    if first_valid then
      push_command(first.write, first.kind, first.id, first.way, first.slot);
    end;
    if second_valid then
      push_command(second.write, second.kind, second.id, second.way, second.slot);
    end;

    -- corrected rewrite in a command slot that nothing else uses, or dropped
    release := false;
    if was_ready then
      if rewrite_superseded() then
        release := true;
        if line_register.owner = ENGINE_REWRITE then
          assert engine.written "scrub rewrite dropped with no newer write";
        else
          assert slots[line_register.slot].written "rewrite dropped with no newer write";
        end;
      elsif !phase & !issued then
        if line_register.owner = ENGINE_REWRITE then
          assert !engine.written "scrub rewrite over a newer write";
          issue_write(engine.way, engine.data, BY_REWRITE);
        else
          assert !slots[line_register.slot].written "rewrite over a newer write";
          issue_write(slots[line_register.slot].way, slots[line_register.slot].data, BY_REWRITE);
        end;
        line_register.stage := ISSUED;
        issued := true;
      end;
    end;

    -- responses
    if ready then
      serve_head();
    end;

    -- edge: superseded marks, one cycle after the write issued
    if marking then
      assert !issued "read issued at the edge that compares a write";
      for i: SlotIndex do
        if slots[i].busy & slots[i].stage != RESERVED & slots[i].way = marked_way then
          slots[i].superseded := true;
        end;
      end;
      if engine.tracking & engine.way = marked_way then
        engine.superseded := true;
        engine.writer := marked_by;
      end;
    end;

    -- edge: return path
    if returned >= 0 then
      for i: SlotIndex do
        if i < in_flight_count - 1 then
          in_flight[i] := in_flight[i + 1];
        end;
      end;
      in_flight_count := in_flight_count - 1;
      undefine in_flight[in_flight_count];
      if engine_line then
        -- beat 0 into the scrub buffer and the slot given up, beat 1 at the next edge
        assert engine.state = IDLE "scrub buffer busy when its line arrives";
        engine.state := CORRECT;
        engine.data := slots[returned].data;
        engine.beats := 1;
        clear_slot(returned);
      elsif slots[returned].faulty then
        slots[returned].stage := LANDED;
        queue[queue_count] := returned;
        queue_count := queue_count + 1;
      elsif slots[returned].kind = SCRUB_READ then
        clear_slot(returned);
        clear_engine();
        scrub_busy := false;
      else
        slots[returned].stage := READY;
      end;
    elsif engine.state = CORRECT & engine.beats = 1 then
      -- beat 1 into the scrub buffer
      engine.beats := 2;
    end;
    beat_one := returned >= 0;

    -- edge: scrub engine result, which the walker learns now
    if engine_done then
      engine.state := REWRITE;
      engine.owned := false;
      scrub_busy := false;
    end;

    -- edge: demand corrector
    if corrected then
      slots[corrector_slot].stage := READY;
      slots[corrector_slot].rewrite := true;
      corrector_busy := false;
      undefine corrector_slot;
    elsif !corrector_busy & queue_count > 0 then
      head := queue[0];
      for i: SlotIndex do
        if i < queue_count - 1 then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      corrector_busy := true;
      corrector_slot := head;
    end;

    -- edge: line register
    switch line_register.owner
    case SLOT_REWRITE, ENGINE_REWRITE:
      if release | (line_register.stage = ISSUED & second_at_start) then
        if line_register.owner = ENGINE_REWRITE then
          clear_engine();
        else
          slots[line_register.slot].rewrite := false;
          release_if_done(line_register.slot);
        end;
        clear_line_register();
      elsif line_register.stage = ISSUED then
        line_register.write_second := true;
      elsif loaded then
        line_register.stage := COMPLETE;
      elsif line_register.stage = COMPLETE then
        line_register.stage := ENCODED;
      end;
    case PORT:
      if second_at_start then
        line_register.write_second := false;
        line_register.write_pending := false;
      elsif line_register.decided & !line_register.write_pending & !line_register.fill_response & !line_register.write_second then
        clear_line_register();
      end;
    end;

    -- edge: a rewrite claims the line register that was free in this cycle,
    -- slot rewrites first
    if owner_at_start = NONE & line_register.owner = NONE then
      claim := slot_rewrite_waiting();
      if claim >= 0 then
        line_register.owner := SLOT_REWRITE;
        line_register.stage := LOADING;
        line_register.slot := claim;
        line_register.write_second := false;
      elsif engine_request() then
        line_register.owner := ENGINE_REWRITE;
        line_register.stage := LOADING;
        line_register.slot := -1;
        line_register.write_second := false;
        engine.owned := true;
      end;
    end;

    -- A superseded rewrite that holds no line register is dropped.
    for i: SlotIndex do
      if slots[i].busy & slots[i].rewrite & slots[i].superseded & !(line_register.owner = SLOT_REWRITE & line_register.slot = i) then
        assert slots[i].written "rewrite dropped with no newer write";
        slots[i].rewrite := false;
        release_if_done(i);
      end;
    end;
    if engine.state = REWRITE & !engine.owned & engine.superseded then
      assert engine.written "scrub rewrite dropped with no newer write";
      clear_engine();
    end;

    -- The reset may fall only in the first scrub request, so that the runs
    -- with it join those without it once that request has finished.
    if scrub_at_start & !scrub_busy & engine.state = IDLE then
      reset_allowed := false;
    end;

    -- edge: pipeline stages
    stage3 := stage2;
    stage2 := stage1;
    stage1 := admitted;
    phase := !phase;
  end;
end;

-- eDRAM line loses bits
ruleset w: WayIndex do
  rule "bit error"
    (tags[w].state = CLEAN | tags[w].state = DIRTY) & !cells[w].faulty
  ==>
  begin
    cells[w].faulty := true;
  end;
end;

-- Scrub rate timer. A request raised while one is in flight could not be
-- admitted anyway, so the timer fires only when it can be.
rule "scrub request"
  !scrub_valid & !scrub_busy & engine.state = IDLE
==>
begin
  scrub_valid := true;
end;

-- A core reset alone, once, while the scrub engine holds a line. The init
-- walk is longer than any read in flight, so the eDRAM's returns end in it.
rule "core reset"
  reset_allowed & engine.state != IDLE
==>
begin
  reset_allowed := false;
  for w: WayIndex do
    tags[w].state := INVALID;
    undefine tags[w].line;
    write_owed[w] := false;
  end;
  pending_valid := false;
  undefine pending_id;
  undefine pending_line;

  -- Nothing may read an eDRAM line before it is written again, which the
  -- read assertion checks once the cells are forgotten.
  undefine cells;
  for w: WayIndex do
    cells[w].faulty := false;
  end;
  clear_message(port);
  clear_message(stage1);
  clear_message(stage2);
  clear_message(stage3);
  slot_kept := false;
  previous_used := false;
  undefine commands;
  command_count := 0;
  issued_write := false;
  undefine issued_way;
  undefine issued_by;
  undefine in_flight;
  in_flight_count := 0;
  beat_one := false;
  for i: SlotIndex do
    clear_slot(i);
  end;
  undefine queue;
  queue_count := 0;
  corrector_busy := false;
  undefine corrector_slot;
  clear_line_register();
  scrub_valid := false;
  scrub_busy := false;
  clear_engine();
  undefine responses;
  response_count := 0;

  -- The ring stop takes every request in the slice as lost. An id whose
  -- MISS it saw stays in use until its FILL is sent, and the slice drops it.
  for id: Id do
    switch requester[id].state
    case QUEUED, TAKEN, FILL_QUEUED, FILL_TAKEN:
      answered(id);
    case MISS_SEEN:
      requester[id].stale := true;
    end;
  end;
  for id: Id do
    for other: Id do
      if requester[id].state != IDLE_ID then
        requester[id].ahead[other] := false;
      end;
    end;
  end;
  for line: Line do
    golden[line] := memory[line];
  end;
end;

-- ring stop

-- req_ready is low during a correction, and while a corrected rewrite or a
-- scrub request waits for a lookup slot.
function accepting(): boolean;
begin
  return !port.valid & !correcting() & !rewrite_ready() & !scrub_waits();
end;

ruleset id: Id; line: Line do
  rule "send READ"
    requester[id].state = IDLE_ID & accepting()
  ==>
  begin
    port.valid := true;
    port.op := READ;
    port.id := id;
    port.line := line;
    port.stale := false;
    requester[id].state := QUEUED;
    requester[id].op := READ;
    requester[id].line := line;
    for other: Id do
      requester[id].ahead[other] := false;
    end;
  end;
end;

ruleset id: Id; line: Line; data: Value do
  rule "send WRITE"
    requester[id].state = IDLE_ID & accepting()
  ==>
  begin
    port.valid := true;
    port.op := WRITE;
    port.id := id;
    port.line := line;
    port.data := data;
    port.stale := false;
    requester[id].state := QUEUED;
    requester[id].op := WRITE;
    requester[id].line := line;
    for other: Id do
      requester[id].ahead[other] := false;
    end;
  end;
end;

ruleset id: Id do
  rule "send FILL"
    requester[id].state = MISS_SEEN & accepting()
  ==>
  begin
    port.valid := true;
    port.op := FILL;
    port.id := id;
    port.line := requester[id].line;
    port.data := memory[requester[id].line];
    port.stale := requester[id].stale;
    if requester[id].stale then
      answered(id);
    else
      requester[id].state := FILL_QUEUED;
    end;
  end;
end;

ruleset reset_on: boolean; initial: Value do
  startstate "after init walk"
  begin
    phase := true;
    clear_message(port);
    clear_message(stage1);
    clear_message(stage2);
    clear_message(stage3);
    slot_kept := false;
    previous_used := false;
    undefine tags;
    for w: WayIndex do
      tags[w].state := INVALID;
    end;
    pending_valid := false;
    undefine pending_id;
    undefine pending_line;
    undefine commands;
    command_count := 0;
    issued_write := false;
    undefine issued_way;
    undefine issued_by;
    undefine cells;
    for w: WayIndex do
      cells[w].faulty := false;
      write_owed[w] := false;
    end;
    undefine in_flight;
    in_flight_count := 0;
    beat_one := false;
    undefine slots;
    for i: SlotIndex do
      slots[i].busy := false;
    end;
    undefine queue;
    queue_count := 0;
    corrector_busy := false;
    undefine corrector_slot;
    clear_line_register();
    scrub_valid := false;
    scrub_busy := false;
    clear_engine();
    undefine responses;
    response_count := 0;
    undefine requester;
    for id: Id do
      requester[id].state := IDLE_ID;
      requester[id].stale := false;
    end;
    for line: Line do
      memory[line] := initial;
      golden[line] := initial;
    end;
    reset_allowed := reset_on;
  end;
end;

-- data: a valid way holds the newest data of its line once its write is out
invariant "cached data is newest"
  forall w: WayIndex do
    ((tags[w].state = CLEAN | tags[w].state = DIRTY) & !write_owed[w]) -> cells[w].data = golden[tags[w].line]
  end;

function victim_owes(line: Line): boolean;
begin
  return exists i: SlotIndex do slots[i].busy & slots[i].kind = VICTIM & !slots[i].responded & slots[i].line = line end;
end;

-- newest data not in the cache is in a writeback or in memory
invariant "newest data has one owner"
  forall line: Line do
    (!victim_owes(line) & !exists w: WayIndex do tags[w].state = DIRTY & tags[w].line = line end)
    -> memory[line] = golden[line]
  end;

-- every request is answered and the scrub request finishes
liveness "every request answered"
  !scrub_busy & engine.state = IDLE
  & forall id: Id do
      requester[id].state = IDLE_ID
    end;

cover "scrub rewrite issued" line_register.owner = ENGINE_REWRITE & line_register.stage = ISSUED;
cover "scrub line superseded by a WRITE" engine.tracking & engine.superseded & engine.writer = BY_WRITE;
cover "scrub line superseded by a FILL" engine.tracking & engine.superseded & engine.writer = BY_FILL;
cover "scrub line superseded by a slot rewrite" engine.tracking & engine.superseded & engine.writer = BY_REWRITE;
cover "write before the capture" engine.tracking & engine.state = IDLE & engine.written;
cover "write after the scrub slot is given up" engine.state = CORRECT & engine.beats = 2 & engine.superseded;
cover "slot rewrite and scrub rewrite both wait" line_register.owner = SLOT_REWRITE & engine.state = REWRITE & !engine.owned;
cover "FILL holds the line register while the scrub rewrite waits" line_register.owner = PORT & line_register.op = FILL & line_register.fill_response & engine.state = REWRITE;
cover "demand read during a scrub correction" engine.state = CORRECT & exists i: SlotIndex do slots[i].busy & slots[i].kind = DEMAND end;
cover "core reset with a stale FILL out" exists id: Id do requester[id].stale end;
