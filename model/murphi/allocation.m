-- Lavender-RWV allocation pipeline, cycle by cycle

-- Every rule firing is one clk_core cycle. The partitions' report registers,
-- the two-entry input buffers with a registered rpt_ready, the grant
-- register, the one-cycle search and mark of the occupancy table, the queue
-- (flop entries in front of a single-port SRAM part) and the request register
-- all step together. Ghost rows record every booking until its deadline, so
-- that the table's tags and ages are checked against what is really live.
-- Sizes are scaled from the design: set numbers modulo 6 (256), 3 rows (16),
-- a set time of 3 cycles (2,342), one flop entry and one SRAM entry (8 and
-- 512), and five failed pairs in all.

const
  PARTITIONS: 2;
  TRACKS: 3;
  SETS: 6;
  ROWS: 3;
  LAST_OFFSET: ROWS - 2;
  ROW_AGE_LIMIT: ROWS + 1;
  FLIGHT: 1;
  SET_TIME: 3;
  FAILURE_BUDGET: 5;
  BUFFER_DEPTH: 2;
  FLOP_ENTRIES: 1;
  SRAM_ENTRIES: 1;
  QUEUE_DEPTH: FLOP_ENTRIES + SRAM_ENTRIES;

  -- Report ages are counted from the cycle in which rpt_valid first rises
  -- (age 4 at full size). Uncontended, a report is allocated at age 2 here
  -- (7), and REPORT_LIMIT 4 leaves one cycle of slack (four).
  REPORT_LIMIT: 4;
  AGE_MAX: REPORT_LIMIT;
  LEFT_MAX: REPORT_LIMIT + LAST_OFFSET * SET_TIME;

type
  PartitionId: 0..PARTITIONS-1;
  TrackId: 0..TRACKS-1;
  SetNumber: 0..SETS-1;
  RowId: 0..ROWS-1;
  RowAge: 0..ROW_AGE_LIMIT;
  ReportAge: 0..AGE_MAX;
  Phase: 0..SET_TIME-1;
  CyclesLeft: -1..LEFT_MAX;
  Rank: 0..QUEUE_DEPTH;

  Report: record
    track: TrackId;
    set: SetNumber;
    age: ReportAge;
  end;

  Request: record
    target_set: SetNumber;
    target_track: TrackId;
    failed_track: TrackId;
    left: CyclesLeft;
    rank: Rank;
  end;

  Row: record
    tag: SetNumber;
    age: RowAge;
    marks: array[TrackId] of boolean;
  end;

  Booking: record
    live: boolean;
    tag: SetNumber;
    left: CyclesLeft;
    marks: array[TrackId] of boolean;
  end;

  BufferIndex: 0..BUFFER_DEPTH-1;
  BufferCount: 0..BUFFER_DEPTH;
  FlopIndex: 0..FLOP_ENTRIES-1;
  FlopCount: 0..FLOP_ENTRIES;
  SramIndex: 0..SRAM_ENTRIES-1;
  SramCount: 0..SRAM_ENTRIES;

var
  -- timing
  phase: Phase;
  divider_offset: Phase;
  closed: array[TrackId] of boolean;
  track_enable: array[TrackId] of boolean;
  failures_left: 0..FAILURE_BUDGET;

  -- partition report registers
  report_valid: array[PartitionId] of boolean;
  report: array[PartitionId] of Report;

  -- report arbiter
  report_ready: array[PartitionId] of boolean;
  buffer_count: array[PartitionId] of BufferCount;
  buffer: array[PartitionId] of array[BufferIndex] of Report;
  last_grant: PartitionId;
  grant_valid: boolean;
  grant: Report;

  -- allocator
  table: array[RowId] of Row;

  -- rewrite queue
  flop_count: FlopCount;
  flops: array[FlopIndex] of Request;
  sram_count: SramCount;
  sram: array[SramIndex] of Request;
  read_valid: boolean;
  read_entry: Request;

  -- request register
  request_valid: boolean;
  request: Request;

  -- bookings until their deadline, one ghost row per table row
  booking: array[RowId] of Booking;

-- functions

function partition_of(t: TrackId): PartitionId;
begin
  return t / 2;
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

function queue_count(): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := flop_count + sram_count;
  if read_valid then n := n + 1; end;
  return n;
end;

function older(a: ReportAge): ReportAge;
begin
  if a < AGE_MAX then return a + 1; end;
  return a;
end;

function count_down(c: CyclesLeft): CyclesLeft;
begin
  if c > -1 then return c - 1; end;
  return c;
end;

procedure leave_queue(rank: Rank);
begin
  assert rank = 0 "request left the queue out of allocation order";
  for i: FlopIndex do
    if i < flop_count & flops[i].rank > 0 then
      flops[i].rank := flops[i].rank - 1;
    end;
  end;
  for i: SramIndex do
    if i < sram_count then sram[i].rank := sram[i].rank - 1; end;
  end;
  if read_valid then read_entry.rank := read_entry.rank - 1; end;
end;

procedure pop_flop();
begin
  for i: FlopIndex do
    if i + 1 < flop_count then flops[i] := flops[i + 1]; end;
  end;
  undefine flops[flop_count - 1];
  flop_count := flop_count - 1;
end;

procedure pop_sram();
begin
  for i: SramIndex do
    if i + 1 < sram_count then sram[i] := sram[i + 1]; end;
  end;
  undefine sram[sram_count - 1];
  sram_count := sram_count - 1;
end;

-- ghost bookings

procedure book(r: RowId; x: SetNumber; u: TrackId; left: CyclesLeft);
begin
  if booking[r].live then
    assert booking[r].tag = x "row retagged while its marks are live";
    assert !booking[r].marks[u] "slot given to two requests";
  else
    booking[r].live := true;
    booking[r].tag := x;
    booking[r].left := left;
    for v: TrackId do
      booking[r].marks[v] := false;
    end;
  end;
  booking[r].marks[u] := true;
  if left > booking[r].left then
    booking[r].left := left;
  end;
end;

procedure age_bookings();
begin
  for r: RowId do
    if booking[r].live then
      booking[r].left := count_down(booking[r].left);
      if booking[r].left < 0 then
        undefine booking[r];
        booking[r].live := false;
      end;
    end;
  end;
end;

-- Set numbers are kept relative to the present set, so that the model has
-- no set counter of its own. At each set boundary every set number goes down
-- by one and the table turns by one row, which is the same state as counting
-- the present set on by one.
function earlier(x: SetNumber): SetNumber;
begin
  return (x + SETS - 1) % SETS;
end;

procedure next_set();
var
  old_table: array[RowId] of Row;
  old_booking: array[RowId] of Booking;
begin
  old_table := table;
  old_booking := booking;
  for i: RowId do
    table[i] := old_table[(i + 1) % ROWS];
    if table[i].age < ROW_AGE_LIMIT then
      table[i].tag := earlier(table[i].tag);
    end;
    booking[i] := old_booking[(i + 1) % ROWS];
    if booking[i].live then
      booking[i].tag := earlier(booking[i].tag);
    end;
  end;
  for p: PartitionId do
    if report_valid[p] then report[p].set := earlier(report[p].set); end;
    for i: BufferIndex do
      if i < buffer_count[p] then
        buffer[p][i].set := earlier(buffer[p][i].set);
      end;
    end;
  end;
  if grant_valid then grant.set := earlier(grant.set); end;
  for i: FlopIndex do
    if i < flop_count then flops[i].target_set := earlier(flops[i].target_set); end;
  end;
  for i: SramIndex do
    if i < sram_count then sram[i].target_set := earlier(sram[i].target_set); end;
  end;
  if read_valid then read_entry.target_set := earlier(read_entry.target_set); end;
  if request_valid then request.target_set := earlier(request.target_set); end;
  for t: TrackId do
    closed[t] := false;
  end;
end;

-- one cycle

procedure clock(ready_in: boolean; source: array[PartitionId] of 0..TRACKS);
var
  request_free: boolean;
  port_busy: boolean;
  x0: SetNumber;
  x: SetNumber;
  u: TrackId;
  r: RowId;
  found: boolean;
  k: 0..LAST_OFFSET;
  chosen_track: TrackId;
  q: Request;
  picked: boolean;
  pick: PartitionId;
  taken: array[PartitionId] of boolean;
  next_ready: array[PartitionId] of boolean;
  next_grant_valid: boolean;
  next_grant: Report;
begin
  -- request register
  request_free := !request_valid | ready_in;
  if request_valid & ready_in then
    request_valid := false;
    undefine request;
  end;

  -- queue head, dropped when past its deadline
  if flop_count > 0 then
    if flops[0].left < 0 then
      -- DROP_EXPIRED
      leave_queue(flops[0].rank);
      pop_flop();
    elsif request_free then
      leave_queue(flops[0].rank);
      request := flops[0];
      request_valid := true;
      request_free := false;
      pop_flop();
    end;
  end;

  -- allocation from the grant register
  port_busy := false;
  if grant_valid then
    if grant.age + 1 <= REPORT_LIMIT then
      x0 := (grant.set + FLIGHT) % SETS;
    else
      x0 := (grant.set + FLIGHT + 1) % SETS;
    end;

    -- The search ends at s + F + ROWS - 2 for every report, so that every
    -- deadline falls before the row it books can age out.
    found := false;
    for i: 0..LAST_OFFSET do
      for j: 1..TRACKS-1 do
        if !found & !(grant.age + 1 > REPORT_LIMIT & i = LAST_OFFSET) then
          x := (x0 + i) % SETS;
          r := x % ROWS;
          u := (grant.track + j) % TRACKS;
          if track_enable[u]
             & (row_empty(r, x, grant.set) | (row_holds(r, x) & !table[r].marks[u])) then
            found := true;
            k := i;
            chosen_track := u;
          end;
        end;
      end;
    end;

    -- A request goes behind the SRAM part whenever that holds or reads an
    -- entry, so a full SRAM part refuses it even while a flop entry waits
    -- for its refill.
    if sram_count = SRAM_ENTRIES then
      -- DROP_QUEUE_FULL, nothing marked
    elsif !found then
      -- DROP_NO_SLOT
    else
      x := (x0 + k) % SETS;
      r := x % ROWS;
      u := chosen_track;

      -- mark in the allocation cycle
      if !row_holds(r, x) then
        table[r].tag := x;
        table[r].age := 0;
        for v: TrackId do
          table[r].marks[v] := false;
        end;
      end;
      table[r].marks[u] := true;

      -- deadline: (REPORT_LIMIT - age - 1) + (x - s - F) set times
      q.target_set := x;
      q.target_track := u;
      q.failed_track := grant.track;
      q.left := REPORT_LIMIT - grant.age - 1
                + ((x + SETS - grant.set - FLIGHT) % SETS) * SET_TIME;
      q.rank := queue_count();
      book(r, x, u, q.left);

      -- an empty queue bypasses to the request register
      if queue_count() = 0 & request_free then
        assert q.left >= 0 "request register loaded after its deadline";
        leave_queue(q.rank);
        request := q;
        request_valid := true;
      elsif sram_count = 0 & !read_valid & flop_count < FLOP_ENTRIES then
        flops[flop_count] := q;
        flop_count := flop_count + 1;
      else
        sram[sram_count] := q;
        sram_count := sram_count + 1;
        port_busy := true;
      end;
    end;
  end;

  -- SRAM refill, one cycle in flight, writes take the port first
  if read_valid then
    flops[flop_count] := read_entry;
    flop_count := flop_count + 1;
    read_valid := false;
    undefine read_entry;
  end;
  if !port_busy & sram_count > 0 & flop_count < FLOP_ENTRIES then
    read_entry := sram[0];
    read_valid := true;
    pop_sram();
  end;

  -- arbiter: round robin over the partitions' buffer heads
  next_grant_valid := false;
  picked := false;
  for n: 1..PARTITIONS do
    pick := (last_grant + n) % PARTITIONS;
    if !picked & buffer_count[pick] > 0 then
      picked := true;
      next_grant := buffer[pick][0];
      next_grant_valid := true;
      last_grant := pick;
      for i: BufferIndex do
        if i + 1 < buffer_count[pick] then
          buffer[pick][i] := buffer[pick][i + 1];
        end;
      end;
      undefine buffer[pick][buffer_count[pick] - 1];
      buffer_count[pick] := buffer_count[pick] - 1;
    end;
  end;
  if next_grant_valid then
    next_grant.age := older(next_grant.age);
    grant := next_grant;
  else
    undefine grant;
  end;
  grant_valid := next_grant_valid;

  -- input buffers and registered rpt_ready
  for p: PartitionId do
    taken[p] := report_valid[p] & report_ready[p];
    if taken[p] then
      assert buffer_count[p] < BUFFER_DEPTH "report sent to a full buffer";
      buffer[p][buffer_count[p]] := report[p];
      buffer_count[p] := buffer_count[p] + 1;
    end;
    for i: BufferIndex do
      if i < buffer_count[p] then
        buffer[p][i].age := older(buffer[p][i].age);
      end;
    end;
    next_ready[p] := buffer_count[p] < BUFFER_DEPTH;
  end;

  -- partition report registers
  for p: PartitionId do
    if taken[p] then
      report_valid[p] := false;
      undefine report[p];
    elsif report_valid[p] then
      report[p].age := older(report[p].age);
    end;
    if !report_valid[p] & source[p] < TRACKS then
      report[p].track := source[p];
      report[p].set := 0;
      report[p].age := 0;
      report_valid[p] := true;
      closed[source[p]] := true;
      failures_left := failures_left - 1;
    end;
    report_ready[p] := next_ready[p];
  end;

  -- deadlines
  for i: FlopIndex do
    if i < flop_count then flops[i].left := count_down(flops[i].left); end;
  end;
  for i: SramIndex do
    if i < sram_count then sram[i].left := count_down(sram[i].left); end;
  end;
  if read_valid then read_entry.left := count_down(read_entry.left); end;
  if request_valid then request.left := count_down(request.left); end;
  age_bookings();

  -- set time and row ageing
  phase := (phase + 1) % SET_TIME;
  if phase = 0 then
    next_set();
  end;
  if phase = divider_offset then
    for i: RowId do
      if table[i].age < ROW_AGE_LIMIT then
        table[i].age := table[i].age + 1;
      end;
      -- an aged row is empty whatever it holds, so keep one state for it
      if table[i].age = ROW_AGE_LIMIT then
        table[i].tag := 0;
        for v: TrackId do
          table[i].marks[v] := false;
        end;
      end;
    end;
  end;
end;

-- Reset, with every phase of the ageing divider against the set time. Two
-- TRACK_ENABLE masks are tried: all tracks, and track 0 alone, which leaves
-- one free slot per set for tracks 1 and 2 of different partitions.
ruleset offset: Phase; all_tracks: boolean do
  startstate "reset"
  begin
    for t: TrackId do
      track_enable[t] := all_tracks | t = 0;
    end;
    phase := 0;
    divider_offset := offset;
    failures_left := FAILURE_BUDGET;
    for t: TrackId do
      closed[t] := false;
    end;
    for p: PartitionId do
      report_valid[p] := false;
      undefine report[p];
      report_ready[p] := true;
      buffer_count[p] := 0;
      undefine buffer[p];
    end;
    last_grant := PARTITIONS - 1;
    grant_valid := false;
    undefine grant;
    for r: RowId do
      table[r].tag := 0;
      table[r].age := ROW_AGE_LIMIT;
      for t: TrackId do
        table[r].marks[t] := false;
      end;
      undefine booking[r];
      booking[r].live := false;
    end;
    flop_count := 0;
    undefine flops;
    sram_count := 0;
    undefine sram;
    read_valid := false;
    undefine read_entry;
    request_valid := false;
    undefine request;
  end;
end;

-- Each partition may load one failed report per cycle into a free report
-- register, for a track that has not yet failed in the present set. The
-- value TRACKS stands for no report.
ruleset ready_in: boolean; source0: 0..TRACKS; source1: 0..TRACKS do
  rule "cycle"
    (source0 = TRACKS | (partition_of(source0) = 0 & !closed[source0]))
    & (source1 = TRACKS | (partition_of(source1) = 1 & !closed[source1]))
    & (source0 = TRACKS | source1 = TRACKS | failures_left >= 2)
    & (source0 = TRACKS & source1 = TRACKS | failures_left >= 1)
  ==>
  var source: array[PartitionId] of 0..TRACKS;
  begin
    source[0] := source0;
    source[1] := source1;
    clock(ready_in, source);
  end;
end;

-- table against bookings

invariant "aged row holds no live booking"
  forall r: RowId do
    table[r].age = ROW_AGE_LIMIT -> !booking[r].live
  endforall;

invariant "live bookings are marked"
  forall r: RowId do
    booking[r].live
    -> (table[r].tag = booking[r].tag
        & forall v: TrackId do booking[r].marks[v] -> table[r].marks[v] endforall)
  endforall;

invariant "target is another enabled track"
  (forall i: FlopIndex do
    i < flop_count
    -> (flops[i].target_track != flops[i].failed_track
        & track_enable[flops[i].target_track])
  endforall)
  & (request_valid
     -> (request.target_track != request.failed_track
         & track_enable[request.target_track]));
