-- Bauska-LLC messages between the ring stop and one slice

const
  LINES: 3;
  WAYS: 2;
  IDS: 2;
  VALUES: 2;
  MQ_ENTRIES: 2;
  WB_SLOTS: 1;
  REQ_DEPTH: 2;
  RSP_DEPTH: 4;

type
  Line: scalarset(LINES);
  Id: scalarset(IDS);
  Value: 0..VALUES-1;
  WayIndex: 0..WAYS-1;
  WayOrNone: -1..WAYS-1;
  MqIndex: 0..MQ_ENTRIES-1;
  MqCount: 0..MQ_ENTRIES;
  ReqIndex: 0..REQ_DEPTH-1;
  ReqCount: 0..REQ_DEPTH;
  RspIndex: 0..RSP_DEPTH-1;
  RspCount: 0..RSP_DEPTH;

  WayState: enum { INVALID, CLEAN, DIRTY, PENDING };
  ReqOp: enum { READ, WRITE, FILL, TAIL };
  RspOp: enum { RDATA, MISS, WB, RETRY, WACK };
  EntryKind: enum { MISS_ENTRY, WAIT_READ, WAIT_WRITE };
  IdState: enum { IDLE, QUEUED, TAKEN, MISS_SEEN, FILL_QUEUED, FILL_TAKEN };

  Way: record
    state: WayState;
    line: Line;
    data: Value;
    id: Id;
  end;

  Entry: record
    kind: EntryKind;
    id: Id;
    line: Line;
    data: Value;
  end;

  Request: record
    op: ReqOp;
    id: Id;
    line: Line;
    data: Value;
    stale: boolean;
  end;

  Response: record
    op: RspOp;
    id: Id;
    line: Line;
    data: Value;
  end;

  Requester: record
    state: IdState;
    op: ReqOp;
    line: Line;
    expect: Value;
    stale: boolean;
    behind: boolean;
  end;

var
  -- slice
  ways: array [WayIndex] of Way;
  plru: WayIndex;
  mq: array [MqIndex] of Entry;
  mq_count: MqCount;
  wb_used: 0..WB_SLOTS;
  scrub: record
    valid: boolean;
    way: WayIndex;
    data: Value;
    overwritten: boolean;
  end;

  -- channels
  req: array [ReqIndex] of Request;
  req_count: ReqCount;
  rsp: array [RspIndex] of Response;
  rsp_count: RspCount;

  -- ring stop and memory
  requester: array [Id] of Requester;
  memory: array [Line] of Value;

  -- reference
  golden: array [Line] of Value;
  reset_allowed: boolean;
  resets: 0..1;

-- channel helpers

procedure push_response(op: RspOp; id: Id; line: Line; data: Value);
begin
  assert rsp_count < RSP_DEPTH "response queue overflow";
  rsp[rsp_count].op := op;
  rsp[rsp_count].id := id;
  rsp[rsp_count].line := line;
  if op = RDATA | op = WB then
    rsp[rsp_count].data := data;
  end;
  rsp_count := rsp_count + 1;
end;

procedure push_short(op: RspOp; id: Id; line: Line);
begin
  assert rsp_count < RSP_DEPTH "response queue overflow";
  rsp[rsp_count].op := op;
  rsp[rsp_count].id := id;
  rsp[rsp_count].line := line;
  rsp_count := rsp_count + 1;
end;

procedure pop_response();
begin
  for i: RspIndex do
    if i < rsp_count - 1 then
      rsp[i] := rsp[i + 1];
    end;
  end;
  rsp_count := rsp_count - 1;
  undefine rsp[rsp_count];
end;

procedure push_request(op: ReqOp; id: Id; line: Line; data: Value; stale: boolean);
begin
  req[req_count].op := op;
  req[req_count].id := id;
  req[req_count].line := line;
  if op = WRITE | op = FILL then
    req[req_count].data := data;
  end;
  req[req_count].stale := stale;
  req_count := req_count + 1;
end;

procedure pop_request();
begin
  for i: ReqIndex do
    if i < req_count - 1 then
      req[i] := req[i + 1];
    end;
  end;
  req_count := req_count - 1;
  undefine req[req_count];
end;

-- miss queue helpers

function mq_has_line(line: Line): boolean;
begin
  for i: MqIndex do
    if i < mq_count & mq[i].line = line then
      return true;
    end;
  end;
  return false;
end;

procedure mq_remove(index: MqIndex);
begin
  for i: MqIndex do
    if i >= index & i < mq_count - 1 then
      mq[i] := mq[i + 1];
    end;
  end;
  mq_count := mq_count - 1;
  undefine mq[mq_count];
end;

procedure mq_append(kind: EntryKind; id: Id; line: Line; data: Value);
begin
  assert mq_count < MQ_ENTRIES "miss queue overflow";
  mq[mq_count].kind := kind;
  mq[mq_count].id := id;
  mq[mq_count].line := line;
  if kind = WAIT_WRITE then
    mq[mq_count].data := data;
  end;
  mq_count := mq_count + 1;
end;

function first_of_line(index: MqIndex): boolean;
begin
  for i: MqIndex do
    if i < index & mq[i].line = mq[index].line then
      return false;
    end;
  end;
  return true;
end;

function wb_count(): 0..RSP_DEPTH;
var
  count: 0..RSP_DEPTH;
begin
  count := 0;
  for i: RspIndex do
    if i < rsp_count & rsp[i].op = WB then
      count := count + 1;
    end;
  end;
  return count;
end;

-- a write of a way's eDRAM line drops a scrub rewrite read before it
procedure write_way(w: WayIndex; data: Value);
begin
  ways[w].data := data;
  if scrub.valid & scrub.way = w then
    scrub.overwritten := true;
  end;
end;

-- a way is held while its line has a pending miss or waiting requests
function way_held(w: WayIndex): boolean;
begin
  if ways[w].state = PENDING then
    return true;
  end;
  if ways[w].state = INVALID then
    return false;
  end;
  return mq_has_line(ways[w].line);
end;

procedure touch(w: WayIndex);
begin
  plru := (w + 1) % WAYS;
end;

-- victim way, or -1 when every way is held
function victim(): WayOrNone;
begin
  for w: WayIndex do
    if ways[w].state = INVALID then
      return w;
    end;
  end;
  if !way_held(plru) then
    return plru;
  end;
  for w: WayIndex do
    if !way_held(w) then
      return w;
    end;
  end;
  return -1;
end;

function hit_way(line: Line): WayOrNone;
begin
  for w: WayIndex do
    if ways[w].state != INVALID & ways[w].line = line then
      return w;
    end;
  end;
  return -1;
end;

-- Perform a READ or WRITE that no earlier request of its line waits
-- ahead of. A replayed request owns its entry at index "entry".
procedure perform(op: ReqOp; id: Id; line: Line; data: Value; replay: boolean; entry: MqIndex);
var
  w: WayOrNone;
  refused: boolean;
begin
  w := hit_way(line);

  -- hit
  if w >= 0 then
    assert ways[w].state != PENDING "lookup met a pending way with no entry";
    if op = READ then
      push_response(RDATA, id, line, ways[w].data);
    else
      ways[w].state := DIRTY;
      write_way(w, data);
      push_short(WACK, id, line);
    end;
    touch(w);
    if replay then
      mq_remove(entry);
    end;
    return;
  end;

  -- miss, resources first
  w := victim();
  refused := w < 0 | (op = READ & !replay & mq_count = MQ_ENTRIES);
  if !refused then
    refused := ways[w].state = DIRTY & wb_used = WB_SLOTS;
  end;
  if refused then
    assert !replay "replayed request refused";
    push_short(RETRY, id, line);
    return;
  end;

  -- dirty victim leaves ahead of the miss
  if ways[w].state = DIRTY then
    push_response(WB, id, ways[w].line, ways[w].data);
    wb_used := wb_used + 1;
  end;

  ways[w].line := line;
  touch(w);
  if op = READ then
    ways[w].state := PENDING;
    undefine ways[w].data;
    ways[w].id := id;
    if replay then
      mq[entry].kind := MISS_ENTRY;
      undefine mq[entry].data;
    else
      mq_append(MISS_ENTRY, id, line, data);
    end;
    push_short(MISS, id, line);
  else
    ways[w].state := DIRTY;
    write_way(w, data);
    undefine ways[w].id;
    push_short(WACK, id, line);
    if replay then
      mq_remove(entry);
    end;
  end;
end;

-- order reference: an id still owed a response to a request it made
function unanswered(id: Id): boolean;
begin
  switch requester[id].state
  case TAKEN, FILL_QUEUED, FILL_TAKEN:
    return true;
  case MISS_SEEN:
    return !requester[id].stale;
  else
    return false;
  end;
end;

procedure answered(id: Id);
begin
  undefine requester[id];
  requester[id].state := IDLE;
  for other: Id do
    if other != id & requester[other].state != IDLE then
      requester[other].behind := false;
    end;
  end;
end;

-- ring stop: new requests

ruleset id: Id; line: Line do
  rule "send READ"
    requester[id].state = IDLE & req_count < REQ_DEPTH
  ==>
  begin
    push_request(READ, id, line, 0, false);
    requester[id].state := QUEUED;
    requester[id].op := READ;
    requester[id].line := line;
    requester[id].stale := false;
    requester[id].behind := false;
  end;
end;

ruleset id: Id; line: Line; data: Value do
  rule "send WRITE"
    requester[id].state = IDLE & req_count < REQ_DEPTH
  ==>
  begin
    push_request(WRITE, id, line, data, false);
    requester[id].state := QUEUED;
    requester[id].op := WRITE;
    requester[id].line := line;
    requester[id].stale := false;
    requester[id].behind := false;
  end;
end;

-- ring stop: FILL from memory
ruleset id: Id do
  rule "send FILL"
    requester[id].state = MISS_SEEN & req_count < REQ_DEPTH
  ==>
  var
    line: Line;
  begin
    line := requester[id].line;
    push_request(FILL, id, line, memory[line], requester[id].stale);
    if requester[id].stale then
      -- the reset lost the miss, so the id is free once its FILL is sent
      undefine requester[id];
      requester[id].state := IDLE;
    else
      requester[id].state := FILL_QUEUED;
    end;
  end;
end;

-- slice: take a request

rule "take request"
  req_count > 0 & rsp_count <= RSP_DEPTH - 2
==>
var
  head: Request;
  found: boolean;
  w: WayOrNone;
begin
  head := req[0];
  pop_request();
  if isundefined(head.data) then
    head.data := 0;
  end;

  switch head.op
  case TAIL:
    -- tail beat of a message cut by a reset

  case FILL:
    found := false;
    for i: MqIndex do
      if !found & i < mq_count then
        if mq[i].kind = MISS_ENTRY & mq[i].id = head.id & mq[i].line = head.line then
          found := true;
          assert !head.stale "stale FILL matched a new miss";
          assert requester[head.id].state = FILL_QUEUED "FILL for an id not waiting";
          requester[head.id].state := FILL_TAKEN;
          w := hit_way(head.line);
          assert w >= 0 & ways[w].state = PENDING & ways[w].id = head.id "FILL without its pending way";
          ways[w].state := CLEAN;
          write_way(w, head.data);
          undefine ways[w].id;
          touch(w);
          push_response(RDATA, head.id, head.line, head.data);
          mq_remove(i);
        end;
      end;
    end;
    if !found then
      assert head.stale "FILL matches no pending miss";
    end;

  else
    assert requester[head.id].state = QUEUED "request from an id not sending";
    for other: Id do
      if other != head.id & unanswered(other) & requester[other].line = head.line then
        requester[head.id].behind := true;
      end;
    end;
    requester[head.id].state := TAKEN;
    if head.op = READ then
      requester[head.id].expect := golden[head.line];
    end;

    if mq_has_line(head.line) then
      if mq_count = MQ_ENTRIES then
        push_short(RETRY, head.id, head.line);
      else
        if head.op = READ then
          mq_append(WAIT_READ, head.id, head.line, head.data);
        else
          mq_append(WAIT_WRITE, head.id, head.line, head.data);
          golden[head.line] := head.data;
        end;
      end;
    else
      perform(head.op, head.id, head.line, head.data, false, 0);
      if head.op = WRITE & rsp[rsp_count - 1].op = WACK then
        golden[head.line] := head.data;
      end;
    end;
  end;
end;

-- slice: replay the oldest waiting request of a line once its miss is filled
ruleset index: MqIndex do
  rule "replay"
    index < mq_count & mq[index].kind != MISS_ENTRY & first_of_line(index) & rsp_count <= RSP_DEPTH - 2
  ==>
  var
    entry: Entry;
  begin
    entry := mq[index];
    if entry.kind = WAIT_READ then
      perform(READ, entry.id, entry.line, 0, true, index);
    else
      perform(WRITE, entry.id, entry.line, entry.data, true, index);
    end;
  end;
end;

-- scrub reads a line, and rewrites it corrected some time later
ruleset w: WayIndex do
  rule "scrub read"
    !scrub.valid & (ways[w].state = CLEAN | ways[w].state = DIRTY)
  ==>
  begin
    scrub.valid := true;
    scrub.way := w;
    scrub.data := ways[w].data;
    scrub.overwritten := false;
  end;
end;

rule "scrub rewrite"
  scrub.valid
==>
begin
  if !scrub.overwritten then
    ways[scrub.way].data := scrub.data;
  end;
  undefine scrub;
  scrub.valid := false;
end;

-- ring stop: take a response

rule "receive response"
  rsp_count > 0
==>
var
  head: Response;
begin
  head := rsp[0];
  pop_response();

  switch head.op
  case RDATA:
    assert (requester[head.id].state = TAKEN & requester[head.id].op = READ) | requester[head.id].state = FILL_TAKEN "unexpected RDATA";
    assert requester[head.id].line = head.line "RDATA for the wrong line";
    assert head.data = requester[head.id].expect "READ returned stale data";
    assert !requester[head.id].behind "response overtook an earlier one of its line";
    answered(head.id);

  case MISS:
    assert requester[head.id].state = TAKEN & requester[head.id].op = READ "unexpected MISS";
    assert requester[head.id].line = head.line "MISS for the wrong line";
    for i: RspIndex do
      if i < rsp_count then
        assert !(rsp[i].op = WB & rsp[i].line = head.line) "MISS overtook the WB of its line";
      end;
    end;
    requester[head.id].state := MISS_SEEN;

  case WB:
    assert requester[head.id].state = TAKEN "WB for an id with no request";
    memory[head.line] := head.data;
    wb_used := wb_used - 1;

  case RETRY:
    assert requester[head.id].state = TAKEN "unexpected RETRY";
    answered(head.id);

  case WACK:
    assert requester[head.id].state = TAKEN & requester[head.id].op = WRITE "unexpected WACK";
    assert !requester[head.id].behind "response overtook an earlier one of its line";
    answered(head.id);
  end;
end;

-- core reset alone of the slice

rule "core reset"
  reset_allowed & resets = 0
==>
begin
  resets := 1;

  -- a WRITE or FILL cut after its first beat leaves its tail
  if req_count > 0 & (req[0].op = WRITE | req[0].op = FILL) then
    if req[0].op = WRITE then
      undefine requester[req[0].id];
      requester[req[0].id].state := IDLE;
    end;
    req[0].op := TAIL;
    undefine req[0].id;
    undefine req[0].line;
    undefine req[0].data;
  end;

  for i: ReqIndex do
    if i < req_count & req[i].op = FILL then
      req[i].stale := true;
    end;
  end;

  -- requests taken and not answered are lost
  for id: Id do
    switch requester[id].state
    case TAKEN, FILL_TAKEN:
      undefine requester[id];
      requester[id].state := IDLE;
    case MISS_SEEN:
      requester[id].stale := true;
    case FILL_QUEUED:
      undefine requester[id];
      requester[id].state := IDLE;
    else
    end;
  end;

  for id: Id do
    if requester[id].state != IDLE then
      requester[id].behind := false;
    end;
  end;

  -- slice state and unsent responses are lost, dirty data with them
  for w: WayIndex do
    undefine ways[w];
    ways[w].state := INVALID;
  end;
  plru := 0;
  undefine mq;
  mq_count := 0;
  wb_used := 0;
  undefine scrub;
  scrub.valid := false;
  undefine rsp;
  rsp_count := 0;
  for line: Line do
    golden[line] := memory[line];
  end;
end;

-- start

ruleset allowed: boolean do
  startstate "idle"
  begin
    undefine ways;
    for w: WayIndex do
      ways[w].state := INVALID;
    end;
    plru := 0;
    undefine mq;
    mq_count := 0;
    wb_used := 0;
    undefine scrub;
    scrub.valid := false;
    undefine req;
    req_count := 0;
    undefine rsp;
    rsp_count := 0;
    undefine requester;
    for id: Id do
      requester[id].state := IDLE;
    end;
    for line: Line do
      memory[line] := 0;
      golden[line] := 0;
    end;
    reset_allowed := allowed;
    resets := 0;
  end;
end;

-- ownership

invariant "one copy of a line"
  forall a: WayIndex do
    forall b: WayIndex do
      (a != b & ways[a].state != INVALID & ways[b].state != INVALID) -> ways[a].line != ways[b].line
    end
  end;

invariant "writeback slots counted"
  wb_used = wb_count();

-- The newest copy of every line is in exactly one place. A WRITE still
-- waiting in the miss queue is already counted in the reference.
invariant "newest data kept"
  forall line: Line do
    (!exists i: MqIndex do i < mq_count & mq[i].kind = WAIT_WRITE & mq[i].line = line end)
    ->
    (exists w: WayIndex do ways[w].state != INVALID & ways[w].state != PENDING & ways[w].line = line end
     ? forall w: WayIndex do (ways[w].state != INVALID & ways[w].state != PENDING & ways[w].line = line) -> ways[w].data = golden[line] end
     : (exists i: RspIndex do i < rsp_count & rsp[i].op = WB & rsp[i].line = line end
        ? forall i: RspIndex do (i < rsp_count & rsp[i].op = WB & rsp[i].line = line) -> rsp[i].data = golden[line] end
        : memory[line] = golden[line]))
  end;

invariant "clean copy matches memory"
  forall w: WayIndex do
    ways[w].state = CLEAN -> ways[w].data = memory[ways[w].line]
  end;

-- progress

liveness "every request answered"
  forall id: Id do
    requester[id].state = IDLE
  end;

-- the special cases are reached
cover "tail of a cut message" exists i: ReqIndex do i < req_count & req[i].op = TAIL end;
cover "stale FILL" exists i: ReqIndex do i < req_count & req[i].op = FILL & req[i].stale end;
cover "replay waiting" exists i: MqIndex do i < mq_count & mq[i].kind != MISS_ENTRY end;
cover "writeback waiting" wb_used = WB_SLOTS;
cover "scrub rewrite dropped" scrub.valid & scrub.overwritten;
