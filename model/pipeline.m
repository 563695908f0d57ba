-- Bank tag pipeline model

const
  PORTS: 2;
  REQUESTS: 2;
  TOTAL: 4;
  LINES: 2;
  SECTORS: 2;
  WAYS: 2;
  ENTRIES: 2;
  WAITERS: 2;
  WAIT_SLOTS: 4;
  VERSIONS: TOTAL;
  ATOMICS: 1;
  SECTOR_CHOICES: 2;

  -- Stalls, bypasses and fixes; 0 takes one out, STOP_FREE is in slots
  FORWARD_ROW: 1;
  FORWARD_T3_SAME_CYCLE: 1;
  STOP_FREE: 4;
  FILL_SLOT: 1;
  READ_AROUND: 1;
  RELEASE_KEEPS_SLOT: 1;
  GROUP_SLOTS: 1;

type
  Port: 0..PORTS-1;
  Seq: 0..REQUESTS-1;
  Line: scalarset(LINES);
  Sector: 0..SECTORS-1;
  Way: scalarset(WAYS);
  Entry: 0..ENTRIES-1;
  Version: 0..VERSIONS;
  Op: enum { Read, Write, Atomic };
  Age: 0..WAYS-1;
  SectorSet: array [Sector] of boolean;

  WayState: record
    valid: boolean;
    tag: Line;
    sectorValid: SectorSet;
    dirty: SectorSet;
    age: Age;
  end;
  Row: array [Way] of WayState;

  Member: record
    valid: boolean;
    seq: Seq;
    op: Op;
    sector: Sector;
    expect: Version;
    data: Version;
  end;

  Action: enum { NoAction, Access, Fold };

  SlotKind: enum { Empty, Request, Fill };

  -- one pipeline register; T4 fields are set by T3
  Slot: record
    kind: SlotKind;
    line: Line;
    member: array [Port] of Member;
    released: boolean;
    copy: Row;
    hit: boolean;
    hitWay: Way;
    entry: Entry;
    sector: Sector;
    fillValue: Version;
    action: array [Port] of Action;
    accessWay: Way;
    allocate: boolean;
    evict: boolean;
    victim: Way;
    miss: SectorSet;
    missEntry: Entry;
    touch: boolean;
    touchWay: Way;
    dirty: boolean;
    dirtySector: Sector;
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
    waiterPort: array [0..WAITERS-1] of Port;
    waiter: array [0..WAITERS-1] of Member;
    buffer: array [Sector] of Version;
    merged: SectorSet;
  end;

  Members: array [Port] of Member;

  Waiting: record
    line: Line;
    member: Members;
    inFlight: boolean;
  end;

  MissState: enum { Idle, Asked };

  BufferWrite: record
    valid: boolean;
    entry: Entry;
    sector: Sector;
    data: Version;
  end;

  Writeback: record
    line: Line;
    sectors: SectorSet;
    data: array [Sector] of Version;
    entry: Entry;
  end;

var
  issued: array [Port] of 0..REQUESTS;
  outstanding: array [Port] of array [Seq] of boolean;

  row: Row;
  t1: Slot;
  t2: Slot;
  t3: Slot;
  t4: Slot;
  entries: array [Entry] of EntryState;
  waitCount: 0..WAIT_SLOTS;
  waitBuffer: array [0..WAIT_SLOTS-1] of Waiting;
  bufferWrite: BufferWrite;
  inFlight: BufferWrite;

  cells: array [Way] of array [Sector] of Version;
  memory: array [Line] of array [Sector] of Version;
  missState: array [Entry] of array [Sector] of MissState;
  missLine: array [Entry] of array [Sector] of Line;
  writebackCount: 0..ENTRIES;
  writebacks: array [0..ENTRIES-1] of Writeback;

  latest: array [Line] of array [Sector] of Version;
  nextVersion: 1..VERSIONS+1;
  lastTouched: Way;

-- Table lookups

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

function WayHeldByOther(w: Way; l: Line): boolean;
begin
  return exists e: Entry do
    entries[e].active & entries[e].way = w & entries[e].line != l
  end;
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
    i < entries[e].waiterCount & entries[e].waiter[i].sector = s
  end;
end;

function Quiet(): boolean;
begin
  return (forall p: Port do forall q: Seq do !outstanding[p][q] end end)
       & t1.kind = Empty & t2.kind = Empty & t3.kind = Empty & t4.kind = Empty
       & waitCount = 0
       & (forall e: Entry do !entries[e].active end)
       & writebackCount = 0;
end;

-- Row functions

procedure Touch(var r: Row; w: Way);
var old: Age;
begin
  old := r[w].age;
  for x: Way do
    if x != w & r[x].age < old then r[x].age := r[x].age + 1; endif;
  endfor;
  r[w].age := 0;
end;

procedure ClearSlot(var s: Slot);
begin
  undefine s;
  s.kind := Empty;
end;

procedure ClearEntry(e: Entry);
begin
  undefine entries[e];
  entries[e].active := false;
  entries[e].victimPending := false;
  entries[e].waiterCount := 0;
  for s: Sector do
    entries[e].requested[s] := false;
    entries[e].filled[s] := false;
    entries[e].written[s] := false;
    entries[e].merged[s] := false;
  endfor;
end;

procedure Acknowledge(p: Port; q: Seq);
begin
  if !outstanding[p][q] then
    error "acknowledgement of a request that is not outstanding";
  endif;
  outstanding[p][q] := false;
end;

procedure ArrayAccess(m: Member; w: Way);
begin
  if m.op != Write then
    if cells[w][m.sector] != m.expect then
      error "read returned data other than the latest write ordered before it";
    endif;
  endif;
  if m.op != Read then
    cells[w][m.sector] := m.data;
  endif;
end;

-- The line buffer as T4 reads it, around the write of the last cycle
function BufferValue(e: Entry; s: Sector): Version;
begin
  if READ_AROUND = 1 & inFlight.valid & inFlight.entry = e & inFlight.sector = s then
    return inFlight.data;
  endif;
  if isundefined(entries[e].buffer[s]) then
    error "fill merged with a line-buffer beat that holds no write";
  endif;
  return entries[e].buffer[s];
end;

procedure LandBufferWrite();
begin
  if inFlight.valid then
    entries[inFlight.entry].buffer[inFlight.sector] := inFlight.data;
  endif;
  undefine inFlight;
  inFlight.valid := false;
end;

procedure RetireIfDone(e: Entry);
begin
  if !entries[e].active then return; endif;
  if entries[e].waiterCount != 0 | entries[e].victimPending then return; endif;
  for s: Sector do
    if entries[e].requested[s] & !entries[e].written[s] then return; endif;
  endfor;
  ClearEntry(e);
end;

procedure ServeWaiters(e: Entry; s: Sector);
var kept: 0..WAITERS; ports: array [0..WAITERS-1] of Port; list: array [0..WAITERS-1] of Member;
begin
  kept := 0;
  undefine ports;
  undefine list;
  for i: 0..WAITERS-1 do
    if i < entries[e].waiterCount then
      if entries[e].waiter[i].sector = s then
        ArrayAccess(entries[e].waiter[i], entries[e].way);
        Acknowledge(entries[e].waiterPort[i], entries[e].waiter[i].seq);
      else
        list[kept] := entries[e].waiter[i];
        ports[kept] := entries[e].waiterPort[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  entries[e].waiter := list;
  entries[e].waiterPort := ports;
  entries[e].waiterCount := kept;
end;

-- Fill merge and write, as at T4 or, without fill slots, on arrival
procedure FillBeat(e: Entry; s: Sector; value: Version; var target: Row);
var data: Version; w: Way;
begin
  data := value;
  if entries[e].merged[s] then data := BufferValue(e, s); endif;
  w := entries[e].way;
  cells[w][s] := data;
  entries[e].written[s] := true;
  target[w].sectorValid[s] := true;
  if entries[e].merged[s] then target[w].dirty[s] := true; endif;
  ServeWaiters(e, s);
  RetireIfDone(e);
end;

procedure AddWaiting(l: Line; m: Members);
begin
  if waitCount = WAIT_SLOTS then error "wait buffer overflow, a request is lost"; endif;
  waitBuffer[waitCount].line := l;
  waitBuffer[waitCount].member := m;
  waitBuffer[waitCount].inFlight := false;
  waitCount := waitCount + 1;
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

procedure SendMiss(e: Entry; s: Sector);
begin
  if missState[e][s] != Idle then
    error "second next-level miss for one sector of an entry";
  endif;
  missState[e][s] := Asked;
  missLine[e][s] := entries[e].line;
end;

-- T4: commands, line buffer, row write, misses and acks

procedure StageFour(var written: boolean; var tagWritten: boolean);
var base: Row; w: Way; e: Entry;
begin
  written := false;
  tagWritten := false;
  if t4.kind = Empty then return; endif;

  -- build the row from the newest copy, or from the stale one without forwarding
  if FORWARD_ROW = 1 then base := row; else base := t4.copy; endif;

  if t4.kind = Fill then
    FillBeat(t4.entry, t4.sector, t4.fillValue, base);
    row := base;
    written := true;
    return;
  endif;

  -- evict reads the victim before the new tag is written
  if t4.evict then
    if writebackCount = ENTRIES then error "write-back queue overflow"; endif;
    writebacks[writebackCount].line := base[t4.victim].tag;
    writebacks[writebackCount].sectors := base[t4.victim].dirty;
    for s: Sector do
      if base[t4.victim].dirty[s] then
        writebacks[writebackCount].data[s] := cells[t4.victim][s];
      else
        undefine writebacks[writebackCount].data[s];
      endif;
    endfor;
    writebacks[writebackCount].entry := t4.missEntry;
    writebackCount := writebackCount + 1;
  endif;

  if t4.allocate then
    base[t4.victim].valid := true;
    base[t4.victim].tag := t4.line;
    for s: Sector do
      base[t4.victim].sectorValid[s] := false;
      base[t4.victim].dirty[s] := false;
    endfor;
    tagWritten := true;
  endif;

  for p: Port do
    if t4.member[p].valid then
      switch t4.action[p]
      case Access:
        ArrayAccess(t4.member[p], t4.accessWay);
        Acknowledge(p, t4.member[p].seq);
      case Fold:
        -- the register file write lands at the end of the next cycle
        e := t4.entry;
        bufferWrite.valid := true;
        bufferWrite.entry := e;
        bufferWrite.sector := t4.member[p].sector;
        bufferWrite.data := t4.member[p].data;
        entries[e].merged[t4.member[p].sector] := true;
        Acknowledge(p, t4.member[p].seq);
      else
      endswitch;
    endif;
  endfor;

  if t4.dirty then base[t4.accessWay].dirty[t4.dirtySector] := true; endif;
  if t4.touch then
    Touch(base, t4.touchWay);
    lastTouched := t4.touchWay;
  endif;

  for s: Sector do
    if t4.miss[s] then SendMiss(t4.missEntry, s); endif;
  endfor;

  -- a merge into an entry writes no row
  if t4.allocate | t4.touch | t4.dirty then
    row := base;
    written := true;
  endif;
end;

-- T3: compare and merge for one member

function WaitingIndex(l: Line): 0..WAIT_SLOTS-1;
begin
  for i: 0..WAIT_SLOTS-1 do
    if i < waitCount & waitBuffer[i].line = l & waitBuffer[i].inFlight then
      return i;
    endif;
  endfor;
  error "released group has no wait-buffer slot";
  return 0;
end;

procedure Decide(var out: Slot; p: Port; seen: Row; v: Way; var blocked: boolean);
var m: Member; l: Line; e: Entry; s: Sector; victim: Way; sectorMiss: boolean;
begin
  m := out.member[p];
  l := out.line;
  s := m.sector;

  if blocked then
    -- a member behind a waiting member of its group waits too
  elsif !out.released & LineWaiting(l) then
    blocked := true;
  elsif VictimPending(l) then
    blocked := true;
  elsif HasEntry(l) then
    e := EntryOf(l);
    if m.op = Atomic then
      blocked := true;
    elsif entries[e].filled[s] then
      out.action[p] := Access;
      out.accessWay := entries[e].way;
      if m.op != Read then
        out.dirty := true;
        out.dirtySector := s;
      endif;
    elsif m.op = Read & entries[e].waiterCount = WAITERS then
      blocked := true;
    elsif m.op = Write & ReadWaiting(e, s) then
      blocked := true;
    else
      if !entries[e].requested[s] then
        entries[e].requested[s] := true;
        out.miss[s] := true;
        out.missEntry := e;
      endif;
      if m.op = Read then
        entries[e].waiter[entries[e].waiterCount] := m;
        entries[e].waiterPort[entries[e].waiterCount] := p;
        entries[e].waiterCount := entries[e].waiterCount + 1;
      else
        out.action[p] := Fold;
        out.entry := e;
      endif;
    endif;
  elsif out.hit & !WayHeldByOther(out.hitWay, l) & seen[out.hitWay].sectorValid[s] then
    out.action[p] := Access;
    out.accessWay := out.hitWay;
    out.touch := true;
    out.touchWay := out.hitWay;
    if m.op != Read then
      out.dirty := true;
      out.dirtySector := s;
    endif;
  elsif !HasFreeEntry() then
    blocked := true;
  else
    -- a sector miss stays on its way; a line miss takes a way no entry holds
    sectorMiss := out.hit & !WayHeldByOther(out.hitWay, l);
    victim := v;
    if WayHeld(v) then
      for w: Way do
        if !WayHeld(w) then victim := w; endif;
      endfor;
    endif;
    e := FreeEntry();
    ClearEntry(e);
    entries[e].active := true;
    entries[e].line := l;
    if sectorMiss then
      entries[e].way := out.hitWay;
      entries[e].filled := seen[out.hitWay].sectorValid;
    else
      entries[e].way := victim;
      out.allocate := true;
      out.victim := victim;
      if seen[victim].valid & exists x: Sector do seen[victim].dirty[x] end then
        out.evict := true;
        entries[e].victimPending := true;
        entries[e].victim := seen[victim].tag;
      endif;
    endif;
    out.touch := true;
    out.touchWay := entries[e].way;
    entries[e].requested[s] := true;
    out.miss[s] := true;
    out.missEntry := e;
    if m.op = Read then
      entries[e].waiter[0] := m;
      entries[e].waiterPort[0] := p;
      entries[e].waiterCount := 1;
    elsif m.op = Write then
      out.action[p] := Fold;
      out.entry := e;
    else
      blocked := true;
    endif;
  endif;

  if blocked then out.action[p] := NoAction; endif;
end;

procedure StageThree(seen: Row; v: Way);
var out: Slot; blocked: boolean; waiting: Members; single: Members; any: boolean; k: 0..WAIT_SLOTS-1;
begin
  out := t3;
  if t3.kind = Fill then
    if !entries[t3.entry].active then error "fill for an idle entry"; endif;
    if !entries[t3.entry].requested[t3.sector] then error "fill for a sector that was not requested"; endif;
    if entries[t3.entry].filled[t3.sector] then error "second fill of one sector"; endif;
    entries[t3.entry].filled[t3.sector] := true;
  elsif t3.kind = Request then
    for p: Port do out.action[p] := NoAction; endfor;
    for x: Sector do out.miss[x] := false; endfor;
    out.allocate := false;
    out.evict := false;
    out.touch := false;
    out.dirty := false;
    blocked := false;
    any := false;
    for p: Port do
      waiting[p].valid := false;
      if t3.member[p].valid then
        Decide(out, p, seen, v, blocked);
        if blocked then
          waiting[p] := t3.member[p];
          any := true;
        endif;
      endif;
    endfor;

    -- drop what T4 does not use
    undefine out.hit;
    undefine out.hitWay;
    undefine out.released;
    for p: Port do
      if out.action[p] = NoAction then
        undefine out.member[p];
        out.member[p].valid := false;
      endif;
    endfor;

    -- a released group keeps its slot, or returns to the tail as planned
    if t3.released & RELEASE_KEEPS_SLOT = 1 then
      k := WaitingIndex(t3.line);
      if any then
        waitBuffer[k].member := waiting;
        waitBuffer[k].inFlight := false;
      else
        RemoveWaiting(k);
      endif;
    elsif any then
      if GROUP_SLOTS = 1 then
        AddWaiting(t3.line, waiting);
      else
        -- one slot for each waiting member
        for p: Port do
          if waiting[p].valid then
            for x: Port do single[x].valid := false; endfor;
            single[p] := waiting[p];
            AddWaiting(t3.line, single);
          endif;
        endfor;
      endif;
    endif;
  endif;
  t4 := out;
end;

-- Wait buffer release

-- A slot leaves when its first member can go on
function CanRelease(i: 0..WAIT_SLOTS-1): boolean;
var w: Waiting; m: Member; e: Entry;
begin
  if i >= waitCount then return false; endif;
  w := waitBuffer[i];
  if w.inFlight then return false; endif;
  if exists j: 0..WAIT_SLOTS-1 do j < i & waitBuffer[j].line = w.line end then return false; endif;
  if VictimPending(w.line) then return false; endif;
  if w.member[0].valid then m := w.member[0]; else m := w.member[1]; endif;
  if HasEntry(w.line) then
    e := EntryOf(w.line);
    if m.op = Atomic then return false; endif;
    if entries[e].filled[m.sector] then return true; endif;
    if m.op = Read & entries[e].waiterCount = WAITERS then return false; endif;
    if m.op = Write & ReadWaiting(e, m.sector) then return false; endif;
    return true;
  endif;
  if exists x: Way do
    row[x].valid & row[x].tag = w.line & !WayHeld(x) & row[x].sectorValid[m.sector]
  end then
    return true;
  endif;
  return HasFreeEntry();
end;

function ReleaseIndex(): 0..WAIT_SLOTS;
begin
  for i: 0..WAIT_SLOTS-1 do
    if CanRelease(i) then return i; endif;
  endfor;
  return WAIT_SLOTS;
end;

-- Next level and data array

procedure WritebackDone();
var e: Entry;
begin
  for s: Sector do
    if writebacks[0].sectors[s] then memory[writebacks[0].line][s] := writebacks[0].data[s]; endif;
  endfor;
  e := writebacks[0].entry;
  for i: 0..ENTRIES-2 do
    if i + 1 < writebackCount then writebacks[i] := writebacks[i + 1]; endif;
  endfor;
  writebackCount := writebackCount - 1;
  undefine writebacks[writebackCount];

  if !entries[e].victimPending then error "evict done for an entry with no victim"; endif;
  entries[e].victimPending := false;
  undefine entries[e].victim;
  RetireIfDone(e);
end;

-- New group at T1, ordered against the reference memory in port order
procedure Accept(line: Line; use0: boolean; op0: Op; s0: Sector; use1: boolean; op1: Op; s1: Sector);
var r: Slot;
begin
  ClearSlot(r);
  r.kind := Request;
  r.line := line;
  r.released := false;
  for p: Port do r.member[p].valid := false; endfor;
  if use0 then
    r.member[0].valid := true;
    r.member[0].op := op0;
    r.member[0].sector := s0;
  endif;
  if use1 then
    r.member[1].valid := true;
    r.member[1].op := op1;
    r.member[1].sector := s1;
  endif;

  for p: Port do
    if r.member[p].valid then
      r.member[p].seq := issued[p];
      outstanding[p][issued[p]] := true;
      issued[p] := issued[p] + 1;
      if r.member[p].op != Write then
        r.member[p].expect := latest[line][r.member[p].sector];
      endif;
      if r.member[p].op != Read then
        r.member[p].data := nextVersion;
        latest[line][r.member[p].sector] := nextVersion;
        nextVersion := nextVersion + 1;
      endif;
    endif;
  endfor;
  t1 := r;
end;

procedure Release(i: 0..WAIT_SLOTS-1);
var r: Slot;
begin
  ClearSlot(r);
  r.kind := Request;
  r.line := waitBuffer[i].line;
  r.member := waitBuffer[i].member;
  r.released := true;
  if RELEASE_KEEPS_SLOT = 1 then
    waitBuffer[i].inFlight := true;
  else
    RemoveWaiting(i);
  endif;
  t1 := r;
end;

-- One clock cycle

procedure Cycle(go: boolean; line: Line; use0: boolean; op0: Op; s0: Sector;
                use1: boolean; op1: Op; s1: Sector;
                fill: boolean; fe: Entry; fs: Sector; done: boolean; v: Way);
var
  before: Row; seen: Row; written: boolean; tagWritten: boolean; holdFront: boolean;
  next3: Slot; i: 0..WAIT_SLOTS; waitAtStart: 0..WAIT_SLOTS;
begin
  before := row;
  waitAtStart := waitCount;
  inFlight := bufferWrite;
  undefine bufferWrite;
  bufferWrite.valid := false;

  if done then WritebackDone(); endif;

  -- without fill slots a fill is merged as soon as it arrives
  if fill & FILL_SLOT = 0 then
    if !entries[fe].active then error "fill for an idle entry"; endif;
    entries[fe].filled[fs] := true;
    FillBeat(fe, fs, memory[missLine[fe][fs]][fs], row);
    missState[fe][fs] := Idle;
    undefine missLine[fe][fs];
  endif;

  StageFour(written, tagWritten);

  -- T3 sees the row written this cycle only through a same-cycle forward
  if FORWARD_ROW = 0 then
    seen := t3.copy;
  elsif FORWARD_T3_SAME_CYCLE = 1 then
    seen := row;
  else
    seen := before;
  endif;
  StageThree(seen, v);

  -- a fill takes T3 as a slot of its own and holds T1 and T2
  holdFront := fill & FILL_SLOT = 1;
  if holdFront then
    ClearSlot(next3);
    next3.kind := Fill;
    next3.entry := fe;
    next3.sector := fs;
    next3.fillValue := memory[missLine[fe][fs]][fs];
    if FORWARD_ROW = 0 then next3.copy := before; endif;
    missState[fe][fs] := Idle;
    undefine missLine[fe][fs];
    t3 := next3;
  else
    -- T2 compares tags on its copy of the row
    next3 := t2;
    if next3.kind = Request then
      if FORWARD_ROW = 1 then next3.copy := row; endif;
      next3.hit := false;
      for w: Way do
        if next3.copy[w].valid & next3.copy[w].tag = next3.line then
          next3.hit := true;
          next3.hitWay := w;
        endif;
      endfor;
      if FORWARD_ROW = 1 then undefine next3.copy; endif;
    endif;
    t3 := next3;

    -- T1 holds while the tag memory is written
    if tagWritten then
      ClearSlot(t2);
    else
      t2 := t1;
      if t2.kind = Request & FORWARD_ROW = 0 then t2.copy := before; endif;
      ClearSlot(t1);
    endif;
  endif;

  -- T1 takes a released group first, then a new group; the stop uses the
  -- registered slot count, so a group deciding at T3 now is not in it yet
  if t1.kind = Empty & !holdFront & !tagWritten then
    i := ReleaseIndex();
    if i < WAIT_SLOTS then
      Release(i);
    elsif go & WAIT_SLOTS - waitAtStart >= STOP_FREE then
      Accept(line, use0, op0, s0, use1, op1, s1);
    endif;
  endif;

  LandBufferWrite();
end;

-- Inputs of a cycle: group choice 0 is no group, 1 to 12 one member,
-- 13 to 24 a read on port 0 with any member on port 1
function OpOf(n: 0..2): Op;
begin
  if n = 0 then return Read; elsif n = 1 then return Write; endif;
  return Atomic;
end;

function GroupAllowed(g: 0..24): boolean;
var use0: boolean; use1: boolean; op0: Op; op1: Op;
begin
  if g = 0 then return true; endif;
  if g <= 12 then
    use0 := (g - 1) / 6 = 0;
    use1 := !use0;
    op0 := OpOf(((g - 1) % 6) / 2);
    op1 := op0;
    if (g - 1) % 2 >= SECTOR_CHOICES then return false; endif;
  else
    use0 := true;
    use1 := true;
    op0 := Read;
    op1 := OpOf(((g - 13) % 6) / 2);
    if (g - 13) / 6 >= SECTOR_CHOICES | (g - 13) % 2 >= SECTOR_CHOICES then return false; endif;
  endif;
  if issued[0] + issued[1] + (use0 ? 1 : 0) + (use1 ? 1 : 0) > TOTAL then return false; endif;
  if use0 & issued[0] = REQUESTS then return false; endif;
  if use1 & issued[1] = REQUESTS then return false; endif;
  if ATOMICS = 0 & ((use0 & op0 = Atomic) | (use1 & op1 = Atomic)) then return false; endif;
  return true;
end;

ruleset g: 0..24; line: Line; f: 0..ENTRIES*SECTORS; done: boolean; v: Way do
  rule "clock"
    GroupAllowed(g)
    & (f > 0 -> missState[(f - 1) / SECTORS][(f - 1) % SECTORS] = Asked)
    & (done -> writebackCount > 0)
    -- the victim matters only to a group at T3, so other cycles take one way
    & (t3.kind != Request -> row[v].age = 0)
  ==>
  var use0: boolean; use1: boolean; op0: Op; op1: Op; s0: Sector; s1: Sector; fe: Entry; fs: Sector;
  begin
    fe := 0;
    fs := 0;
    if f > 0 then
      fe := (f - 1) / SECTORS;
      fs := (f - 1) % SECTORS;
    endif;
    use0 := false;
    use1 := false;
    op0 := Read;
    op1 := Read;
    s0 := 0;
    s1 := 0;
    if g >= 1 & g <= 6 then
      use0 := true;
      op0 := OpOf((g - 1) / 2);
      s0 := (g - 1) % 2;
    elsif g >= 7 & g <= 12 then
      use1 := true;
      op1 := OpOf((g - 7) / 2);
      s1 := (g - 7) % 2;
    elsif g >= 13 then
      use0 := true;
      use1 := true;
      s0 := (g - 13) / 6;
      op1 := OpOf(((g - 13) % 6) / 2);
      s1 := (g - 13) % 2;
    endif;
    Cycle(g > 0, line, use0, op0, s0, use1, op1, s1,
          f > 0, fe, fs, done, v);
  end;
end;

startstate
var age: Age;
begin
  for p: Port do
    issued[p] := 0;
    for q: Seq do outstanding[p][q] := false; endfor;
  endfor;

  -- state after the set walk: tags invalid, sector state clear, ages in order
  undefine row;
  for w: Way do
    row[w].valid := false;
    for s: Sector do
      row[w].sectorValid[s] := false;
      row[w].dirty[s] := false;
    endfor;
  endfor;
  age := 0;
  for w: Way do
    row[w].age := age;
    if age < WAYS - 1 then age := age + 1; endif;
  endfor;
  undefine lastTouched;

  ClearSlot(t1);
  ClearSlot(t2);
  ClearSlot(t3);
  ClearSlot(t4);
  for e: Entry do
    ClearEntry(e);
    for s: Sector do missState[e][s] := Idle; endfor;
  endfor;
  undefine missLine;
  waitCount := 0;
  undefine waitBuffer;
  undefine bufferWrite;
  bufferWrite.valid := false;
  undefine inFlight;
  inFlight.valid := false;

  undefine cells;
  writebackCount := 0;
  undefine writebacks;
  for l: Line do
    for s: Sector do
      memory[l][s] := 0;
      latest[l][s] := 0;
    endfor;
  endfor;
  nextVersion := 1;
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

function TagWritePending(e: Entry): boolean;
begin
  if t4.kind != Request then return false; endif;
  return t4.allocate & t4.missEntry = e;
end;

invariant "an entry owns its way under its own tag"
  forall e: Entry do
    (entries[e].active & !TagWritePending(e)) ->
      (row[entries[e].way].valid & row[entries[e].way].tag = entries[e].line)
  end;

invariant "ages in a legal order, newest access youngest"
  (forall x: Way do forall y: Way do x != y -> row[x].age != row[y].age end end)
  & (!isundefined(lastTouched) -> row[lastTouched].age = 0);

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
