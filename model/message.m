-- Bank message model

const
  PORTS: 2;
  REQUESTS: 2;
  TOTAL: 4;
  LINES: 2;
  SECTORS: 2;
  BYTES: 2;
  WAYS: 2;
  ENTRIES: 2;
  WAITERS: 2;
  WAIT_SLOTS: 2;
  WRITEBACK_SLOTS: 2;
  VERSIONS: TOTAL;
  ATOMICS: 1;
  MASKS: 3;

  -- Rules of the plan and fixes from this model; 0 takes one out
  WRITE_WAITS: 1;
  ADD_SECTOR: 1;
  SECTOR_MISS_SAME_WAY: 1;
  KEEP_VICTIM: 1;
  MERGED_FLAG: 1;
  DIRTY_ON_FILLED_WRITE: 1;
  KEEP_VALID_SECTORS: 1;

type
  Port: scalarset(PORTS);
  Seq: 0..REQUESTS-1;
  Line: scalarset(LINES);
  Sector: 0..SECTORS-1;
  Byte: 0..BYTES-1;
  Way: scalarset(WAYS);
  Entry: 0..ENTRIES-1;
  Version: 0..VERSIONS;
  Op: enum { Read, Write, Atomic };

  Beat: array [Byte] of Version;
  Mask: array [Byte] of boolean;
  SectorSet: array [Sector] of boolean;

  Request: record
    port: Port;
    seq: Seq;
    op: Op;
    line: Line;
    sector: Sector;
    mask: Mask;
    data: Version;
    expect: Beat;
  end;

  WayState: record
    valid: boolean;
    tag: Line;
    sectorValid: SectorSet;
    dirty: SectorSet;
  end;

  EntryState: record
    active: boolean;
    line: Line;
    way: Way;
    requested: SectorSet;
    filled: SectorSet;
    written: SectorSet;
    victimPending: boolean;
    victim: Line;
    waiterCount: 0..WAITERS;
    waiters: array [0..WAITERS-1] of Request;
    buffer: array [Sector] of Beat;
    enables: array [Sector] of Mask;
    merged: SectorSet;
  end;

  MissState: enum { Idle, Asked, Answered };

  Writeback: record
    line: Line;
    sectors: SectorSet;
    data: array [Sector] of Beat;
  end;

  Kind: enum { Blocked, Merge, Hit, SectorMiss, LineMiss };

var
  -- ports
  issued: array [Port] of 0..REQUESTS;
  taken: 0..TOTAL;
  outstanding: array [Port] of array [Seq] of boolean;

  -- bank
  row: array [Way] of WayState;
  entries: array [Entry] of EntryState;
  waitCount: 0..WAIT_SLOTS;
  waitBuffer: array [0..WAIT_SLOTS-1] of Request;
  evictCount: 0..WRITEBACK_SLOTS;
  evictOrder: array [0..WRITEBACK_SLOTS-1] of Entry;

  -- data array and next level
  cells: array [Way] of array [Sector] of Beat;
  memory: array [Line] of array [Sector] of Beat;
  missState: array [Entry] of array [Sector] of MissState;
  missLine: array [Entry] of array [Sector] of Line;
  fillData: array [Entry] of array [Sector] of Beat;
  writebackCount: 0..WRITEBACK_SLOTS;
  writebacks: array [0..WRITEBACK_SLOTS-1] of Writeback;
  doneCount: 0..WRITEBACK_SLOTS;

  -- reference memory in bank arrival order
  latest: array [Line] of array [Sector] of Beat;
  nextVersion: 1..VERSIONS+1;

-- Lookups

function HasEntry(l: Line): boolean;
begin
  return exists e: Entry do entries[e].active & entries[e].line = l end;
end;

function EntryOf(l: Line): Entry;
begin
  for e: Entry do
    if entries[e].active & entries[e].line = l then return e; endif;
  endfor;
  error "no entry for line";
  return 0;
end;

function WayHeld(w: Way): boolean;
begin
  return exists e: Entry do entries[e].active & entries[e].way = w end;
end;

function HasFreeEntry(): boolean;
begin
  return exists e: Entry do !entries[e].active end;
end;

function FreeEntry(): Entry;
begin
  for e: Entry do
    if !entries[e].active then return e; endif;
  endfor;
  error "no free entry";
  return 0;
end;

function HitWay(l: Line; var w: Way): boolean;
begin
  for x: Way do
    if row[x].valid & row[x].tag = l & !WayHeld(x) then
      w := x;
      return true;
    endif;
  endfor;
  return false;
end;

function VictimPending(l: Line): boolean;
begin
  return exists e: Entry do
    entries[e].active & entries[e].victimPending & entries[e].victim = l
  end;
end;

function LineWaiting(l: Line): boolean;
begin
  return exists i: 0..WAIT_SLOTS-1 do i < waitCount & waitBuffer[i].line = l end;
end;

function ReadWaiting(e: Entry; s: Sector): boolean;
begin
  return exists i: 0..WAITERS-1 do
    i < entries[e].waiterCount & entries[e].waiters[i].sector = s
  end;
end;

-- Classify a request as the bank would at its lookup
function Classify(op: Op; l: Line; s: Sector; fromWait: boolean): Kind;
var e: Entry; w: Way;
begin
  if !fromWait & LineWaiting(l) then return Blocked; endif;
  if KEEP_VICTIM = 1 & VictimPending(l) then return Blocked; endif;

  if HasEntry(l) then
    e := EntryOf(l);
    if op = Atomic then return Blocked; endif;
    if entries[e].filled[s] then return Merge; endif;
    if op = Read & entries[e].waiterCount = WAITERS then return Blocked; endif;
    if op = Write & WRITE_WAITS = 1 & ReadWaiting(e, s) then return Blocked; endif;
    return Merge;
  endif;

  if HitWay(l, w) then
    if row[w].sectorValid[s] then return Hit; endif;
    if !HasFreeEntry() then return Blocked; endif;
    if SECTOR_MISS_SAME_WAY = 1 then return SectorMiss; endif;
    return LineMiss;
  endif;

  if !HasFreeEntry() then return Blocked; endif;
  return LineMiss;
end;

-- Actions

procedure Acknowledge(r: Request);
begin
  if !outstanding[r.port][r.seq] then
    error "acknowledgement of a request that is not outstanding";
  endif;
  outstanding[r.port][r.seq] := false;
end;

procedure ArrayAccess(r: Request; w: Way);
begin
  if r.op != Write then
    if cells[w][r.sector] != r.expect then
      error "read returned data other than the latest write ordered before it";
    endif;
  endif;
  if r.op != Read then
    for b: Byte do
      if r.mask[b] then cells[w][r.sector][b] := r.data; endif;
    endfor;
  endif;
end;

procedure SendMiss(e: Entry; s: Sector);
begin
  if missState[e][s] != Idle then
    error "second next-level miss for one sector of an entry";
  endif;
  missState[e][s] := Asked;
  missLine[e][s] := entries[e].line;
end;

procedure ClearEntry(e: Entry);
begin
  entries[e].active := false;
  undefine entries[e].line;
  undefine entries[e].way;
  undefine entries[e].victim;
  undefine entries[e].waiters;
  for s: Sector do
    entries[e].requested[s] := false;
    entries[e].filled[s] := false;
    entries[e].written[s] := false;
  endfor;

  -- without merged flags the line buffer keeps the enables of the last line
  if MERGED_FLAG = 1 then
    undefine entries[e].buffer;
    undefine entries[e].enables;
    for s: Sector do entries[e].merged[s] := false; endfor;
  endif;
  entries[e].victimPending := false;
  entries[e].waiterCount := 0;
end;

procedure TryRetire(e: Entry);
var w: Way;
begin
  if !entries[e].active then return; endif;
  if entries[e].waiterCount != 0 | entries[e].victimPending then return; endif;
  for s: Sector do
    if entries[e].requested[s] & !entries[e].filled[s] then return; endif;
  endfor;

  w := entries[e].way;
  for s: Sector do
    if entries[e].requested[s] then row[w].sectorValid[s] := true; endif;
    if entries[e].written[s] then row[w].dirty[s] := true; endif;
  endfor;
  ClearEntry(e);
end;

procedure Allocate(r: Request; v: Way; kind: Kind);
var e: Entry; s: Sector;
begin
  e := FreeEntry();
  ClearEntry(e);
  entries[e].active := true;
  entries[e].line := r.line;
  entries[e].way := v;

  if kind = LineMiss then
    -- evict dirty sectors ahead of the fill
    if row[v].valid & exists x: Sector do row[v].dirty[x] end then
      if writebackCount = WRITEBACK_SLOTS then error "write-back queue overflow"; endif;
      writebacks[writebackCount].line := row[v].tag;
      writebacks[writebackCount].sectors := row[v].dirty;
      for x: Sector do
        if row[v].dirty[x] then
          writebacks[writebackCount].data[x] := cells[v][x];
        else
          undefine writebacks[writebackCount].data[x];
        endif;
      endfor;
      writebackCount := writebackCount + 1;
      evictOrder[evictCount] := e;
      evictCount := evictCount + 1;
      if KEEP_VICTIM = 1 then
        entries[e].victimPending := true;
        entries[e].victim := row[v].tag;
      endif;
    endif;

    row[v].valid := true;
    row[v].tag := r.line;
    for x: Sector do
      row[v].sectorValid[x] := false;
      row[v].dirty[x] := false;
    endfor;
  elsif KEEP_VALID_SECTORS = 1 then
    -- valid sectors of a sector miss count as filled, so they are not fetched again
    entries[e].filled := row[v].sectorValid;
  endif;

end;

-- Perform a request that is not blocked; returns true if it must wait
function Perform(r: Request; v: Way; kind: Kind): boolean;
var e: Entry; w: Way; s: Sector;
begin
  s := r.sector;

  if kind = Hit then
    if !HitWay(r.line, w) then error "hit without a way"; endif;
    ArrayAccess(r, w);
    if r.op != Read then row[w].dirty[s] := true; endif;
    Acknowledge(r);
    return false;
  endif;

  if kind = SectorMiss then
    if !HitWay(r.line, w) then error "sector miss without a way"; endif;
    Allocate(r, w, kind);
  elsif kind = LineMiss then
    Allocate(r, v, kind);
  endif;

  e := EntryOf(r.line);

  if entries[e].filled[s] then
    ArrayAccess(r, entries[e].way);
    if r.op != Read & DIRTY_ON_FILLED_WRITE = 1 then
      entries[e].written[s] := true;
    endif;
    Acknowledge(r);
    return false;
  endif;

  if !entries[e].requested[s] then
    if ADD_SECTOR = 1 | kind != Merge then
      entries[e].requested[s] := true;
      SendMiss(e, s);
    endif;
  endif;

  switch r.op
  case Read:
    entries[e].waiters[entries[e].waiterCount] := r;
    entries[e].waiterCount := entries[e].waiterCount + 1;
    return false;
  case Write:
    for b: Byte do
      if r.mask[b] then
        entries[e].buffer[s][b] := r.data;
      endif;
    endfor;
    if entries[e].merged[s] then
      for b: Byte do
        entries[e].enables[s][b] := entries[e].enables[s][b] | r.mask[b];
      endfor;
    else
      entries[e].enables[s] := r.mask;
    endif;
    entries[e].merged[s] := true;
    entries[e].written[s] := true;
    Acknowledge(r);
    return false;
  case Atomic:
    return true;
  endswitch;
  return false;
end;

procedure ServeWaiters(e: Entry; s: Sector);
var kept: 0..WAITERS; list: array [0..WAITERS-1] of Request;
begin
  kept := 0;
  undefine list;
  for i: 0..WAITERS-1 do
    if i < entries[e].waiterCount then
      if entries[e].waiters[i].sector = s then
        ArrayAccess(entries[e].waiters[i], entries[e].way);
        Acknowledge(entries[e].waiters[i]);
      else
        list[kept] := entries[e].waiters[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  entries[e].waiters := list;
  entries[e].waiterCount := kept;
end;

procedure RemoveWaiting(i: 0..WAIT_SLOTS-1);
begin
  for j: 0..WAIT_SLOTS-2 do
    if j >= i & j + 1 < waitCount then
      waitBuffer[j] := waitBuffer[j + 1];
    endif;
  endfor;
  waitCount := waitCount - 1;
  undefine waitBuffer[waitCount];
end;

function Quiet(): boolean;
begin
  return (forall p: Port do forall q: Seq do !outstanding[p][q] end end)
       & waitCount = 0
       & (forall e: Entry do !entries[e].active end)
       & (forall e: Entry do forall s: Sector do missState[e][s] = Idle end end)
       & writebackCount = 0 & doneCount = 0;
end;

-- State after reset and the set walk

startstate
begin
  taken := 0;
  for p: Port do
    issued[p] := 0;
    for q: Seq do outstanding[p][q] := false; endfor;
  endfor;

  for w: Way do
    row[w].valid := false;
    undefine row[w].tag;
    for s: Sector do
      row[w].sectorValid[s] := false;
      row[w].dirty[s] := false;
    endfor;
  endfor;
  undefine cells;

  for e: Entry do
    for s: Sector do
      entries[e].merged[s] := MERGED_FLAG = 0;
      for b: Byte do
        entries[e].buffer[s][b] := 0;
        entries[e].enables[s][b] := false;
      endfor;
    endfor;
    ClearEntry(e);
    for s: Sector do
      missState[e][s] := Idle;
    endfor;
  endfor;
  undefine missLine;
  undefine fillData;

  waitCount := 0;
  undefine waitBuffer;
  evictCount := 0;
  undefine evictOrder;
  writebackCount := 0;
  undefine writebacks;
  doneCount := 0;

  for l: Line do
    for s: Sector do
      for b: Byte do
        memory[l][s][b] := 0;
        latest[l][s][b] := 0;
      endfor;
    endfor;
  endfor;
  nextVersion := 1;
end;

-- Bank takes a request from a port

procedure Arrive(p: Port; op: Op; l: Line; s: Sector; m0: boolean; m1: boolean; v: Way);
var r: Request; kind: Kind;
begin
  undefine r;
  r.port := p;
  r.seq := issued[p];
  r.op := op;
  r.line := l;
  r.sector := s;
  outstanding[p][issued[p]] := true;
  issued[p] := issued[p] + 1;
  taken := taken + 1;

  -- order the request against the reference memory
  if op != Write then
    r.expect := latest[l][s];
  endif;
  if op != Read then
    r.mask[0] := m0;
    r.mask[1] := m1;
    r.data := nextVersion;
    nextVersion := nextVersion + 1;
    for b: Byte do
      if r.mask[b] then latest[l][s][b] := r.data; endif;
    endfor;
  endif;

  kind := Classify(op, l, s, false);
  if kind = Blocked then
    waitBuffer[waitCount] := r;
    waitCount := waitCount + 1;
  elsif Perform(r, v, kind) then
    waitBuffer[waitCount] := r;
    waitCount := waitCount + 1;
  endif;
end;

function CanArrive(p: Port; op: Op; m0: boolean; m1: boolean): boolean;
begin
  return issued[p] < REQUESTS
       & taken < TOTAL
       & (op = Atomic -> ATOMICS = 1)
       & (op = Read -> (!m0 & !m1))
       & (op != Read -> (m0 | m1))
       & (MASKS = 2 -> (op != Read -> m0))
       & waitCount < WAIT_SLOTS
       & writebackCount < WRITEBACK_SLOTS;
end;

ruleset p: Port; op: Op; l: Line; s: Sector; m0: boolean; m1: boolean do
  rule "bank takes a request"
    CanArrive(p, op, m0, m1) & Classify(op, l, s, false) != LineMiss
  ==>
  var v: Way;
  begin
    for x: Way do v := x; endfor;
    Arrive(p, op, l, s, m0, m1, v);
  end;
end;

-- A line miss may take any way that no active entry holds, because the
-- other fourteen ways of a real set can all be taken by other lines.
ruleset p: Port; op: Op; l: Line; s: Sector; m0: boolean; m1: boolean; v: Way do
  rule "bank takes a request that misses"
    CanArrive(p, op, m0, m1) & Classify(op, l, s, false) = LineMiss & !WayHeld(v)
  ==>
  begin
    Arrive(p, op, l, s, m0, m1, v);
  end;
end;

-- Wait buffer releases the oldest request of a line

function CanRelease(i: 0..WAIT_SLOTS-1): boolean;
begin
  return i < waitCount
       & writebackCount < WRITEBACK_SLOTS
       & !(exists j: 0..WAIT_SLOTS-1 do j < i & waitBuffer[j].line = waitBuffer[i].line end);
end;

procedure Release(i: 0..WAIT_SLOTS-1; v: Way);
var r: Request; kind: Kind;
begin
  r := waitBuffer[i];
  kind := Classify(r.op, r.line, r.sector, true);
  if !Perform(r, v, kind) then
    RemoveWaiting(i);
  endif;
end;

ruleset i: 0..WAIT_SLOTS-1 do
  rule "wait buffer releases a request"
    CanRelease(i)
    & Classify(waitBuffer[i].op, waitBuffer[i].line, waitBuffer[i].sector, true) != Blocked
    & Classify(waitBuffer[i].op, waitBuffer[i].line, waitBuffer[i].sector, true) != LineMiss
  ==>
  var v: Way;
  begin
    for x: Way do v := x; endfor;
    Release(i, v);
  end;
end;

ruleset i: 0..WAIT_SLOTS-1; v: Way do
  rule "wait buffer releases a request that misses"
    CanRelease(i)
    & Classify(waitBuffer[i].op, waitBuffer[i].line, waitBuffer[i].sector, true) = LineMiss
    & !WayHeld(v)
  ==>
  begin
    Release(i, v);
  end;
end;

-- Next level answers a miss with the memory contents of that moment

ruleset e: Entry; s: Sector do
  rule "next level reads a sector"
    missState[e][s] = Asked
  ==>
  begin
    fillData[e][s] := memory[missLine[e][s]][s];
    missState[e][s] := Answered;
  end;
end;

-- Fill reaches the bank

ruleset e: Entry; s: Sector do
  rule "fill reaches the bank"
    missState[e][s] = Answered
  ==>
  var data: Beat; w: Way;
  begin
    data := fillData[e][s];
    missState[e][s] := Idle;
    undefine fillData[e][s];
    undefine missLine[e][s];

    if !entries[e].active then error "fill for an idle entry"; endif;
    if !entries[e].requested[s] then error "fill for a sector that was not requested"; endif;
    if entries[e].filled[s] then error "second fill of one sector"; endif;

    -- merge the buffered writes under their enables
    if entries[e].merged[s] then
      for b: Byte do
        if entries[e].enables[s][b] then data[b] := entries[e].buffer[s][b]; endif;
      endfor;
    endif;
    w := entries[e].way;
    cells[w][s] := data;
    entries[e].filled[s] := true;

    ServeWaiters(e, s);
    TryRetire(e);
  end;
end;

-- Next level accepts a write-back, and the array reports it

rule "next level accepts a write-back"
  writebackCount > 0
==>
begin
  for s: Sector do
    if writebacks[0].sectors[s] then
      memory[writebacks[0].line][s] := writebacks[0].data[s];
    endif;
  endfor;
  for i: 0..WRITEBACK_SLOTS-2 do
    if i + 1 < writebackCount then writebacks[i] := writebacks[i + 1]; endif;
  endfor;
  writebackCount := writebackCount - 1;
  undefine writebacks[writebackCount];
  doneCount := doneCount + 1;
end;

rule "array reports an evict done"
  doneCount > 0
==>
var e: Entry;
begin
  doneCount := doneCount - 1;
  if evictCount = 0 then error "evict done with no evict pending"; endif;
  e := evictOrder[0];
  for i: 0..WRITEBACK_SLOTS-2 do
    if i + 1 < evictCount then evictOrder[i] := evictOrder[i + 1]; endif;
  endfor;
  evictCount := evictCount - 1;
  undefine evictOrder[evictCount];
  if KEEP_VICTIM = 1 then
    if !entries[e].victimPending then error "evict done for an entry with no victim"; endif;
    entries[e].victimPending := false;
    undefine entries[e].victim;
    TryRetire(e);
  endif;
end;

rule "idle"
  Quiet()
==>
begin
end;

-- Ownership

invariant "no line valid in two ways"
  forall x: Way do forall y: Way do
    (x != y & row[x].valid & row[y].valid) -> row[x].tag != row[y].tag
  end end;

invariant "one entry per line and per way"
  forall x: Entry do forall y: Entry do
    (x != y & entries[x].active & entries[y].active) ->
      (entries[x].line != entries[y].line & entries[x].way != entries[y].way)
  end end;

invariant "an entry owns its way under its own tag"
  forall e: Entry do
    entries[e].active ->
      (row[entries[e].way].valid & row[entries[e].way].tag = entries[e].line)
  end;

-- Data

invariant "every write is in the cache or the next level when idle"
  Quiet() ->
    forall l: Line do forall s: Sector do
      (exists w: Way do row[w].valid & row[w].tag = l & row[w].sectorValid[s] end)
        ? (forall w: Way do
             (row[w].valid & row[w].tag = l & row[w].sectorValid[s]) ->
               (cells[w][s] = latest[l][s]
                & (!row[w].dirty[s] -> memory[l][s] = latest[l][s]))
           end)
        : memory[l][s] = latest[l][s]
    end end;

-- Deadlock

liveness "every request is acknowledged" Quiet();
