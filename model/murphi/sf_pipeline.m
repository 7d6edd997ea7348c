-- ----------------------------------------------------------------------------
-- sf_pipeline.m  Cycle model of one slice pipeline and tracker
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  WAY_COUNT     : 2;
  LINE_COUNT    : 4;
  ENTRY_COUNT   : 4;
  WQ_DEPTH      : 2;
  BANK_COUNT    : 1;
  DEC_CREDITS   : 4;
  BCAST_CREDITS : 1;

  REPLAY_RESERVES_ONE : true;
  -- 0 links without a check, 1 checks validity at the start of the cycle,
  -- 2 also counts a completion in the same cycle
  LINK_CHECKS_VALID   : 2;
  LINK_CHECKS_LINE    : true;
  WAKE_KEEPS_WAY      : true;

  ARRIVALS      : 2 * LINE_COUNT;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Set     : 0..1;
  Way     : 0..WAY_COUNT-1;
  Line    : 0..LINE_COUNT-1;
  Entry   : scalarset(ENTRY_COUNT);
  Count   : 0..ENTRY_COUNT+2;

  -- an owner release updates the tags exactly as a read does
  Opcode  : enum { OpRead, OpWrite };

  WayEntry : record
    valid : boolean;
    line  : Line;
    owner : 0..1;
  end;

  Word : array [Way] of WayEntry;

  -- operation in P2 or P3
  Operation : record
    valid    : boolean;
    replay   : boolean;
    entry    : Entry;
    opcode   : Opcode;
    line     : Line;
    linked   : boolean;
    pred     : Entry;
    entries  : 0..2;
    ahead    : Count;
    data     : Word;
  end;

  EntryState : enum { Active, Waiting, Ready, SetWait, Replaying };

  TrackerEntry : record
    valid   : boolean;
    state   : EntryState;
    line    : Line;
    has_way : boolean;
    way     : Way;
    pred    : Entry;
    opcode  : Opcode;
    ahead   : Count;
  end;

  TrackerState : array [Entry] of TrackerEntry;

  TagWrite : record
    set   : Set;
    way   : Way;
    value : WayEntry;
  end;

  Input : record
    valid  : boolean;
    opcode : Opcode;
    line   : Line;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  P2           : Operation;
  P3           : Operation;
  Tags         : array [Set] of Word;
  Tracker      : TrackerState;
  WqCount      : 0..WQ_DEPTH;
  Wq           : array [0..WQ_DEPTH-1] of TagWrite;
  DecCredits   : 0..DEC_CREDITS;
  BcastCredits : 0..BCAST_CREDITS;

  -- checking only
  Expected     : array [Set] of Word;
  Pending      : Count;
  Draining     : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- The last line is in set 1, the others in set 0.
function SetOf(line : Line) : Set;
begin
  if line = LINE_COUNT - 1 then return 1; end;
  return 0;
end;

function BankOf(set : Set) : Set;
begin
  if BANK_COUNT = 2 then return set; end;
  return 0;
end;

procedure ClearEntry(entry : Entry);
begin
  undefine Tracker[entry];
  Tracker[entry].valid := false;
end;

function FreeEntries() : Count;
var count : Count;
begin
  count := 0;
  for e : Entry do
    if !Tracker[e].valid then count := count + 1; end;
  end;
  return count;
end;

function Undecided(state : EntryState) : boolean;
begin
  return state = Waiting | state = Ready | state = SetWait | state = Replaying;
end;

function HeldEntries(op : Operation) : 0..2;
begin
  if op.valid then return op.entries; end;
  return 0;
end;

function HeldOne(op : Operation) : 0..1;
begin
  if op.valid then return 1; end;
  return 0;
end;

function HeldBroadcast(op : Operation) : 0..1;
begin
  if op.valid then
    if op.opcode = OpWrite then return 1; end;
  end;
  return 0;
end;

function WriteQueuedFor(set : Set) : boolean;
begin
  for i : 0..WQ_DEPTH-1 do
    if i < WqCount then
      if Wq[i].set = set then return true; end;
    end;
  end;
  return false;
end;

function UndecidedCount() : Count;
var count : Count;
begin
  count := 0;
  if P2.valid & !P2.replay then count := count + 1; end;
  if P3.valid & !P3.replay then count := count + 1; end;
  for e : Entry do
    if Tracker[e].valid then
      if Undecided(Tracker[e].state) then count := count + 1; end;
    end;
  end;
  return count;
end;

-- Number of undecided requests to a line, for the order check.
function UndecidedOnLine(line : Line) : Count;
var count : Count;
begin
  count := 0;
  if P2.valid & !P2.replay then
    if P2.line = line then count := count + 1; end;
  end;
  if P3.valid & !P3.replay then
    if P3.line = line then count := count + 1; end;
  end;
  for e : Entry do
    if Tracker[e].valid then
      if Undecided(Tracker[e].state) & Tracker[e].line = line then count := count + 1; end;
    end;
  end;
  return count;
end;

-- Every other undecided request to the line moves up one place.
procedure MarkDecided(line : Line; ahead : Count);
begin
  assert ahead = 0 "requests to one line decided out of arrival order";
  Pending := Pending - 1;
  if P2.valid & !P2.replay then
    if P2.line = line then
      assert P2.ahead > 0 "order count underflow";
      P2.ahead := P2.ahead - 1;
    end;
  end;
  for e : Entry do
    if Tracker[e].valid then
      if Undecided(Tracker[e].state) & Tracker[e].line = line then
        assert Tracker[e].ahead > 0 "order count underflow";
        Tracker[e].ahead := Tracker[e].ahead - 1;
      end;
    end;
  end;
end;


-- ----------------------------------------------------------------------------
-- Tracker updates
-- ----------------------------------------------------------------------------

-- Free an entry. Its successor becomes ready and, with the fix, keeps the
-- way busy until it has replayed, so that victim choice cannot evict the
-- line under it. A freed way wakes the set's waiting write misses.
procedure FreeAndWake(entry : Entry);
var had_way : boolean;
    way : Way;
    set : Set;
begin
  had_way := Tracker[entry].has_way;
  if had_way then way := Tracker[entry].way; else undefine way; end;
  set := SetOf(Tracker[entry].line);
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
      if SetOf(Tracker[e].line) = set then
        Tracker[e].state := Ready;
      end;
    end;
  end;
end;

procedure MakeActive(entry : Entry; line : Line; way : Way);
begin
  undefine Tracker[entry];
  Tracker[entry].valid := true;
  Tracker[entry].state := Active;
  Tracker[entry].line := line;
  Tracker[entry].has_way := true;
  Tracker[entry].way := way;
end;

procedure MakeHeld(entry : Entry; state : EntryState; line : Line; opcode : Opcode; ahead : Count);
begin
  undefine Tracker[entry];
  Tracker[entry].valid := true;
  Tracker[entry].state := state;
  Tracker[entry].line := line;
  Tracker[entry].has_way := false;
  Tracker[entry].opcode := opcode;
  Tracker[entry].ahead := ahead;
end;

-- ----------------------------------------------------------------------------
-- P3 decision
-- ----------------------------------------------------------------------------

-- An entry free at the start of the cycle and not taken since.
function NextFree(start : TrackerState) : Entry;
var found : Entry;
begin
  undefine found;
  for e : Entry do
    if isundefined(found) & !start[e].valid & !Tracker[e].valid then
      found := e;
    end;
  end;
  assert !isundefined(found) "no free tracker entry within the reservation";
  return found;
end;

-- P3 decides from the word that P2 read. Start is the tracker as it was at
-- the start of the cycle, and completed names the entry that a completion
-- frees in this cycle, if any.
procedure DecideP3(start : TrackerState;
                   has_completion : boolean; completed : Entry);
var op : Operation;
    set : Set;
    hit : boolean;
    way : Way;
    free_found : boolean;
    idle_found : boolean;
    target : Way;
    used_entries : 0..2;
    used_decisions : 0..2;
    used_broadcast : boolean;
    own : Entry;
    entry : Entry;
    victim : Entry;
    write : TagWrite;
    push : boolean;
    pred_ok : boolean;
    wake_now : boolean;
    ahead : Count;
    busy : boolean;
begin
  op := P3;
  set := SetOf(op.line);
  used_entries := 0;
  used_decisions := 0;
  used_broadcast := false;
  push := false;
  undefine write;

  -- the word decided from must be the abstract contents of the set
  assert op.data = Expected[set] "P3 decides from a stale tag word";

  if op.replay then
    own := op.entry;
    ahead := Tracker[own].ahead;
  else
    undefine own;
    ahead := op.ahead;
  end;

  if !op.replay & op.linked then
    -- held behind the line's last entry, if that entry is still there
    switch LINK_CHECKS_VALID
    case 0:
      pred_ok := true;
    case 1:
      pred_ok := start[op.pred].valid;
    else
      pred_ok := start[op.pred].valid & !(has_completion & completed = op.pred);
    end;
    if pred_ok & LINK_CHECKS_LINE then
      pred_ok := start[op.pred].line = op.line;
    end;
    entry := NextFree(start);
    used_entries := used_entries + 1;
    if pred_ok then
      MakeHeld(entry, Waiting, op.line, op.opcode, op.ahead);
      Tracker[entry].pred := op.pred;
    else
      MakeHeld(entry, Ready, op.line, op.opcode, op.ahead);
      if WAKE_KEEPS_WAY then
        for w : Way do
          if op.data[w].valid & op.data[w].line = op.line then
            Tracker[entry].has_way := true;
            Tracker[entry].way := w;
          end;
        end;
      end;
    end;

  else
    -- a lookup is never decided while its line has a transfer in progress
    for e : Entry do
      if start[e].valid & start[e].state = Active & start[e].line = op.line
         & !(has_completion & completed = e) then
        error "lookup decided while its line has an active entry";
      end;
    end;

    hit := false;
    undefine way;
    for w : Way do
      if op.data[w].valid & op.data[w].line = op.line then
        hit := true;
        way := w;
      end;
    end;

    if op.opcode = OpRead then
      -- a hit snoops the owner and clears the way, a miss goes to memory
      used_decisions := 1;
      if hit then
        if op.replay then
          entry := own;
        else
          entry := NextFree(start);
          used_entries := used_entries + 1;
        end;
        MakeActive(entry, op.line, way);
        push := true;
        write.set := set;
        write.way := way;
        write.value.valid := false;
      elsif op.replay then
        FreeAndWake(own);
      end;
      MarkDecided(op.line, ahead);

    elsif hit then
      -- write hit moves ownership
      used_decisions := 1;
      if op.replay then
        entry := own;
      else
        entry := NextFree(start);
        used_entries := used_entries + 1;
      end;
      MakeActive(entry, op.line, way);
      push := true;
      write.set := set;
      write.way := way;
      write.value := op.data[way];
      write.value.owner := 1 - op.data[way].owner;
      MarkDecided(op.line, ahead);

    else
      -- victim choice skips ways held by other entries
      free_found := false;
      idle_found := false;
      undefine target;
      for w : Way do
        busy := exists e : Entry do start[e].valid & start[e].has_way & start[e].way = w
                                    & SetOf(start[e].line) = set
                                    & !(op.replay & e = own) end;
        if !busy then
          if !op.data[w].valid & !free_found then
            free_found := true;
            target := w;
          end;
        end;
      end;
      if !free_found then
        for w : Way do
          busy := exists e : Entry do start[e].valid & start[e].has_way & start[e].way = w
                                      & SetOf(start[e].line) = set
                                      & !(op.replay & e = own) end;
          if !busy & op.data[w].valid & !idle_found then
            idle_found := true;
            target := w;
          end;
        end;
      end;

      if !free_found & !idle_found then
        -- held on the set until an entry of the set completes
        wake_now := false;
        if LINK_CHECKS_VALID = 2 & has_completion then
          wake_now := start[completed].has_way & SetOf(start[completed].line) = set;
        end;
        if op.replay then
          entry := own;
        else
          entry := NextFree(start);
          used_entries := used_entries + 1;
        end;
        if wake_now then
          MakeHeld(entry, Ready, op.line, op.opcode, ahead);
        else
          MakeHeld(entry, SetWait, op.line, op.opcode, ahead);
        end;
      else
        used_broadcast := true;
        if op.replay then
          entry := own;
        else
          entry := NextFree(start);
          used_entries := used_entries + 1;
        end;
        MakeActive(entry, op.line, target);
        if idle_found then
          -- eviction back-invalidates the victim's owner
          used_decisions := 1;
          victim := NextFree(start);
          used_entries := used_entries + 1;
          MakeActive(victim, op.data[target].line, target);
        end;
        push := true;
        write.set := set;
        write.way := target;
        write.value.valid := true;
        write.value.line := op.line;
        write.value.owner := 0;
        MarkDecided(op.line, ahead);
      end;
    end;
  end;

  assert used_entries <= op.entries "tracker allocation beyond its reservation";

  -- merged word to the write queue
  if push then
    if !write.value.valid then
      undefine write.value;
      write.value.valid := false;
    end;
    assert WqCount < WQ_DEPTH "write queue overflow";
    Wq[WqCount] := write;
    WqCount := WqCount + 1;
    Expected[set][write.way] := write.value;
  end;

  -- what was reserved and not used goes back
  assert DecCredits >= used_decisions "decision credit underflow";
  DecCredits := DecCredits - used_decisions;
  if used_broadcast then
    assert BcastCredits > 0 "broadcast credit underflow";
    BcastCredits := BcastCredits - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- P1 issue
-- ----------------------------------------------------------------------------

-- Stalls 1 to 3 for a lookup of the given set.
function CanIssue(line : Line; opcode : Opcode; need : 0..2) : boolean;
var set : Set;
begin
  set := SetOf(line);

  -- stall 1: set conflict with P2, P3 or a queued write
  if P2.valid then
    if SetOf(P2.line) = set then return false; end;
  end;
  if P3.valid then
    if SetOf(P3.line) = set then return false; end;
  end;
  if WriteQueuedFor(set) then return false; end;

  -- stall 2: reservations counting what P2 and P3 hold
  if FreeEntries() < need + HeldEntries(P2) + HeldEntries(P3) then return false; end;
  if WqCount + 1 + HeldOne(P2) + HeldOne(P3) > WQ_DEPTH then return false; end;
  if DecCredits < 2 * (1 + HeldOne(P2) + HeldOne(P3)) then return false; end;
  if opcode = OpWrite then
    if BcastCredits < 1 + HeldBroadcast(P2) + HeldBroadcast(P3) then return false; end;
  end;

  -- stall 3: two or more queued writes take the oldest write's bank
  if WqCount >= 2 then
    if BankOf(Wq[0].set) = BankOf(set) then return false; end;
  end;
  return true;
end;

function ReplayNeed() : 0..2;
begin
  if REPLAY_RESERVES_ONE then return 1; end;
  return 2;
end;

function ReadyExists() : boolean;
begin
  return exists e : Entry do Tracker[e].valid & Tracker[e].state = Ready end;
end;

-- The last entry of a line, or none.
function FindTail(line : Line; var tail : Entry) : boolean;
var found : boolean;
begin
  found := false;
  for e : Entry do
    if Tracker[e].valid & Tracker[e].line = line then
      if !(exists f : Entry do Tracker[f].valid & Tracker[f].state = Waiting
                               & Tracker[f].pred = e end) then
        assert !found "two last entries on one line";
        found := true;
        tail := e;
      end;
    end;
  end;
  return found;
end;


-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- The request offered in a cycle is taken only if P1 can issue it, and the
-- environment may offer it again later.
procedure Cycle(arrival : Input;
                has_completion : boolean; completed : Entry;
                has_replay : boolean; replay : Entry;
                return_decision : boolean; return_broadcast : boolean);
var start : TrackerState;
    issued : Operation;
    issue_new : boolean;
    lookup_set : Set;
    write_issues : boolean;
    tail : Entry;
begin
  -- P1 choice, from the state at the start of the cycle
  undefine issued;
  issued.valid := false;
  issue_new := false;
  if has_replay then
    if CanIssue(Tracker[replay].line, Tracker[replay].opcode, ReplayNeed()) then
      issued.valid := true;
      issued.replay := true;
      issued.entry := replay;
      issued.opcode := Tracker[replay].opcode;
      issued.line := Tracker[replay].line;
      issued.linked := false;
      issued.entries := ReplayNeed();
    end;
  elsif arrival.valid then
    if CanIssue(arrival.line, arrival.opcode, 2) then
      issue_new := true;
      issued.valid := true;
      issued.replay := false;
      issued.opcode := arrival.opcode;
      issued.line := arrival.line;
      issued.entries := 2;
      -- tracker compare, registered for P3
      issued.linked := FindTail(arrival.line, tail);
      if issued.linked then
        issued.pred := tail;
      end;
      issued.ahead := UndecidedOnLine(arrival.line);
    end;
  end;
  if issued.valid then
    lookup_set := SetOf(issued.line);
    -- the macro read sees the array as it is at this edge
    issued.data := Tags[lookup_set];
  end;

  -- one queued write in a bank the lookup does not use
  write_issues := WqCount > 0;
  if write_issues & issued.valid then
    write_issues := BankOf(Wq[0].set) != BankOf(lookup_set);
  end;

  start := Tracker;

  -- completion
  if has_completion then
    assert Tracker[completed].valid & Tracker[completed].state = Active
      "completion for an entry that is not active";
    FreeAndWake(completed);
  end;

  -- P3
  if P3.valid then
    DecideP3(start, has_completion, completed);
  end;

  -- write queue to the tag array
  if write_issues then
    Tags[Wq[0].set][Wq[0].way] := Wq[0].value;
    for i : 0..WQ_DEPTH-2 do
      Wq[i] := Wq[i+1];
    end;
    undefine Wq[WQ_DEPTH-1];
    WqCount := WqCount - 1;
  end;

  -- pipeline registers
  P3 := P2;
  P2 := issued;
  if issued.valid & issued.replay then
    Tracker[replay].state := Replaying;
  end;
  if issue_new then
    Pending := Pending + 1;
  end;

  -- credits come back from the decision arbiter and the broadcast engine
  if return_decision then
    DecCredits := DecCredits + 1;
  end;
  if return_broadcast then
    BcastCredits := BcastCredits + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine P2;
  P2.valid := false;
  undefine P3;
  P3.valid := false;
  for s : Set do
    for w : Way do
      undefine Tags[s][w];
      Tags[s][w].valid := false;
    end;
  end;
  Expected := Tags;
  for e : Entry do
    ClearEntry(e);
  end;
  undefine Wq;
  WqCount := 0;
  DecCredits := DEC_CREDITS;
  BcastCredits := BCAST_CREDITS;
  Pending := 0;
  Draining := false;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

function Arrival(index : 0..ARRIVALS) : Input;
var arrival : Input;
    kind : 0..2;
begin
  undefine arrival;
  arrival.valid := index > 0;
  if index > 0 then
    kind := (index - 1) / LINE_COUNT;
    arrival.line := (index - 1) % LINE_COUNT;
    if kind = 0 then
      arrival.opcode := OpRead;
    else
      arrival.opcode := OpWrite;
    end;
  end;
  return arrival;
end;

-- A new request is offered only where P1 could take it.
function ArrivalAllowed(index : 0..ARRIVALS) : boolean;
var arrival : Input;
begin
  if index = 0 then return true; end;
  if Draining | ReadyExists() then return false; end;
  arrival := Arrival(index);
  return CanIssue(arrival.line, arrival.opcode, 2);
end;

-- 0 nothing, 1 a decision credit returns, 2 a broadcast credit returns
function CreditAllowed(event : 0..2) : boolean;
begin
  if event = 1 then return DecCredits < DEC_CREDITS; end;
  if event = 2 then return BcastCredits < BCAST_CREDITS; end;
  return true;
end;

ruleset index : 0..ARRIVALS; event : 0..2 do
  rule "cycle"
    !ReadyExists() & ArrivalAllowed(index) & CreditAllowed(event)
  ==>
  var none : Entry;
  begin
    undefine none;
    Cycle(Arrival(index), false, none, false, none, event = 1, event = 2);
  end;

  ruleset replay : Entry do
    rule "cycle with replay"
      Tracker[replay].valid & Tracker[replay].state = Ready
      & ArrivalAllowed(index) & CreditAllowed(event)
    ==>
    var none : Entry;
    begin
      undefine none;
      Cycle(Arrival(index), false, none, true, replay, event = 1, event = 2);
    end;
  end;
end;

ruleset index : 0..ARRIVALS; completed : Entry do
  rule "cycle with completion"
    Tracker[completed].valid & Tracker[completed].state = Active
    & !ReadyExists() & ArrivalAllowed(index)
  ==>
  var none : Entry;
  begin
    undefine none;
    Cycle(Arrival(index), true, completed, false, none, false, false);
  end;

  ruleset replay : Entry do
    rule "cycle with completion and replay"
      Tracker[completed].valid & Tracker[completed].state = Active
      & Tracker[replay].valid & Tracker[replay].state = Ready
      & ArrivalAllowed(index)
    ==>
    begin
      Cycle(Arrival(index), true, completed, true, replay, false, false);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Deadlock
-- ----------------------------------------------------------------------------

-- Once draining, no request arrives but completions and credits still do.
-- A state in which nothing changes any more is reported as a deadlock,
-- unless the slice is empty, from where traffic may start again.
rule "start draining"
  !Draining
==>
begin
  Draining := true;
end;

rule "traffic resumes"
  Draining & !P2.valid & !P3.valid & WqCount = 0
  & (forall e : Entry do !Tracker[e].valid end)
  & DecCredits = DEC_CREDITS & BcastCredits = BCAST_CREDITS
==>
begin
  Draining := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- The array with every queued write applied must match the abstract map.
function TagsMatch() : boolean;
var value : WayEntry;
begin
  for s : Set do
    for w : Way do
      value := Tags[s][w];
      for i : 0..WQ_DEPTH-1 do
        if i < WqCount then
          if Wq[i].set = s & Wq[i].way = w then
            value := Wq[i].value;
          end;
        end;
      end;
      if value != Expected[s][w] then return false; end;
    end;
  end;
  return true;
end;

invariant "no tag update lost"
  TagsMatch();

invariant "no request lost or decided twice"
  Pending = UndecidedCount();

invariant "a waiting entry waits on a valid entry of its own line"
  forall e : Entry do
    (Tracker[e].valid & Tracker[e].state = Waiting)
      -> (Tracker[Tracker[e].pred].valid & Tracker[Tracker[e].pred].line = Tracker[e].line)
  end;

invariant "one wait list per line"
  forall e : Entry do forall f : Entry do
    (e != f & Tracker[e].valid & Tracker[f].valid & Tracker[e].line = Tracker[f].line)
      -> (Tracker[e].state = Waiting | Tracker[f].state = Waiting)
  end end;

invariant "a line is in at most one way"
  forall s : Set do forall a : Way do forall b : Way do
    (a != b & Expected[s][a].valid & Expected[s][b].valid)
      -> Expected[s][a].line != Expected[s][b].line
  end end end;

invariant "credits within their range"
  DecCredits <= DEC_CREDITS & BcastCredits <= BCAST_CREDITS;

-- ----------------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------------

cover "a request waits behind a tracker entry"
  exists e : Entry do Tracker[e].valid & Tracker[e].state = Waiting end;

cover "a write miss waits on its set"
  exists e : Entry do Tracker[e].valid & Tracker[e].state = SetWait end;

cover "an eviction shares the way with the new owner"
  exists e : Entry do exists f : Entry do
    e != f & Tracker[e].valid & Tracker[f].valid
    & Tracker[e].state = Active & Tracker[f].state = Active
    & Tracker[e].has_way & Tracker[f].has_way & Tracker[e].way = Tracker[f].way
    & SetOf(Tracker[e].line) = SetOf(Tracker[f].line) end end;

cover "a lookup stalls for a write queue slot"
  WqCount + 1 + HeldOne(P2) + HeldOne(P3) > WQ_DEPTH;

cover "P2 and P3 both hold a lookup"
  P2.valid & P3.valid;

cover "the tracker is full"
  forall e : Entry do Tracker[e].valid end;
