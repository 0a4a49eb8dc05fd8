-- Lavender-RWV rewrite scheduling, message level

-- Reports, grants, allocations, queue entries and requests move as whole
-- messages, and time moves in set times. Tracks 0 and 1 belong to partition
-- 0 and track 2 to partition 1. Sizes are scaled from the design: set
-- numbers modulo 4 (256), 2 occupancy rows, a 2-set search window and a row
-- age limit of 2 set times (16 each), FLIGHT 1 (4), queue depth 2 (520).

const
  PARTITIONS: 2;
  TRACKS: 3;
  SETS: 4;
  ROWS: 2;
  WINDOW: 2;
  ROW_AGE_LIMIT: 2;
  FLIGHT: 1;
  BUFFER_DEPTH: 2;
  QUEUE_DEPTH: 2;
  MAX_INFLIGHT: 10;

type
  PartitionId: 0..PARTITIONS-1;
  TrackId: 0..TRACKS-1;
  SetNumber: 0..SETS-1;
  RowId: 0..ROWS-1;
  RowAge: 0..ROW_AGE_LIMIT;
  Mismatch: 0..3;
  Flags: 0..3;
  SetsLeft: 0..WINDOW;
  Kind: enum { COUNT_ONLY, FAILED };

  Report: record
    kind: Kind;
    set: SetNumber;
    track: TrackId;
    mismatch: Mismatch;
    flags: Flags;
    late: boolean;
  end;

  Request: record
    target_set: SetNumber;
    target_track: TrackId;
    failed_set: SetNumber;
    failed_track: TrackId;
    mismatch: Mismatch;
    flags: Flags;
    sets_left: SetsLeft;
    expired: boolean;
  end;

  BufferIndex: 0..BUFFER_DEPTH-1;
  BufferCount: 0..BUFFER_DEPTH;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;

  Row: record
    tag: SetNumber;
    age: RowAge;
    marks: array[TrackId] of boolean;
  end;

var
  now: SetNumber;
  track_enable: array[TrackId] of boolean;

  -- partitions
  closed: array[TrackId] of boolean;
  pending_valid: array[TrackId] of boolean;
  pending: array[TrackId] of Report;

  -- top
  buffer_count: array[PartitionId] of BufferCount;
  buffer: array[PartitionId] of array[BufferIndex] of Report;
  table: array[RowId] of Row;
  queue_count: QueueCount;
  queue: array[QueueIndex] of Request;
  request_valid: boolean;
  request: Request;

  -- formatter track map, indexed by target set
  booked: array[SetNumber] of array[TrackId] of boolean;

  -- failed reports and requests not yet delivered or counted as a drop
  inflight: 0..MAX_INFLIGHT;

-- functions

function partition_of(t: TrackId): PartitionId;
begin
  return t / 2;
end;

-- Mismatch count and flags are a fixed function of the failed pair, so that
-- the data check costs no state.
function pair_mismatch(s: SetNumber; t: TrackId): Mismatch;
begin
  return (s + 2 * t) % 4;
end;

function pair_flags(s: SetNumber; t: TrackId): Flags;
begin
  return 1 + (s + t) % 3;
end;

-- A row is taken over for set x once it has aged out, or when it holds the
-- set ROWS before x and that set is not after the failed set s. A row that
-- holds another set and has not aged out counts as full.
function row_empty(r: RowId; x: SetNumber; s: SetNumber): boolean;
begin
  return table[r].age = ROW_AGE_LIMIT
         | (table[r].tag = (x + SETS - ROWS) % SETS & (x + SETS - s) % SETS <= ROWS);
end;

function row_holds(r: RowId; x: SetNumber): boolean;
begin
  return table[r].tag = x & table[r].age < ROW_AGE_LIMIT;
end;

function failed_waiting(p: PartitionId): boolean;
begin
  for t: TrackId do
    if partition_of(t) = p & pending_valid[t] & pending[t].kind = FAILED then
      return true;
    end;
  end;
  return false;
end;

function failed_at_head(p: PartitionId): boolean;
begin
  return buffer_count[p] > 0 & buffer[p][0].kind = FAILED;
end;

function reports_waiting(): boolean;
begin
  for t: TrackId do
    if pending_valid[t] then return true; end;
  end;
  for p: PartitionId do
    if buffer_count[p] > 0 then return true; end;
  end;
  return false;
end;

function failed_in_flight(): 0..MAX_INFLIGHT;
var n: 0..MAX_INFLIGHT;
begin
  n := 0;
  for t: TrackId do
    if pending_valid[t] & pending[t].kind = FAILED then n := n + 1; end;
  end;
  for p: PartitionId do
    for i: BufferIndex do
      if i < buffer_count[p] & buffer[p][i].kind = FAILED then n := n + 1; end;
    end;
  end;
  n := n + queue_count;
  if request_valid then n := n + 1; end;
  return n;
end;

function live(q: Request): boolean;
begin
  return !q.expired;
end;

-- An expired request is only counted and dropped, so its fields are
-- cleared to keep the state space small.
procedure expire(var q: Request);
begin
  undefine q;
  q.expired := true;
end;

-- queue

procedure push_request(q: Request);
begin
  queue[queue_count] := q;
  queue_count := queue_count + 1;
end;

procedure pop_request();
begin
  for i: QueueIndex do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

-- allocation

-- One failed report is searched, marked and queued in one step here. The
-- allocation model splits this into its pipeline cycles.
procedure allocate(r: Report);
var
  x0: SetNumber;
  x: SetNumber;
  u: TrackId;
  row: RowId;
  found: boolean;
  chosen_set: SetNumber;
  chosen_track: TrackId;
  q: Request;
begin
  if queue_count = QUEUE_DEPTH then
    -- DROP_QUEUE_FULL
    inflight := inflight - 1;
    return;
  end;

  found := false;
  if r.late then
    x0 := (r.set + FLIGHT + 1) % SETS;
  else
    x0 := (r.set + FLIGHT) % SETS;
  end;
  -- The search ends at s + F + WINDOW - 1 for every report, so that every
  -- deadline falls before the row it books can age out.
  for i: 0..WINDOW-1 do
    x := (x0 + i) % SETS;
    row := x % ROWS;
    for j: 1..TRACKS-1 do
      u := (r.track + j) % TRACKS;
      if !found & !(r.late & i = WINDOW - 1) & track_enable[u]
         & (row_empty(row, x, r.set) | (row_holds(row, x) & !table[row].marks[u])) then
        found := true;
        chosen_set := x;
        chosen_track := u;
      end;
    end;
  end;

  if !found then
    -- DROP_NO_SLOT
    inflight := inflight - 1;
    return;
  end;

  -- mark
  row := chosen_set % ROWS;
  if !row_holds(row, chosen_set) then
    table[row].tag := chosen_set;
    table[row].age := 0;
    for v: TrackId do
      table[row].marks[v] := false;
    end;
  end;
  table[row].marks[chosen_track] := true;

  q.target_set := chosen_set;
  q.target_track := chosen_track;
  q.failed_set := r.set;
  q.failed_track := r.track;
  q.mismatch := r.mismatch;
  q.flags := r.flags;
  q.sets_left := (chosen_set + SETS - r.set - FLIGHT) % SETS;
  q.expired := false;
  push_request(q);
end;

function mask_bit(mask: 0..7; t: TrackId): boolean;
var weight: 1..4;
begin
  weight := 1;
  for k: TrackId do
    if k < t then weight := weight * 2; end;
  end;
  return (mask / weight) % 2 = 1;
end;

-- TRACK_ENABLE is set at reset and then held. Every mask is tried.
ruleset mask: 0..7 do
  startstate "reset"
  begin
    now := 0;
    for t: TrackId do
      track_enable[t] := mask_bit(mask, t);
      closed[t] := false;
      pending_valid[t] := false;
      undefine pending[t];
    end;
    for p: PartitionId do
      buffer_count[p] := 0;
      undefine buffer[p];
    end;
    for r: RowId do
      table[r].tag := 0;
      table[r].age := ROW_AGE_LIMIT;
      for t: TrackId do
        table[r].marks[t] := false;
      end;
    end;
    queue_count := 0;
    undefine queue;
    request_valid := false;
    undefine request;
    for x: SetNumber do
      for t: TrackId do
        booked[x][t] := false;
      end;
    end;
    inflight := 0;
  end;
end;

-- verdicts

ruleset t: TrackId; kind: Kind do
  rule "verdict"
    !closed[t]
  ==>
  var r: Report;
  begin
    if pending_valid[t] & pending[t].kind = FAILED then
      error "failed verdict replaced before it was sent";
    end;
    r.kind := kind;
    r.set := now;
    r.track := t;
    if kind = FAILED then
      r.mismatch := pair_mismatch(now, t);
      r.flags := pair_flags(now, t);
      inflight := inflight + 1;
    else
      r.mismatch := 1 + (now + t) % 3;
      r.flags := 0;
    end;
    pending[t] := r;
    pending_valid[t] := true;
    closed[t] := true;
  end;

  rule "pass without mismatch"
    !closed[t] & kind = COUNT_ONLY
  ==>
  begin
    closed[t] := true;
  end;
end;

-- partition report port

-- Failed verdicts go first. Among tracks of one kind any order is allowed,
-- which covers the round robin. The report register is a one-entry stage in
-- front of the buffer and adds no ordering of its own, so it is folded into
-- this step.
ruleset t: TrackId do
  rule "send report"
    pending_valid[t] & buffer_count[partition_of(t)] < BUFFER_DEPTH
    & (pending[t].kind = FAILED | !failed_waiting(partition_of(t)))
  ==>
  var p: PartitionId;
  begin
    p := partition_of(t);
    buffer[p][buffer_count[p]] := pending[t];
    buffer_count[p] := buffer_count[p] + 1;
    pending_valid[t] := false;
    undefine pending[t];
  end;
end;

-- report arbiter

-- Only the head of a partition's buffer takes part, so that the reports of
-- one partition are granted in order. Failed heads go before count-only
-- heads, and the round robin among partitions is left free.
-- Whether the report has passed the latency limit (rpt_age + 1 > 12) is
-- chosen at the grant, because the tracks of a group may run at any phase.
ruleset p: PartitionId; i: BufferIndex; late: boolean do
  rule "grant"
    i < buffer_count[p] & i = 0 & (late -> buffer[p][i].kind = FAILED)
    & (buffer[p][i].kind = FAILED
       | !exists o: PartitionId do failed_at_head(o) endexists)
  ==>
  var r: Report;
  begin
    assert i = 0 "report granted ahead of an earlier report of its partition";
    r := buffer[p][i];
    for k: BufferIndex do
      if k + 1 < buffer_count[p] then
        buffer[p][k] := buffer[p][k + 1];
      end;
    end;
    undefine buffer[p][buffer_count[p] - 1];
    buffer_count[p] := buffer_count[p] - 1;
    if r.kind = FAILED then
      r.late := late;
      allocate(r);
    end;
  end;
end;

-- rewrite queue and request register

rule "move head to request register"
  queue_count > 0 & !request_valid & !queue[0].expired
==>
begin
  request := queue[0];
  request_valid := true;
  pop_request();
end;

rule "drop expired head"
  queue_count > 0 & queue[0].expired
==>
begin
  -- DROP_EXPIRED
  inflight := inflight - 1;
  pop_request();
end;

-- A request in the request register keeps req_valid up even after its
-- deadline, as the valid/ready rule demands. The formatter then discards it.
rule "formatter takes request"
  request_valid
==>
begin
  if live(request) then
    assert request.mismatch = pair_mismatch(request.failed_set, request.failed_track)
      & request.flags = pair_flags(request.failed_set, request.failed_track)
      "request data differ from the failed pair";
    booked[request.target_set][request.target_track] := true;
  end;
  inflight := inflight - 1;
  request_valid := false;
  undefine request;
end;

-- deadlines

-- A request whose commit falls in the present set time can pass its
-- deadline at any point in it, depending on the phase of its track.
ruleset i: QueueIndex do
  rule "queued request expires"
    i < queue_count & !queue[i].expired & queue[i].sets_left = 0
  ==>
  begin
    expire(queue[i]);
  end;
end;

rule "request register expires"
  request_valid & !request.expired & request.sets_left = 0
==>
begin
  expire(request);
end;

-- set time

-- A set time (2,342 cycles) is far longer than the report path, so every
-- report is granted before the next set starts.
rule "next set"
  !reports_waiting()
==>
begin
  -- formatter commits set now + FLIGHT
  for t: TrackId do
    booked[(now + FLIGHT) % SETS][t] := false;
  end;

  for i: QueueIndex do
    if i < queue_count then
      if queue[i].expired then
      elsif queue[i].sets_left = 0 then
        expire(queue[i]);
      else
        queue[i].sets_left := queue[i].sets_left - 1;
      end;
    end;
  end;
  if request_valid then
    if request.expired then
    elsif request.sets_left = 0 then
      expire(request);
    else
      request.sets_left := request.sets_left - 1;
    end;
  end;

  -- An aged row is empty whatever its tag and marks hold, so both are
  -- cleared here to keep one state per empty row.
  for r: RowId do
    if table[r].age < ROW_AGE_LIMIT then
      table[r].age := table[r].age + 1;
    end;
    if table[r].age = ROW_AGE_LIMIT then
      table[r].tag := 0;
      for t: TrackId do
        table[r].marks[t] := false;
      end;
    end;
  end;

  for t: TrackId do
    closed[t] := false;
  end;
  now := (now + 1) % SETS;
end;

-- ownership

invariant "no live slot held twice"
  forall i: QueueIndex do
    forall j: QueueIndex do
      (i < queue_count & j < queue_count & i != j & live(queue[i]) & live(queue[j]))
      -> (queue[i].target_set != queue[j].target_set
          | queue[i].target_track != queue[j].target_track)
    endforall
  endforall;

invariant "request register slot not queued again"
  forall i: QueueIndex do
    (request_valid & i < queue_count & live(request) & live(queue[i]))
    -> (request.target_set != queue[i].target_set
        | request.target_track != queue[i].target_track)
  endforall;

invariant "no live request on a delivered slot"
  (forall i: QueueIndex do
    (i < queue_count & live(queue[i]))
    -> !booked[queue[i].target_set][queue[i].target_track]
  endforall)
  & ((request_valid & live(request))
     -> !booked[request.target_set][request.target_track]);

invariant "target is another enabled track"
  (forall i: QueueIndex do
    (i < queue_count & live(queue[i]))
    -> (queue[i].target_track != queue[i].failed_track
        & track_enable[queue[i].target_track])
  endforall)
  & ((request_valid & live(request))
     -> (request.target_track != request.failed_track
         & track_enable[request.target_track]));

-- data

invariant "queued data unchanged"
  forall i: QueueIndex do
    (i < queue_count & live(queue[i]))
    -> (queue[i].mismatch = pair_mismatch(queue[i].failed_set, queue[i].failed_track)
        & queue[i].flags = pair_flags(queue[i].failed_set, queue[i].failed_track))
  endforall;

-- drops

invariant "every failed report delivered or counted"
  inflight = failed_in_flight();

-- progress

liveness "every report granted"
  !reports_waiting();

liveness "queue drains"
  queue_count = 0 & !request_valid;
