-- Occlusion-PME line protocol of one lane, at message level

const
  SLOTS: 2;
  LINES: 2;
  GROUPS: 2;
  PAGES: 4;
  DESCRIPTORS: 3;
  HOST_WRITES: 2;

  -- Host writes that break the fence promise, out of HOST_WRITES. The
  -- release check relies on there being at most one.
  LATE_WRITES: 1;

  BANK_ENTRIES: 2;
  LOCK_ENTRIES: 2;
  WRITE_QUEUE: 3;

  -- The release waits until every write that was in H0 or H1 when the fence
  -- request was taken has passed H1. False removes that wait.
  RELEASE_WAITS_FOR_TAP: true;

  -- The tap stops matching a slot's page when its fence request is taken
  -- (release 1.2). True keeps it matching until the release is taken, as
  -- release 1.1 does.
  MATCH_UNTIL_RELEASE: false;

  -- A late write leaves its line in the destination as the copy left it
  -- (release 1.2). True also accepts it merged there, which is release
  -- 1.1's outcome.
  LATE_WRITE_MERGED: false;

type
  SlotId: scalarset(SLOTS);
  EntryId: scalarset(BANK_ENTRIES);
  LockId: scalarset(LOCK_ENTRIES);
  LineId: scalarset(LINES);
  GroupId: 0 .. GROUPS - 1;
  PageId: 0 .. PAGES - 1;
  DescriptorId: 0 .. DESCRIPTORS - 1;
  WriteId: 1 .. HOST_WRITES;
  WriteCount: 0 .. HOST_WRITES;
  LateCount: 0 .. LATE_WRITES;
  MaskCode: 1 .. 3;
  EntryCount: 0 .. BANK_ENTRIES;
  QueueIndex: 0 .. WRITE_QUEUE - 1;
  QueueCount: 0 .. WRITE_QUEUE;
  MergeIndex: 0 .. BANK_ENTRIES - 1;
  Work: 0 .. 255;

  -- A byte group holds the name of its last writer: the initial data of one
  -- page, or one host write.
  Value: 0 .. PAGES + HOST_WRITES - 1;
  LineData: array [GroupId] of Value;
  GroupSet: array [GroupId] of boolean;

  SlotPhase: enum { FREE, ACTIVE, FENCE, DRAIN, RELEASE };
  LineState: enum { READY, COPYING, DONE };
  HostStage: enum { IDLE, TAP, HIT, LANE };

  LineField: record
    state: LineState;
    combining: boolean;
    pointer: EntryId;
  end;

  -- The lane's counts are cleared by a load, as in the slot table.
  Slot: record
    phase: SlotPhase;
    descriptor: DescriptorId;
    lines: array [LineId] of LineField;
    older_writes: array [WriteId] of boolean;
    entries: EntryCount;
    writes: QueueCount;
    fence_image: array [LineId] of LineData;
  end;

  HostWrite: record
    stage: HostStage;
    page: PageId;
    line: LineId;
    enables: GroupSet;
    slot: SlotId;
    descriptor: DescriptorId;
  end;

  LockEntry: record
    busy: boolean;
    slot: SlotId;
    line: LineId;
    served: boolean;
    data: LineData;
  end;

  -- owner is not in the RTL. It names the descriptor whose data the entry
  -- or write carries, so that the checks can see data reach another page.
  BankEntry: record
    busy: boolean;
    slot: SlotId;
    line: LineId;
    data: LineData;
    valid: GroupSet;
    owner: DescriptorId;
  end;

  LineWrite: record
    slot: SlotId;
    line: LineId;
    copy: boolean;
    data: LineData;
    strobe: GroupSet;
    owner: DescriptorId;
  end;

var
  memory: array [PageId] of array [LineId] of LineData;
  next_descriptor: 0 .. DESCRIPTORS;
  slots: array [SlotId] of Slot;
  host: array [WriteId] of HostWrite;
  writes_sent: WriteCount;
  late_sent: LateCount;
  credits: EntryCount;
  locks: array [LockId] of LockEntry;
  bank: array [EntryId] of BankEntry;
  merge_back: array [MergeIndex] of EntryId;
  merge_back_count: EntryCount;
  write_queue: array [QueueIndex] of LineWrite;
  write_count: QueueCount;

-- Descriptors

-- P0 to P1 and P2 to P3 run side by side. P1 back to P0 overlaps the first
-- and loads into a slot that has been released.
function source_page(d: DescriptorId): PageId;
begin
  switch d
    case 0: return 0;
    case 1: return 2;
    else return 1;
  end;
end;

function destination_page(d: DescriptorId): PageId;
begin
  switch d
    case 0: return 1;
    case 1: return 3;
    else return 0;
  end;
end;

function slot_source(s: SlotId): PageId;
begin
  return source_page(slots[s].descriptor);
end;

function slot_destination(s: SlotId): PageId;
begin
  return destination_page(slots[s].descriptor);
end;

function overlaps(d: DescriptorId): boolean;
begin
  for s: SlotId do
    if slots[s].phase != FREE then
      if source_page(d) = slot_source(s) | source_page(d) = slot_destination(s) |
         destination_page(d) = slot_source(s) | destination_page(d) = slot_destination(s) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Data values

function initial_value(p: PageId): Value;
begin
  return p;
end;

function host_value(w: WriteId): Value;
begin
  return PAGES + w - 1;
end;

function mask_has(m: MaskCode; g: GroupId): boolean;
begin
  return (m / (1 << g)) % 2 = 1;
end;

-- Slot conditions

function all_done(s: SlotId): boolean;
begin
  for l: LineId do
    if slots[s].lines[l].state != DONE then
      return false;
    end;
  end;
  return true;
end;

function copies_answered(s: SlotId): boolean;
begin
  for i: QueueIndex do
    if i < write_count & write_queue[i].slot = s & write_queue[i].copy then
      return false;
    end;
  end;
  return true;
end;

function slot_idle(s: SlotId): boolean;
begin
  if slots[s].entries != 0 | slots[s].writes != 0 then
    return false;
  end;
  for w: WriteId do
    if host[w].stage = LANE & host[w].slot = s then
      return false;
    end;
  end;
  return true;
end;

-- Stands for the eight cycles between the fence and the release. Because the
-- host path never stalls, those cycles take every write that was in H0 or H1
-- at the fence into the slot's count at H2.
function tap_clear(s: SlotId): boolean;
begin
  for w: WriteId do
    if slots[s].older_writes[w] then
      return false;
    end;
  end;
  return true;
end;

function held(s: SlotId): boolean;
begin
  return slots[s].phase = DRAIN | slots[s].phase = RELEASE;
end;

-- Host port contract
function host_may_write(p: PageId): boolean;
begin
  for s: SlotId do
    if slots[s].phase != FREE & slot_destination(s) = p then
      return false;
    end;
    if held(s) & slot_source(s) = p then
      return false;
    end;
  end;
  return true;
end;

-- A write that breaks the contract, to a source page between its fence
-- request being taken and its release
function late_write_allowed(p: PageId): boolean;
begin
  if late_sent = LATE_WRITES then
    return false;
  end;
  for s: SlotId do
    if slots[s].phase != FREE & slot_destination(s) = p then
      return false;
    end;
  end;
  return exists s: SlotId do held(s) & slot_source(s) = p end;
end;

-- Whether the tap matches a write against a slot's page. With the fix, a
-- slot whose fence request was taken only matches the writes that were in
-- H0 or H1 at the take.
function matches(s: SlotId; w: WriteId): boolean;
begin
  if slots[s].phase = FREE then
    return false;
  elsif slots[s].phase = ACTIVE | slots[s].phase = FENCE | MATCH_UNTIL_RELEASE then
    return true;
  else
    return slots[s].older_writes[w];
  end;
end;

-- The host path keeps its order, and H0 and H1 hold one write each.
function ahead_not_in(w: WriteId; stage: HostStage): boolean;
begin
  if w = 1 then
    return true;
  end;
  return host[w - 1].stage != stage;
end;

function credits_held(): 0 .. HOST_WRITES + BANK_ENTRIES;
var
  count: 0 .. HOST_WRITES + BANK_ENTRIES;
begin
  count := 0;
  for w: WriteId do
    if host[w].stage != IDLE then
      count := count + 1;
    end;
  end;
  for e: EntryId do
    if bank[e].busy then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Every rule but the last lowers this count. The state graph therefore has
-- no cycle, and a state without a successor is the only way to miss the end.
function work_left(): Work;
var
  count: Work;
begin
  count := (DESCRIPTORS - next_descriptor) * (6 + 4 * LINES) +
           (HOST_WRITES - writes_sent) * 6 + merge_back_count * 2 + write_count;
  for s: SlotId do
    if slots[s].phase = ACTIVE then
      count := count + 5;
    elsif slots[s].phase = FENCE then
      count := count + 4;
    elsif slots[s].phase = DRAIN then
      count := count + 3;
    elsif slots[s].phase = RELEASE then
      count := count + 1;
    end;
    if slots[s].phase != FREE then
      for l: LineId do
        if slots[s].lines[l].state = READY then
          count := count + 4;
        elsif slots[s].lines[l].state = COPYING then
          count := count + 3;
        end;
      end;
    end;
  end;
  for k: LockId do
    if locks[k].busy & locks[k].served then
      count := count - 1;
    end;
  end;
  for w: WriteId do
    if host[w].stage = TAP then
      count := count + 5;
    elsif host[w].stage = HIT then
      count := count + 4;
    elsif host[w].stage = LANE then
      count := count + 3;
    end;
  end;
  return count;
end;

-- Updates

procedure leave_tap(w: WriteId);
begin
  for s: SlotId do
    if held(s) then
      slots[s].older_writes[w] := false;
    end;
  end;
end;

procedure retire_host(w: WriteId);
begin
  host[w].stage := IDLE;
  undefine host[w].page;
  undefine host[w].line;
  undefine host[w].enables;
  undefine host[w].slot;
  undefine host[w].descriptor;
end;

procedure free_lock(k: LockId);
begin
  locks[k].busy := false;
  undefine locks[k].slot;
  undefine locks[k].line;
  undefine locks[k].served;
  undefine locks[k].data;
end;

-- A count that wraps no longer follows the slot's work, so the slot
-- either never reports idle or reports it with work left.
procedure entry_returned(s: SlotId);
begin
  if slots[s].entries = 0 then
    error "slot count wraps";
  end;
  slots[s].entries := slots[s].entries - 1;
end;

procedure write_answered(s: SlotId);
begin
  if slots[s].writes = 0 then
    error "slot count wraps";
  end;
  slots[s].writes := slots[s].writes - 1;
end;

procedure free_entry(e: EntryId);
begin
  entry_returned(bank[e].slot);
  bank[e].busy := false;
  undefine bank[e].slot;
  undefine bank[e].line;
  undefine bank[e].data;
  undefine bank[e].valid;
  undefine bank[e].owner;
  credits := credits + 1;
end;

procedure push_write(s: SlotId; l: LineId; copy: boolean; data: LineData; strobe: GroupSet;
                     owner: DescriptorId);
begin
  slots[s].writes := slots[s].writes + 1;
  write_queue[write_count].slot := s;
  write_queue[write_count].line := l;
  write_queue[write_count].copy := copy;
  write_queue[write_count].strobe := strobe;
  write_queue[write_count].owner := owner;
  for g: GroupId do
    if strobe[g] then
      write_queue[write_count].data[g] := data[g];
    else
      undefine write_queue[write_count].data[g];
    end;
  end;
  write_count := write_count + 1;
end;

startstate "reset"
begin
  for p: PageId do
    for l: LineId do
      for g: GroupId do
        memory[p][l][g] := initial_value(p);
      end;
    end;
  end;
  next_descriptor := 0;
  for s: SlotId do
    slots[s].phase := FREE;
    undefine slots[s].descriptor;
    undefine slots[s].lines;
    undefine slots[s].older_writes;
    slots[s].entries := 0;
    slots[s].writes := 0;
    undefine slots[s].fence_image;
  end;
  for w: WriteId do
    retire_host(w);
  end;
  writes_sent := 0;
  late_sent := 0;
  credits := BANK_ENTRIES;
  for k: LockId do
    free_lock(k);
  end;
  for e: EntryId do
    bank[e].busy := false;
    undefine bank[e].slot;
    undefine bank[e].line;
    undefine bank[e].data;
    undefine bank[e].valid;
    undefine bank[e].owner;
  end;
  undefine merge_back;
  merge_back_count := 0;
  undefine write_queue;
  write_count := 0;
end;

-- Scheduler

ruleset s: SlotId do
  rule "load descriptor"
    next_descriptor < DESCRIPTORS & slots[s].phase = FREE & !overlaps(next_descriptor)
  ==>
  var
    before: Work;
  begin
    before := work_left();
    if exists t: SlotId do slots[t].phase != FREE end then
      cover "descriptor loaded beside an active slot" true;
    end;
    if next_descriptor = DESCRIPTORS - 1 then
      cover "slot reloaded after a release" true;
    end;
    slots[s].phase := ACTIVE;
    slots[s].descriptor := next_descriptor;
    for l: LineId do
      slots[s].lines[l].state := READY;
      slots[s].lines[l].combining := false;
      undefine slots[s].lines[l].pointer;
    end;
    slots[s].entries := 0;
    slots[s].writes := 0;
    next_descriptor := next_descriptor + 1;
    assert "no progress" work_left() < before;
  end;
end;

-- Host port and tap

-- The source memory takes the write when the tap accepts it, late or not.
ruleset d: DescriptorId; l: LineId; m: MaskCode do
  rule "host write accepted"
    writes_sent < HOST_WRITES & credits > 0 &
    (host_may_write(source_page(d)) | late_write_allowed(source_page(d))) &
    ahead_not_in(writes_sent + 1, TAP)
  ==>
  var
    w: WriteId;
    before: Work;
  begin
    before := work_left();
    w := writes_sent + 1;
    if !host_may_write(source_page(d)) then
      late_sent := late_sent + 1;
      cover "write accepted after the fence request was taken" true;
      if exists e: EntryId do bank[e].busy & bank[e].line = l &
           held(bank[e].slot) & slot_source(bank[e].slot) = source_page(d) end then
        cover "late write to a line whose merged bytes are pending" true;
      end;
    end;
    for g: GroupId do
      host[w].enables[g] := mask_has(m, g);
      if mask_has(m, g) then
        memory[source_page(d)][l][g] := host_value(w);
      end;
    end;
    host[w].stage := TAP;
    host[w].page := source_page(d);
    host[w].line := l;
    credits := credits - 1;
    writes_sent := writes_sent + 1;
    assert "no progress" work_left() < before;
  end;
end;

ruleset w: WriteId do
  rule "page match"
    host[w].stage = TAP & ahead_not_in(w, HIT)
  ==>
  var
    hits: 0 .. SLOTS;
    before: Work;
  begin
    before := work_left();
    hits := 0;
    for s: SlotId do
      if matches(s, w) & slot_source(s) = host[w].page then
        if held(s) then
          cover "write from before the take matched in the drain" true;
        end;
        hits := hits + 1;
        host[w].slot := s;
        host[w].descriptor := slots[s].descriptor;
      end;
    end;
    assert "write matches two slots" hits <= 1;
    if hits = 0 then
      credits := credits + 1;
      leave_tap(w);
      retire_host(w);
    else
      host[w].stage := HIT;
    end;
    assert "no progress" work_left() < before;
  end;

  rule "hit reaches lane"
    host[w].stage = HIT
  ==>
  var
    before: Work;
  begin
    before := work_left();
    if slots[host[w].slot].phase = FENCE then
      cover "write hits a slot whose fence request is offered" true;
    end;
    leave_tap(w);
    host[w].stage := LANE;
    assert "no progress" work_left() < before;
  end;

  rule "host line update"
    host[w].stage = LANE & ahead_not_in(w, LANE)
  ==>
  var
    e: EntryId;
    found: boolean;
    before: Work;
  begin
    before := work_left();
    alias s: host[w].slot; l: host[w].line do
      alias field: slots[s].lines[l] do

        -- drop, also for a slot that is no longer loaded
        if slots[s].phase = FREE then
          credits := credits + 1;
        elsif field.state = READY then
          cover "write dropped on a READY line" true;
          credits := credits + 1;

        -- reuse
        elsif field.combining then
          e := field.pointer;
          assert "reused entry belongs to another line"
            bank[e].busy & bank[e].slot = s & bank[e].line = l;
          for g: GroupId do
            if host[w].enables[g] then
              bank[e].data[g] := host_value(w);
              bank[e].valid[g] := true;
            end;
          end;
          if host[w].descriptor != slots[s].descriptor then
            bank[e].owner := host[w].descriptor;
          end;
          cover "write reuses the line's bank entry" true;
          credits := credits + 1;

        -- fresh entry
        else
          found := false;
          for f: EntryId do
            if !found & !bank[f].busy then
              e := f;
              found := true;
            end;
          end;
          if !found then
            error "H4 waits for a free bank entry";
          end;
          bank[e].busy := true;
          bank[e].slot := s;
          bank[e].line := l;
          bank[e].owner := host[w].descriptor;
          slots[s].entries := slots[s].entries + 1;
          for g: GroupId do
            bank[e].valid[g] := host[w].enables[g];
            if host[w].enables[g] then
              bank[e].data[g] := host_value(w);
            else
              undefine bank[e].data[g];
            end;
          end;
          field.combining := true;
          field.pointer := e;
          if field.state = DONE then
            merge_back[merge_back_count] := e;
            merge_back_count := merge_back_count + 1;
          end;
        end;
      end;
    end;
    retire_host(w);
    assert "no progress" work_left() < before;
  end;
end;

-- Walker

ruleset s: SlotId; l: LineId do
  rule "walker issues read"
    slots[s].phase = ACTIVE & slots[s].lines[l].state = READY &
    exists k: LockId do !locks[k].busy end
  ==>
  var
    found: boolean;
    before: Work;
  begin
    before := work_left();
    found := false;
    for k: LockId do
      if !found & !locks[k].busy then
        locks[k].busy := true;
        locks[k].slot := s;
        locks[k].line := l;
        locks[k].served := false;
        found := true;
      end;
    end;
    slots[s].lines[l].state := COPYING;
    assert "no progress" work_left() < before;
  end;
end;

-- Source tier controller and merge

ruleset k: LockId do
  -- A read returns every write that the tap accepted before the read reached
  -- the tier controller.
  rule "source read served"
    locks[k].busy & !locks[k].served
  ==>
  var
    before: Work;
  begin
    before := work_left();
    locks[k].data := memory[slot_source(locks[k].slot)][locks[k].line];
    locks[k].served := true;
    assert "no progress" work_left() < before;
  end;

  rule "merge read data"
    locks[k].busy & locks[k].served & write_count < WRITE_QUEUE
  ==>
  var
    data: LineData;
    all_bytes: GroupSet;
    e: EntryId;
    owner: DescriptorId;
    before: Work;
  begin
    before := work_left();
    alias s: locks[k].slot; l: locks[k].line do
      if slots[s].phase != ACTIVE | slots[s].lines[l].state != COPYING then
        error "read data for a line that is not being copied";
      end;
      data := locks[k].data;
      owner := slots[s].descriptor;
      alias field: slots[s].lines[l] do
        if field.combining then
          e := field.pointer;
          assert "merged entry belongs to another line"
            bank[e].busy & bank[e].slot = s & bank[e].line = l;
          for g: GroupId do
            if bank[e].valid[g] then
              data[g] := bank[e].data[g];
            end;
          end;
          if bank[e].owner != owner then
            owner := bank[e].owner;
          end;
          cover "host bytes merged into a copy write" true;
          free_entry(e);
        end;
        field.state := DONE;
        field.combining := false;
        undefine field.pointer;
      end;
      for g: GroupId do
        all_bytes[g] := true;
      end;
      push_write(s, l, true, data, all_bytes, owner);
    end;
    free_lock(k);
    assert "no progress" work_left() < before;
  end;
end;

-- Merge-back

rule "merge-back"
  merge_back_count > 0 & write_count < WRITE_QUEUE
==>
var
  e: EntryId;
  before: Work;
begin
  before := work_left();
  e := merge_back[0];
  assert "merge-back of a free entry" bank[e].busy;

  -- An entry whose line no longer points at it, because a load has cleared
  -- the line, is returned without a write, as the lane does. Within one
  -- load that would lose host bytes.
  alias s: bank[e].slot; l: bank[e].line do
    alias field: slots[s].lines[l] do
      if field.combining & field.pointer = e then
        field.combining := false;
        undefine field.pointer;
        push_write(s, l, false, bank[e].data, bank[e].valid, bank[e].owner);
        cover "merge-back written" true;
      elsif slots[s].phase != FREE & bank[e].owner = slots[s].descriptor then
        error "stale merge-back entry";
      end;
    end;
  end;
  free_entry(e);
  for i: MergeIndex do
    if i + 1 < merge_back_count then
      merge_back[i] := merge_back[i + 1];
    end;
  end;
  merge_back_count := merge_back_count - 1;
  undefine merge_back[merge_back_count];
  assert "no progress" work_left() < before;
end;

-- Destination tier controller, in order for the lane's one AWID

rule "destination write response"
  write_count > 0
==>
var
  before: Work;
begin
  before := work_left();
  alias head: write_queue[0] do
    if slots[head.slot].phase = FREE then
      error "destination write after the slot was released";
    end;
    if head.owner != slots[head.slot].descriptor then
      error "destination page written with data of another page";
    end;
    if !head.copy & exists i: QueueIndex do
         i < write_count & write_queue[i].copy &
         write_queue[i].slot = head.slot & write_queue[i].line = head.line end then
      error "merge-back ahead of its line's copy write";
    end;
    if exists t: SlotId do
         slots[t].phase != FREE & slot_source(t) = slot_destination(head.slot) end then
      error "destination write to the source of an active slot";
    end;
    for g: GroupId do
      if head.strobe[g] then
        memory[slot_destination(head.slot)][head.line][g] := head.data[g];
      end;
    end;
    write_answered(head.slot);
  end;
  for i: QueueIndex do
    if i + 1 < write_count then
      write_queue[i] := write_queue[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write_queue[write_count];
  assert "no progress" work_left() < before;
end;

-- Completion

ruleset s: SlotId do
  -- Merged bytes still in the bank and merge-backs in flight do not hold
  -- back the fence request.
  rule "fence request offered"
    slots[s].phase = ACTIVE & all_done(s) & copies_answered(s)
  ==>
  var
    before: Work;
  begin
    before := work_left();
    if !slot_idle(s) then
      cover "fence request offered while merged bytes are pending" true;
    end;
    slots[s].phase := FENCE;
    assert "no progress" work_left() < before;
  end;

  rule "fence request taken"
    slots[s].phase = FENCE
  ==>
  var
    before: Work;
  begin
    before := work_left();
    slots[s].phase := DRAIN;
    for w: WriteId do
      slots[s].older_writes[w] := host[w].stage = TAP | host[w].stage = HIT;
    end;
    for l: LineId do
      slots[s].fence_image[l] := memory[slot_source(s)][l];
    end;
    assert "no progress" work_left() < before;
  end;

  -- The idle sample and the offer are one event. The host port may take
  -- the release any time later.
  rule "release offered"
    slots[s].phase = DRAIN & slot_idle(s) & (!RELEASE_WAITS_FOR_TAP | tap_clear(s))
  ==>
  var
    before: Work;
  begin
    before := work_left();
    slots[s].phase := RELEASE;
    assert "no progress" work_left() < before;
  end;

  -- The destination must hold the source as it was when the fence request
  -- was taken. With release 1.1's outcome a group may also hold the source
  -- as it is now, which with one late write is that write's value.
  rule "release taken"
    slots[s].phase = RELEASE
  ==>
  var
    before: Work;
  begin
    before := work_left();
    for l: LineId do
      for g: GroupId do
        if memory[slot_destination(s)][l][g] != slots[s].fence_image[l][g] &
           !(LATE_WRITE_MERGED &
             memory[slot_destination(s)][l][g] = memory[slot_source(s)][l][g]) then
          error "destination differs from the source at the fence";
        end;
      end;
    end;

    -- The lane keeps the slot's state words, counts and destination page
    -- until the next load.
    slots[s].phase := FREE;
    undefine slots[s].older_writes;
    undefine slots[s].fence_image;
    assert "no progress" work_left() < before;
  end;
end;

rule "all descriptors released"
  next_descriptor = DESCRIPTORS & forall s: SlotId do slots[s].phase = FREE end &
  forall w: WriteId do host[w].stage = IDLE end &
  forall e: EntryId do !bank[e].busy end & write_count = 0
==>
begin
end;

-- Invariants

invariant "credits count free entries"
  credits + credits_held() = BANK_ENTRIES;

ruleset s: SlotId; l: LineId do
  invariant "line owns its bank entry"
    slots[s].phase != FREE & slots[s].lines[l].combining ->
    bank[slots[s].lines[l].pointer].busy &
    bank[slots[s].lines[l].pointer].slot = s &
    bank[slots[s].lines[l].pointer].line = l;
end;

-- A load clears its lines, and an entry that one of them pointed at waits
-- for merge-back, which returns it.
ruleset e: EntryId do
  invariant "bank entry owned by its line or queued"
    bank[e].busy ->
    (slots[bank[e].slot].lines[bank[e].line].combining &
     slots[bank[e].slot].lines[bank[e].line].pointer = e) |
    exists i: MergeIndex do i < merge_back_count & merge_back[i] = e end;
end;

-- Collisions the run must reach

cover "release held by a write still in H0 or H1"
  exists s: SlotId do slots[s].phase = DRAIN & slot_idle(s) & !tap_clear(s) end;

-- cover "tap out of credits"
--

cover "merge held by a full write queue"
  write_count = WRITE_QUEUE & exists k: LockId do locks[k].busy & locks[k].served end;

cover "both slots hold a bank entry"
  forall s: SlotId do exists e: EntryId do bank[e].busy & bank[e].slot = s end end;
