-- ----------------------------------------------------------------------------
-- sf_messages.m  Message-level protocol model of the snoop filter
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  CORE_COUNT        : 3;
  LINE_COUNT        : 1;
  WAY_COUNT         : 1;
  ENTRY_COUNT       : 4;
  SLOT_COUNT        : 1;
  PORT_COUNT        : 2;
  DEC_DEPTH         : 2;
  CMP_DEPTH         : 3;
  DUPLICATE_FAULTS  : 1;
  BLOCK_RESETS      : true;

  -- An invalidate that finds a read outstanding at the core:
  -- 0 answered at once and the fill kept, 1 answer held until the fill,
  -- 2 answered at once and the fill used by its load only.
  READ_INVALIDATE_RULE    : 2;

  RELEASE_TAKES_ENTRY     : true;
  WAKE_KEEPS_WAY          : true;
  REPLAY_MAY_USE_OWN_WAY  : true;
  ACK_MASK                : true;
  SLOT_USE_BIT            : true;
  DISCARD_OLD_COMPLETIONS : true;

  -- Decisions of one port leave in order, except that decisions for
  -- different lines may pass each other, and an invalidate-all or grant may
  -- pass an earlier memory read or release acknowledgment of its own line.
  DECISIONS_MAY_PASS      : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Core   : scalarset(CORE_COUNT);
  Line   : scalarset(LINE_COUNT);
  Entry  : scalarset(ENTRY_COUNT);
  Way    : 0..WAY_COUNT-1;
  Slot   : 0..SLOT_COUNT-1;
  Port   : 0..PORT_COUNT-1;
  Value  : boolean;
  UseBit : 0..1;

  LineState : enum { Invalid, Shared, Modified, Releasing };
  Opcode    : enum { OpRead, OpWrite, OpRelease };

  -- one outstanding request per core
  Request : record
    active      : boolean;
    opcode      : Opcode;
    line        : Line;
    port        : Port;
    arrived     : boolean;
    value       : Value;
    invalidated : boolean;
    held        : boolean;
    held_slot   : Slot;
    held_use    : UseBit;
    fresh       : boolean;
    ahead       : array [Core] of boolean;
  end;

  CoreState : record
    state   : array [Line] of LineState;
    data    : array [Line] of Value;
    request : Request;
  end;

  -- home side to core
  ResponseKind : enum { Fill, Grant, ReleaseAck };

  Response : record
    valid : boolean;
    kind  : ResponseKind;
    value : Value;
    owed  : boolean;
    entry : Entry;
  end;

  Invalidate : record
    valid : boolean;
    slot  : Slot;
    use   : UseBit;
  end;

  SnoopKind : enum { SnoopRead, SnoopWrite, BackInvalidate };

  Snoop : record
    valid     : boolean;
    kind      : SnoopKind;
    requester : Core;
    entry     : Entry;
  end;

  -- decision ports
  DecisionKind : enum { MemoryRead, SnoopOwner, InvalidateAll, GrantLine, WriteBack, AckRelease };

  Decision : record
    kind      : DecisionKind;
    line      : Line;
    target    : Core;
    requester : Core;
    snoop     : SnoopKind;
    owed      : boolean;
    entry     : Entry;
    slot      : Slot;
    use       : UseBit;
    value     : Value;
  end;

  DecisionQueue : record
    count : 0..DEC_DEPTH;
    items : array [0..DEC_DEPTH-1] of Decision;
  end;

  -- completion input
  CompletionKind : enum { TrackerDone, InvalidateAck };

  Completion : record
    kind  : CompletionKind;
    entry : Entry;
    slot  : Slot;
    use   : UseBit;
    core  : Core;
    stale : boolean;
  end;

  -- slice
  WayEntry : record
    valid : boolean;
    line  : Line;
    owner : Core;
  end;

  EntryState : enum { Active, Waiting, Ready, SetWait };

  TrackerEntry : record
    valid    : boolean;
    state    : EntryState;
    line     : Line;
    has_way  : boolean;
    way      : Way;
    pred     : Entry;
    core     : Core;
  end;

  -- broadcast engine
  SlotState : enum { Idle, Collecting, Granting };

  BroadcastSlot : record
    state     : SlotState;
    line      : Line;
    requester : Core;
    entry     : Entry;
    port      : Port;
    answered  : array [Core] of boolean;
    count     : 0..CORE_COUNT;
    use       : UseBit;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  Cores          : array [Core] of CoreState;
  Responses      : array [Core] of Response;
  Invalidates    : array [Core] of array [Line] of Invalidate;
  Snoops         : array [Core] of array [Line] of Snoop;
  Decisions      : array [Port] of DecisionQueue;
  CmpCount       : 0..CMP_DEPTH;
  CmpQueue       : array [0..CMP_DEPTH-1] of Completion;
  Tags           : array [Way] of WayEntry;
  Tracker        : array [Entry] of TrackerEntry;
  Slots          : array [Slot] of BroadcastSlot;
  Memory         : array [Line] of Value;

  -- checking only
  Draining       : boolean;
  DuplicatesLeft : 0..DUPLICATE_FAULTS;
  ResetSeen      : boolean;
  ErrorCounted   : boolean;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure PushDecision(port : Port; decision : Decision);
begin
  assert Decisions[port].count < DEC_DEPTH "decision port overflow";
  Decisions[port].items[Decisions[port].count] := decision;
  Decisions[port].count := Decisions[port].count + 1;
end;

procedure PopDecision(port : Port; index : 0..DEC_DEPTH-1);
begin
  for i : 0..DEC_DEPTH-2 do
    if i >= index then
      Decisions[port].items[i] := Decisions[port].items[i+1];
    end;
  end;
  undefine Decisions[port].items[DEC_DEPTH-1];
  Decisions[port].count := Decisions[port].count - 1;
end;

-- Whether the decision at index may leave before every earlier one.
function MayLeave(port : Port; index : 0..DEC_DEPTH-1) : boolean;
var later : Decision;
    earlier : Decision;
begin
  if index >= Decisions[port].count then return false; end;
  if index = 0 then return true; end;
  if !DECISIONS_MAY_PASS then return false; end;
  later := Decisions[port].items[index];
  for i : 0..DEC_DEPTH-1 do
    if i < index then
      earlier := Decisions[port].items[i];
      if earlier.line = later.line
         & !((later.kind = InvalidateAll | later.kind = GrantLine)
             & (earlier.kind = MemoryRead | earlier.kind = AckRelease)) then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure PushCompletion(completion : Completion);
begin
  assert CmpCount < CMP_DEPTH "completion input overflow";
  CmpQueue[CmpCount] := completion;
  CmpCount := CmpCount + 1;
end;

procedure PopCompletion();
begin
  for i : 0..CMP_DEPTH-2 do
    CmpQueue[i] := CmpQueue[i+1];
  end;
  undefine CmpQueue[CMP_DEPTH-1];
  CmpCount := CmpCount - 1;
end;

procedure SendTrackerDone(entry : Entry);
var completion : Completion;
begin
  undefine completion;
  completion.kind := TrackerDone;
  completion.entry := entry;
  completion.stale := false;
  PushCompletion(completion);
end;

procedure SendAck(slot : Slot; use : UseBit; core : Core);
var completion : Completion;
begin
  undefine completion;
  completion.kind := InvalidateAck;
  completion.slot := slot;
  completion.use := use;
  completion.core := core;
  completion.stale := false;
  PushCompletion(completion);
end;

procedure SendResponse(core : Core; kind : ResponseKind);
begin
  assert !Responses[core].valid "second response to one request";
  undefine Responses[core];
  Responses[core].valid := true;
  Responses[core].kind := kind;
  Responses[core].owed := false;
end;

procedure SendData(core : Core; kind : ResponseKind; value : Value);
begin
  SendResponse(core, kind);
  Responses[core].value := value;
end;

procedure SendOwedData(core : Core; kind : ResponseKind; value : Value; entry : Entry);
begin
  SendData(core, kind, value);
  Responses[core].owed := true;
  Responses[core].entry := entry;
end;

-- ----------------------------------------------------------------------------
-- Tracker helpers
-- ----------------------------------------------------------------------------

function FreeEntries() : 0..ENTRY_COUNT;
var count : 0..ENTRY_COUNT;
begin
  count := 0;
  for e : Entry do
    if !Tracker[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function LineTracked(line : Line) : boolean;
begin
  return exists e : Entry do Tracker[e].valid & Tracker[e].line = line end;
end;

-- A way recorded by another entry. A replay may reuse the way it took
-- over from its predecessor.
function WayBusy(way : Way; has_own : boolean; own : Entry) : boolean;
begin
  return exists e : Entry do
    Tracker[e].valid & Tracker[e].has_way & Tracker[e].way = way
    & !(REPLAY_MAY_USE_OWN_WAY & has_own & e = own) end;
end;

function ReadyExists() : boolean;
begin
  return exists e : Entry do Tracker[e].valid & Tracker[e].state = Ready end;
end;

procedure ClearEntry(entry : Entry);
begin
  undefine Tracker[entry];
  Tracker[entry].valid := false;
end;

-- Free an entry and wake what waits on it. The woken successor takes over
-- the way, so that victim choice cannot evict its line before it replays.
procedure FreeEntry(entry : Entry);
var had_way : boolean;
    way : Way;
begin
  had_way := Tracker[entry].has_way;
  if had_way then way := Tracker[entry].way; else undefine way; end;
  ClearEntry(entry);
  for e : Entry do
    if Tracker[e].valid & Tracker[e].state = Waiting then
      if Tracker[e].pred = entry then
        Tracker[e].state := Ready;
        undefine Tracker[e].pred;
        if WAKE_KEEPS_WAY & had_way then
          Tracker[e].has_way := true;
          Tracker[e].way := way;
        end;
      end;
    end;
    if had_way & Tracker[e].valid & Tracker[e].state = SetWait then
      Tracker[e].state := Ready;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice decision
-- ----------------------------------------------------------------------------

procedure ActiveEntry(entry : Entry; line : Line; way : Way);
begin
  undefine Tracker[entry];
  Tracker[entry].valid := true;
  Tracker[entry].state := Active;
  Tracker[entry].line := line;
  Tracker[entry].has_way := true;
  Tracker[entry].way := way;
end;

procedure HeldEntry(entry : Entry; state : EntryState; line : Line; core : Core);
begin
  undefine Tracker[entry];
  Tracker[entry].valid := true;
  Tracker[entry].state := state;
  Tracker[entry].line := line;
  Tracker[entry].has_way := false;
  Tracker[entry].core := core;
end;

-- Ordering check: every earlier request to the line has been decided.
procedure MarkDecided(core : Core);
begin
  for other : Core do
    assert !Cores[core].request.ahead[other] "requests to one line decided out of arrival order";
  end;
  for other : Core do
    if Cores[other].request.active & Cores[other].request.arrived then
      Cores[other].request.ahead[core] := false;
    end;
  end;
end;

procedure MarkArrived(core : Core);
var line : Line;
begin
  line := Cores[core].request.line;
  Cores[core].request.arrived := true;
  for other : Core do
    Cores[core].request.ahead[other] := false;
  end;
  for other : Core do
    if other != core & Cores[other].request.active & Cores[other].request.arrived
       & Cores[other].request.line = line then
      -- still undecided while it holds a tracker entry in a waiting state
      if exists e : Entry do Tracker[e].valid & Tracker[e].state != Active & Tracker[e].core = other end then
        Cores[core].request.ahead[other] := true;
      end;
    end;
  end;
end;

function NewEntry() : Entry;
var found : Entry;
begin
  undefine found;
  for e : Entry do
    if isundefined(found) & !Tracker[e].valid then
      found := e;
    end;
  end;
  assert !isundefined(found) "tracker overflow";
  return found;
end;

-- Decide one request. The caller has reserved two entries for a new
-- request or one more for a replay, two decision slots on the port and a
-- broadcast slot for a write. A new request passes a free entry as its own,
-- which stays free unless the decision needs it.
procedure Decide(core : Core; has_own : boolean; own : Entry);
var line : Line;
    port : Port;
    opcode : Opcode;
    hit : boolean;
    way : Way;
    free_found : boolean;
    idle_found : boolean;
    target : Way;
    entry : Entry;
    victim_entry : Entry;
    decision : Decision;
    slot : Slot;
begin
  line := Cores[core].request.line;
  port := Cores[core].request.port;
  opcode := Cores[core].request.opcode;

  -- tag lookup
  hit := false;
  undefine way;
  for w : Way do
    if Tags[w].valid & Tags[w].line = line then
      hit := true;
      way := w;
    end;
  end;

  undefine decision;
  decision.line := line;

  if opcode = OpRead then
    if hit then
      if Tags[way].owner = core then
        error "read from the tracked owner";
      end;
      entry := own;
      ActiveEntry(entry, line, way);
      decision.kind := SnoopOwner;
      decision.target := Tags[way].owner;
      decision.requester := core;
      decision.snoop := SnoopRead;
      decision.entry := entry;
      undefine Tags[way];
      Tags[way].valid := false;
      PushDecision(port, decision);
    else
      if has_own then FreeEntry(own); end;
      decision.kind := MemoryRead;
      decision.target := core;
      PushDecision(port, decision);
    end;
    Cores[core].request.fresh := true;
    MarkDecided(core);

  elsif opcode = OpWrite then
    if hit then
      if Tags[way].owner = core then
        error "write from the tracked owner";
      end;
      entry := own;
      ActiveEntry(entry, line, way);
      decision.kind := SnoopOwner;
      decision.target := Tags[way].owner;
      decision.requester := core;
      decision.snoop := SnoopWrite;
      decision.entry := entry;
      Tags[way].owner := core;
      PushDecision(port, decision);
      MarkDecided(core);
    else
      -- victim choice skips ways held by other entries
      free_found := false;
      idle_found := false;
      undefine target;
      for w : Way do
        if !free_found & !Tags[w].valid & !WayBusy(w, has_own, own) then
          free_found := true;
          target := w;
        end;
      end;
      if !free_found then
        for w : Way do
          if !idle_found & Tags[w].valid & !WayBusy(w, has_own, own) then
            idle_found := true;
            target := w;
          end;
        end;
      end;

      if !free_found & !idle_found then
        -- held on the set until an entry of the set completes
        entry := own;
        HeldEntry(entry, SetWait, line, core);
      else
        entry := own;
        ActiveEntry(entry, line, target);
        if idle_found then
          victim_entry := NewEntry();
          ActiveEntry(victim_entry, Tags[target].line, target);
          undefine decision;
          decision.kind := SnoopOwner;
          decision.line := Tags[target].line;
          decision.target := Tags[target].owner;
          decision.snoop := BackInvalidate;
          decision.entry := victim_entry;
          PushDecision(port, decision);
        end;
        Tags[target].valid := true;
        Tags[target].line := line;
        Tags[target].owner := core;

        -- broadcast slot
        undefine slot;
        for s : Slot do
          if isundefined(slot) & Slots[s].state = Idle then
            slot := s;
          end;
        end;
        assert !isundefined(slot) "no broadcast slot";
        Slots[slot].state := Collecting;
        Slots[slot].line := line;
        Slots[slot].requester := core;
        Slots[slot].entry := entry;
        Slots[slot].port := port;
        if ACK_MASK then
          for c : Core do Slots[slot].answered[c] := false; end;
        else
          Slots[slot].count := 0;
        end;
        if SLOT_USE_BIT then
          Slots[slot].use := 1 - Slots[slot].use;
        end;
        undefine decision;
        decision.kind := InvalidateAll;
        decision.line := line;
        decision.slot := slot;
        decision.use := Slots[slot].use;
        PushDecision(port, decision);
        MarkDecided(core);
      end;
    end;

  else
    -- owner release
    if hit & Tags[way].owner = core then
      decision.kind := WriteBack;
      decision.target := core;
      decision.value := Cores[core].request.value;
      undefine Tags[way];
      Tags[way].valid := false;
      if RELEASE_TAKES_ENTRY then
        entry := own;
        ActiveEntry(entry, line, way);
        decision.owed := true;
        decision.entry := entry;
      else
        if has_own then FreeEntry(own); end;
        decision.owed := false;
      end;
    else
      -- no longer the owner, so the data has already moved on
      if has_own then FreeEntry(own); end;
      decision.kind := AckRelease;
      decision.target := core;
    end;
    PushDecision(port, decision);
    MarkDecided(core);
  end;
end;

-- Reservations of stall 2, checked before a lookup or replay issues.
function CanIssue(core : Core; entries_needed : 0..2) : boolean;
var port : Port;
begin
  port := Cores[core].request.port;
  if FreeEntries() < entries_needed then return false; end;
  if Decisions[port].count > DEC_DEPTH - 2 then return false; end;
  if Cores[core].request.opcode = OpWrite then
    if !(exists s : Slot do Slots[s].state = Idle end) then return false; end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for c : Core do
    undefine Cores[c];
    for l : Line do
      Cores[c].state[l] := Invalid;
    end;
    Cores[c].request.active := false;
    undefine Responses[c];
    Responses[c].valid := false;
    for l : Line do
      undefine Invalidates[c][l];
      Invalidates[c][l].valid := false;
      undefine Snoops[c][l];
      Snoops[c][l].valid := false;
    end;
  end;
  for p : Port do
    undefine Decisions[p];
    Decisions[p].count := 0;
  end;
  undefine CmpQueue;
  CmpCount := 0;
  for w : Way do
    undefine Tags[w];
    Tags[w].valid := false;
  end;
  for e : Entry do
    ClearEntry(e);
  end;
  for s : Slot do
    undefine Slots[s];
    Slots[s].state := Idle;
    Slots[s].use := 0;
  end;
  for l : Line do
    Memory[l] := true;
  end;
  Draining := false;
  DuplicatesLeft := DUPLICATE_FAULTS;
  ResetSeen := false;
  ErrorCounted := false;
end;

-- ----------------------------------------------------------------------------
-- Cores
-- ----------------------------------------------------------------------------

function OthersCurrent(core : Core; line : Line) : boolean;
begin
  if Memory[line] then return true; end;
  for c : Core do
    if c != core then
      if !isundefined(Cores[c].data[line]) then
        if Cores[c].data[line] then return true; end;
      end;
      if Cores[c].request.active & Cores[c].request.line = line then
        if Cores[c].request.opcode = OpRelease then
          if Cores[c].request.value then return true; end;
        end;
        if Responses[c].valid & Responses[c].kind != ReleaseAck then
          if Responses[c].value then return true; end;
        end;
      end;
    end;
  end;
  for p : Port do
    for i : 0..DEC_DEPTH-1 do
      if i < Decisions[p].count then
        if Decisions[p].items[i].kind = WriteBack & Decisions[p].items[i].line = line then
          if Decisions[p].items[i].value then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure StartRequest(core : Core; opcode : Opcode; line : Line; port : Port);
begin
  undefine Cores[core].request;
  Cores[core].request.active := true;
  Cores[core].request.opcode := opcode;
  Cores[core].request.line := line;
  Cores[core].request.port := port;
  Cores[core].request.arrived := false;
  Cores[core].request.invalidated := false;
  Cores[core].request.held := false;
end;

procedure EndRequest(core : Core);
begin
  undefine Cores[core].request;
  Cores[core].request.active := false;
end;

procedure DropCopy(core : Core; line : Line);
begin
  Cores[core].state[line] := Invalid;
  undefine Cores[core].data[line];
end;

ruleset core : Core; line : Line do

  ruleset port : Port do
    rule "core reads"
      !Draining & !Cores[core].request.active & Cores[core].state[line] = Invalid
    ==>
    begin
      StartRequest(core, OpRead, line, port);
    end;

    rule "core writes"
      !Draining & !Cores[core].request.active
      & (Cores[core].state[line] = Invalid | Cores[core].state[line] = Shared)
    ==>
    begin
      StartRequest(core, OpWrite, line, port);
    end;

    rule "owner releases"
      !Draining & !Cores[core].request.active & Cores[core].state[line] = Modified
    ==>
    begin
      StartRequest(core, OpRelease, line, port);
      Cores[core].request.value := Cores[core].data[line];
      Cores[core].state[line] := Releasing;
    end;
  end;

  -- Data is kept as one bit, set where a place holds the last written
  -- value. A store clears it everywhere but in the owner.
  rule "owner stores"
    !Draining & Cores[core].state[line] = Modified & OthersCurrent(core, line)
  ==>
  begin
    Memory[line] := false;
    for c : Core do
      if c != core then
        if !isundefined(Cores[c].data[line]) then
          Cores[c].data[line] := false;
        end;
        if Cores[c].request.active & Cores[c].request.line = line then
          Cores[c].request.fresh := false;
          if Cores[c].request.opcode = OpRelease then
            Cores[c].request.value := false;
          end;
          if Responses[c].valid & Responses[c].kind != ReleaseAck then
            Responses[c].value := false;
          end;
        end;
      end;
    end;
    for p : Port do
      for i : 0..DEC_DEPTH-1 do
        if i < Decisions[p].count then
          if Decisions[p].items[i].kind = WriteBack & Decisions[p].items[i].line = line then
            Decisions[p].items[i].value := false;
          end;
        end;
      end;
    end;
  end;

  rule "core drops shared copy"
    !Draining & Cores[core].state[line] = Shared
  ==>
  begin
    DropCopy(core, line);
  end;

  -- invalidate from a broadcast slot
  rule "core takes invalidate"
    Invalidates[core][line].valid & CmpCount < CMP_DEPTH
  ==>
  var slot : Slot;
      use : UseBit;
      reading : boolean;
  begin
    slot := Invalidates[core][line].slot;
    use := Invalidates[core][line].use;
    undefine Invalidates[core][line];
    Invalidates[core][line].valid := false;
    reading := Cores[core].request.active & Cores[core].request.opcode = OpRead
               & Cores[core].request.line = line;

    switch Cores[core].state[line]
    case Modified:
      error "invalidate reached the owner";
    case Shared:
      DropCopy(core, line);
      SendAck(slot, use, core);
    case Releasing:
      undefine Cores[core].data[line];
      SendAck(slot, use, core);
    case Invalid:
      if reading & READ_INVALIDATE_RULE = 1 then
        if Cores[core].request.held then
          error "second invalidate while an answer is held";
        end;
        Cores[core].request.held := true;
        Cores[core].request.held_slot := slot;
        Cores[core].request.held_use := use;
      else
        if reading & READ_INVALIDATE_RULE = 2 then
          Cores[core].request.invalidated := true;
        end;
        SendAck(slot, use, core);
      end;
    end;
  end;

  -- the one duplicate answer the home side may send
  rule "core takes invalidate, home side sends the answer twice"
    Invalidates[core][line].valid & CmpCount < CMP_DEPTH - 1 & DuplicatesLeft > 0
    & Cores[core].state[line] != Modified
    & !(Cores[core].request.active & Cores[core].request.opcode = OpRead
        & Cores[core].request.line = line & READ_INVALIDATE_RULE = 1)
  ==>
  var slot : Slot;
      use : UseBit;
  begin
    slot := Invalidates[core][line].slot;
    use := Invalidates[core][line].use;
    undefine Invalidates[core][line];
    Invalidates[core][line].valid := false;
    if Cores[core].state[line] = Shared then
      DropCopy(core, line);
    elsif Cores[core].state[line] = Releasing then
      undefine Cores[core].data[line];
    elsif Cores[core].request.active & Cores[core].request.opcode = OpRead
          & Cores[core].request.line = line & READ_INVALIDATE_RULE = 2 then
      Cores[core].request.invalidated := true;
    end;
    SendAck(slot, use, core);
    SendAck(slot, use, core);
    DuplicatesLeft := DuplicatesLeft - 1;
  end;

  -- snoop or back-invalidate to the owner
  rule "owner takes snoop"
    Snoops[core][line].valid
    & (Snoops[core][line].kind != BackInvalidate | CmpCount < CMP_DEPTH)
  ==>
  var snoop : Snoop;
      value : Value;
  begin
    snoop := Snoops[core][line];
    undefine Snoops[core][line];
    Snoops[core][line].valid := false;

    if !(Cores[core].state[line] = Modified
         | (Cores[core].state[line] = Releasing & !isundefined(Cores[core].data[line]))) then
      error "snoop reached a core that does not hold the line";
    end;
    value := Cores[core].data[line];

    switch snoop.kind
    case SnoopRead:
      Memory[line] := value;
      SendOwedData(snoop.requester, Fill, value, snoop.entry);
      if Cores[core].state[line] = Modified then
        Cores[core].state[line] := Shared;
      else
        undefine Cores[core].data[line];
      end;
    case SnoopWrite:
      SendOwedData(snoop.requester, Grant, value, snoop.entry);
      if Cores[core].state[line] = Modified then
        DropCopy(core, line);
      else
        undefine Cores[core].data[line];
      end;
    case BackInvalidate:
      Memory[line] := value;
      SendTrackerDone(snoop.entry);
      if Cores[core].state[line] = Modified then
        DropCopy(core, line);
      else
        undefine Cores[core].data[line];
      end;
    end;
  end;
end;

-- Responses end the core's request. A response that owes a completion
-- sends it once the requester has the line.
ruleset core : Core do
  rule "core takes response"
    Responses[core].valid
    & CmpCount + (Responses[core].owed ? 1 : 0)
      + ((Cores[core].request.active & Cores[core].request.held) ? 1 : 0) <= CMP_DEPTH
  ==>
  var response : Response;
      line : Line;
  begin
    response := Responses[core];
    undefine Responses[core];
    Responses[core].valid := false;
    if !Cores[core].request.active then
      error "response without a request";
    end;
    line := Cores[core].request.line;

    switch response.kind
    case Fill:
      if Cores[core].request.opcode != OpRead then
        error "fill for a request that is not a read";
      end;
      if Cores[core].request.invalidated | Cores[core].request.held then
        -- the load uses the data once and the copy is not kept
        if Cores[core].request.fresh then
          assert response.value "load returned stale data";
        end;
        if Cores[core].request.held then
          SendAck(Cores[core].request.held_slot, Cores[core].request.held_use, core);
        end;
      else
        Cores[core].state[line] := Shared;
        Cores[core].data[line] := response.value;
      end;
    case Grant:
      if Cores[core].request.opcode != OpWrite then
        error "grant for a request that is not a write";
      end;
      Cores[core].state[line] := Modified;
      Cores[core].data[line] := response.value;
    case ReleaseAck:
      if Cores[core].request.opcode != OpRelease | Cores[core].state[line] != Releasing then
        error "release acknowledgment without a release";
      end;
      DropCopy(core, line);
    end;

    if response.owed then
      SendTrackerDone(response.entry);
    end;
    EndRequest(core);
  end;
end;

-- ----------------------------------------------------------------------------
-- Home pipe
-- ----------------------------------------------------------------------------

ruleset port : Port; index : 0..DEC_DEPTH-1 do
  rule "home pipe takes decision"
    MayLeave(port, index)
    & (Decisions[port].items[index].kind != WriteBack | !Decisions[port].items[index].owed
       | CmpCount < CMP_DEPTH)
  ==>
  var decision : Decision;
  begin
    decision := Decisions[port].items[index];
    PopDecision(port, index);

    switch decision.kind
    case MemoryRead:
      SendData(decision.target, Fill, Memory[decision.line]);
    case SnoopOwner:
      assert !Snoops[decision.target][decision.line].valid "second snoop to one owner";
      Snoops[decision.target][decision.line].valid := true;
      Snoops[decision.target][decision.line].kind := decision.snoop;
      if decision.snoop != BackInvalidate then
        Snoops[decision.target][decision.line].requester := decision.requester;
      end;
      Snoops[decision.target][decision.line].entry := decision.entry;
    case InvalidateAll:
      for c : Core do
        assert !Invalidates[c][decision.line].valid "second invalidate to one core";
        Invalidates[c][decision.line].valid := true;
        Invalidates[c][decision.line].slot := decision.slot;
        Invalidates[c][decision.line].use := decision.use;
      end;
    case GrantLine:
      SendOwedData(decision.target, Grant, Memory[decision.line], decision.entry);
    case WriteBack:
      -- the completion leaves once the data is ordered at memory
      Memory[decision.line] := decision.value;
      SendResponse(decision.target, ReleaseAck);
      if decision.owed then
        SendTrackerDone(decision.entry);
      end;
    case AckRelease:
      SendResponse(decision.target, ReleaseAck);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice
-- ----------------------------------------------------------------------------

ruleset core : Core do
  rule "slice takes request"
    Cores[core].request.active & !Cores[core].request.arrived
    & !ReadyExists() & CanIssue(core, 2)
  ==>
  var line : Line;
      tail : Entry;
      entry : Entry;
  begin
    line := Cores[core].request.line;
    MarkArrived(core);
    if LineTracked(line) then
      -- held behind the last entry of the line
      undefine tail;
      for e : Entry do
        if Tracker[e].valid & Tracker[e].line = line then
          if !(exists f : Entry do Tracker[f].valid & Tracker[f].state = Waiting
                                   & Tracker[f].pred = e end) then
            assert isundefined(tail) "two tails on one line";
            tail := e;
          end;
        end;
      end;
      entry := NewEntry();
      HeldEntry(entry, Waiting, line, core);
      Tracker[entry].pred := tail;
    else
      Decide(core, false, NewEntry());
    end;
  end;
end;

ruleset entry : Entry do
  rule "slice replays entry"
    Tracker[entry].valid & Tracker[entry].state = Ready
    & CanIssue(Tracker[entry].core, 1)
  ==>
  begin
    Decide(Tracker[entry].core, true, entry);
  end;
end;

rule "slice takes completion"
  CmpCount > 0
==>
var completion : Completion;
    slot : Slot;
    all_answered : boolean;
begin
  completion := CmpQueue[0];
  PopCompletion();

  if completion.kind = TrackerDone then
    if !Tracker[completion.entry].valid | Tracker[completion.entry].state != Active then
      -- dropped and counted
      ErrorCounted := true;
    else
      assert !completion.stale "completion owed from before the reset freed a newer entry";
      FreeEntry(completion.entry);
    end;
  else
    slot := completion.slot;
    if Slots[slot].state != Collecting
       | (SLOT_USE_BIT & Slots[slot].use != completion.use) then
      ErrorCounted := true;
    else
      assert !completion.stale "completion owed from before the reset reached a newer broadcast";
      if ACK_MASK then
        if Slots[slot].answered[completion.core] then
          ErrorCounted := true;
        else
          Slots[slot].answered[completion.core] := true;
        end;
        all_answered := forall c : Core do Slots[slot].answered[c] end;
      else
        Slots[slot].count := Slots[slot].count + 1;
        all_answered := Slots[slot].count = CORE_COUNT;
      end;
      if all_answered then
        Slots[slot].state := Granting;
      end;
    end;
  end;
end;

ruleset slot : Slot do
  rule "broadcast engine grants"
    Slots[slot].state = Granting & Decisions[Slots[slot].port].count < DEC_DEPTH
  ==>
  var decision : Decision;
      use : UseBit;
  begin
    undefine decision;
    decision.kind := GrantLine;
    decision.line := Slots[slot].line;
    decision.target := Slots[slot].requester;
    decision.entry := Slots[slot].entry;
    PushDecision(Slots[slot].port, decision);
    use := Slots[slot].use;
    undefine Slots[slot];
    Slots[slot].state := Idle;
    Slots[slot].use := use;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset of the block clock alone
-- ----------------------------------------------------------------------------

-- The reset drops all ownership, so it is taken while no core owns a line
-- or waits for one. Completions the home side still owes are in flight.
rule "block reset"
  BLOCK_RESETS & !Draining & CmpCount > 0
  & (forall c : Core do
       !Cores[c].request.active & !Responses[c].valid
       & (forall l : Line do
            Cores[c].state[l] != Modified & Cores[c].state[l] != Releasing
            & !Invalidates[c][l].valid & !Snoops[c][l].valid end) end)
  & (forall p : Port do Decisions[p].count = 0 end)
==>
begin
  for w : Way do
    undefine Tags[w];
    Tags[w].valid := false;
  end;
  for e : Entry do
    ClearEntry(e);
  end;
  for s : Slot do
    undefine Slots[s];
    Slots[s].state := Idle;
    Slots[s].use := 0;
  end;
  if DISCARD_OLD_COMPLETIONS then
    undefine CmpQueue;
    CmpCount := 0;
  else
    for i : 0..CMP_DEPTH-1 do
      if i < CmpCount then
        CmpQueue[i].stale := true;
      end;
    end;
  end;
  ResetSeen := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "at most one owner per line"
  forall l : Line do forall a : Core do forall b : Core do
    (a != b & Cores[a].state[l] = Modified)
      -> (Cores[b].state[l] = Invalid
          | (Cores[b].state[l] = Releasing & isundefined(Cores[b].data[l])))
  end end end;

invariant "an owner is tracked"
  forall l : Line do forall c : Core do
    Cores[c].state[l] = Modified
      -> ((exists w : Way do Tags[w].valid & Tags[w].line = l & Tags[w].owner = c end)
          | Snoops[c][l].valid
          | (exists p : Port do exists i : 0..DEC_DEPTH-1 do
               i < Decisions[p].count & Decisions[p].items[i].kind = SnoopOwner
               & Decisions[p].items[i].target = c & Decisions[p].items[i].line = l end end))
  end end;

invariant "every copy holds the last written value"
  forall l : Line do forall c : Core do
    (Cores[c].state[l] = Shared | Cores[c].state[l] = Modified
     | (Cores[c].state[l] = Releasing & !isundefined(Cores[c].data[l])))
      -> Cores[c].data[l]
  end end;

-- ----------------------------------------------------------------------------
-- Deadlock
-- ----------------------------------------------------------------------------

-- Once draining, cores start nothing new. A drained model idles here, and
-- any other state without an enabled rule is reported as a deadlock.
rule "start draining"
  !Draining
==>
begin
  Draining := true;
end;

rule "drained"
  Draining & CmpCount = 0
  & (forall c : Core do
       !Cores[c].request.active & !Responses[c].valid
       & (forall l : Line do !Invalidates[c][l].valid & !Snoops[c][l].valid end) end)
  & (forall p : Port do Decisions[p].count = 0 end)
  & (forall e : Entry do !Tracker[e].valid end)
  & (forall s : Slot do Slots[s].state = Idle end)
==>
begin
end;

invariant "protocol errors only follow a fault"
  ErrorCounted -> (DuplicatesLeft < DUPLICATE_FAULTS | ResetSeen);

-- ----------------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------------

cover "a request waits behind a tracker entry"
  exists e : Entry do Tracker[e].valid & Tracker[e].state = Waiting end;

cover "a write miss waits on its set"
  LINE_COUNT <= WAY_COUNT | (exists e : Entry do Tracker[e].valid & Tracker[e].state = SetWait end);

cover "an eviction back-invalidates the owner"
  LINE_COUNT <= WAY_COUNT
  | (exists c : Core do exists l : Line do
       Snoops[c][l].valid & Snoops[c][l].kind = BackInvalidate end end);

cover "a snoop reaches a releasing owner"
  exists c : Core do exists l : Line do
    Snoops[c][l].valid & Cores[c].state[l] = Releasing end end;

cover "a release is answered without a write-back"
  exists p : Port do exists i : 0..DEC_DEPTH-1 do
    i < Decisions[p].count & Decisions[p].items[i].kind = AckRelease end end;

cover "a fill reaches a read that answered an invalidate"
  READ_INVALIDATE_RULE != 2
  | (exists c : Core do Responses[c].valid & Cores[c].request.invalidated end);

cover "a duplicate answer is dropped"
  DUPLICATE_FAULTS = 0 | (ErrorCounted & DuplicatesLeft = 0);

cover "the block is reset with completions owed"
  !BLOCK_RESETS | ResetSeen;
