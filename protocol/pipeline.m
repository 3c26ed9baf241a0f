-- CONSTANTS

const
  SLOTS: 3;
  TILES: 4;
  STAGES: 3;                       -- P1, P3 (descriptor and address), P4 (read and data)
  READ: 2;                         -- the window in this stage reads the banks as it moves on
  BOUND: 3;                        -- tiles that the windows in flight may name

-- TYPES

type
  Slot: scalarset(SLOTS);
  Tile: scalarset(TILES);
  Stage: 1..STAGES;
  Rank: 1..SLOTS;                  -- 1 is the least recently used
  Count: 0..SLOTS + TILES;

  SlotState: enum { FREE, PENDING, RESIDENT, BARRED };

  SlotEntry: record
    state: SlotState;
    tile: Tile;                    -- while PENDING or RESIDENT
    rank: Rank;                    -- while RESIDENT
  end;

  Window: record
    valid: boolean;
    names: array [Tile] of boolean;   -- P1, the tiles the window touches
    pins: array [Slot] of boolean;    -- after P1, the slots it reads
    expect: array [Slot] of Tile;     -- until the read, the tile it reads from each
  end;

-- STATE

var
  slot: array [Slot] of SlotEntry;
  pipe: array [Stage] of Window;
  request_valid: boolean;          -- req_valid
  request_tag: Slot;
  current: array [Tile] of boolean;   -- footprint of the output tile being walked
  next: array [Tile] of boolean;      -- footprint of the next output tile
  next_ready: boolean;                -- its grid nodes are complete
  faults: boolean;                    -- the DMA may still break the packet rules

-- SLOT TABLE

function Present(t: Tile): boolean;
begin
  return exists s: Slot do
    (slot[s].state = PENDING | slot[s].state = RESIDENT) & slot[s].tile = t
  end;
end;

function Resident(t: Tile): boolean;
begin
  return exists s: Slot do slot[s].state = RESIDENT & slot[s].tile = t end;
end;

procedure FreeSlot(s: Slot);
begin
  slot[s].state := FREE;
  undefine slot[s].tile;
  undefine slot[s].rank;
end;

-- LEAST RECENTLY USED ORDER

procedure EnterResident(s: Slot);
var count: Count;
begin
  slot[s].state := RESIDENT;
  count := 0;
  for u: Slot do
    if slot[u].state = RESIDENT then
      count := count + 1;
    end;
  end;
  slot[s].rank := count;
end;

procedure LeaveResident(s: Slot);
begin
  for u: Slot do
    if slot[u].state = RESIDENT & u != s then
      if slot[u].rank > slot[s].rank then
        slot[u].rank := slot[u].rank - 1;
      end;
    end;
  end;
  undefine slot[s].rank;
end;

-- The slots a window reads become the most recent and keep their own order.
procedure Touch(used: array [Slot] of boolean);
var older: Count;
var rank: array [Slot] of Rank;
begin
  for s: Slot do
    if slot[s].state = RESIDENT then
      older := 0;
      for u: Slot do
        if slot[u].state = RESIDENT then
          if used[u] = used[s] then
            if slot[u].rank <= slot[s].rank then
              older := older + 1;
            end;
          elsif used[s] then
            older := older + 1;
          end;
        end;
      end;
      rank[s] := older;
    end;
  end;
  for s: Slot do
    if slot[s].state = RESIDENT then
      slot[s].rank := rank[s];
    end;
  end;
end;

-- VICTIM CHOICE

-- The window in P1 protects the slots whose tiles it names, and the later
-- stages the slots they read.
function Named(s: Slot): boolean;
begin
  return pipe[1].valid & pipe[1].names[slot[s].tile];
end;

function Reading(s: Slot): boolean;
begin
  return exists k: Stage do k > 1 & pipe[k].valid & pipe[k].pins[s] end;
end;

function Pinned(s: Slot): boolean;
begin
  return Named(s) | Reading(s);
end;

function Candidate(s: Slot; prefetch: boolean): boolean;
begin
  if slot[s].state != RESIDENT then
    return false;
  end;
  if prefetch & (current[slot[s].tile] | next[slot[s].tile]) then
    return false;
  end;
  return !Named(s) & !Reading(s);
end;

function Oldest(v: Slot; prefetch: boolean): boolean;
begin
  return Candidate(v, prefetch)
       & forall s: Slot do Candidate(s, prefetch) -> slot[s].rank >= slot[v].rank end;
end;

function AnyFree(): boolean;
begin
  return exists s: Slot do slot[s].state = FREE end;
end;

-- REQUESTS

function DemandTile(t: Tile): boolean;
begin
  return pipe[1].valid & pipe[1].names[t] & !Present(t);
end;

function DemandNeed(): boolean;
begin
  return exists t: Tile do DemandTile(t) end;
end;

function PrefetchTile(t: Tile): boolean;
begin
  return next_ready & next[t] & !Present(t);
end;

-- A prefetch waits while any tile of the window in P1 is absent, even when
-- that tile has no victim yet.
function Wanted(t: Tile): boolean;
begin
  if request_valid then
    return false;
  end;
  if DemandNeed() then
    return DemandTile(t) & (AnyFree() | exists v: Slot do Candidate(v, false) end);
  end;
  return PrefetchTile(t) & (AnyFree() | exists v: Slot do Candidate(v, true) end);
end;

function Quiet(): boolean;
begin
  return !exists t: Tile do Wanted(t) end;
end;

-- FREE slots are alike, so the first one found stands for any of them.
procedure ChooseVictim(var victim: Slot);
var prefetch: boolean;
var found: boolean;
begin
  prefetch := !DemandNeed();
  found := false;
  for v: Slot do
    if !found & slot[v].state = FREE then
      victim := v;
      found := true;
    end;
  end;
  for v: Slot do
    if !found & Oldest(v, prefetch) then
      victim := v;
      found := true;
    end;
  end;
  assert found "request without a victim";
end;

procedure Issue(v: Slot; t: Tile);
begin
  if slot[v].state = RESIDENT then
    LeaveResident(v);
  end;
  slot[v].state := PENDING;
  slot[v].tile := t;
  request_valid := true;
  request_tag := v;
end;

-- PIPE

function Miss(): boolean;
begin
  return pipe[1].valid & exists t: Tile do pipe[1].names[t] & !Resident(t) end;
end;

procedure ClearWindow(var w: Window);
begin
  w.valid := false;
  undefine w.names;
  undefine w.pins;
  undefine w.expect;
end;

-- Workload bound. After this edge the windows in flight name at most BOUND
-- tiles. In the design this holds only while neighbouring output pixels lie
-- close enough together in the source image.
function WithinBound(a: Tile; b: Tile): boolean;
var count: Count;
begin
  count := 0;
  for t: Tile do
    if t = a | t = b
       | (pipe[1].valid & pipe[1].names[t])
       | exists s: Slot do
           slot[s].state = RESIDENT & slot[s].tile = t
           & exists k: Stage do k > 1 & k < STAGES & pipe[k].valid & pipe[k].pins[s] end
         end
    then
      count := count + 1;
    end;
  end;
  return count <= BOUND;
end;

-- The pipe moves on at this edge. The bank read is the move out of stage
-- READ, and B_DOUT then holds through any stall.
procedure Advance();
var used: array [Slot] of boolean;
begin
  if pipe[READ].valid then
    for s: Slot do
      if pipe[READ].pins[s] then
        assert slot[s].state = RESIDENT & slot[s].tile = pipe[READ].expect[s]
          "a window reads only the tile it named";
      end;
    end;
    undefine pipe[READ].expect;
  end;

  for k := STAGES to 3 by -1 do
    pipe[k] := pipe[k - 1];
  end;

  ClearWindow(pipe[2]);
  if pipe[1].valid then
    pipe[2].valid := true;
    for s: Slot do
      used[s] := slot[s].state = RESIDENT & pipe[1].names[slot[s].tile];
      pipe[2].pins[s] := used[s];
      if used[s] then
        pipe[2].expect[s] := slot[s].tile;
      end;
    end;
    Touch(used);
  end;

  ClearWindow(pipe[1]);
end;

procedure Enter(a: Tile; b: Tile);
begin
  pipe[1].valid := true;
  for u: Tile do
    pipe[1].names[u] := u = a | u = b;
  end;
end;

-- START STATE

startstate "reset"
begin
  for s: Slot do
    FreeSlot(s);
  end;
  for k: Stage do
    ClearWindow(pipe[k]);
  end;
  request_valid := false;
  undefine request_tag;
  for t: Tile do
    current[t] := false;
    next[t] := false;
  end;
  next_ready := false;
  faults := true;
end;

-- CLOCK EDGES

-- The check, the victim and the request are decided on the state before
-- the edge, as in the tracker, and the edge applies them together. An edge
-- held by the almost-full flag without a request changes nothing.
ruleset t: Tile do
  rule "edge held, request"
    Wanted(t)
  ==>
  var victim: Slot;
  begin
    ChooseVictim(victim);
    Issue(victim, t);
  end;

  rule "edge, no coordinate, request"
    !Miss() & Wanted(t)
  ==>
  var victim: Slot;
  begin
    ChooseVictim(victim);
    Advance();
    Issue(victim, t);
  end;
end;

rule "edge, no coordinate"
  !Miss() & Quiet()
==>
begin
  Advance();
end;

ruleset a: Tile; b: Tile do
  rule "edge, coordinate"
    current[a] & current[b] & !Miss() & WithinBound(a, b) & Quiet()
  ==>
  begin
    Advance();
    Enter(a, b);
  end;

  ruleset t: Tile do
    rule "edge, coordinate, request"
      current[a] & current[b] & !request_valid & !Miss() & WithinBound(a, b) & Wanted(t)
    ==>
    var victim: Slot;
    begin
      ChooseVictim(victim);
      Advance();
      Enter(a, b);
      Issue(victim, t);
    end;
  end;
end;

-- OUTPUT TILES

ruleset a: Tile; b: Tile do
  rule "next grid nodes complete"
    !next_ready
  ==>
  begin
    for u: Tile do
      next[u] := u = a | u = b;
    end;
    next_ready := true;
  end;
end;

rule "next output tile starts"
  next_ready
==>
begin
  current := next;
  for u: Tile do
    next[u] := false;
  end;
  next_ready := false;
end;

-- DMA

-- Faults can end for good at any point, so every state is also reached
-- without them. Liveness is asked only of those states, so that no fault
-- can lead out of a stuck one.
rule "DMA faults end"
  faults
==>
begin
  faults := false;
end;

rule "DMA takes the request"
  request_valid
==>
begin
  request_valid := false;
  undefine request_tag;
end;

function Owed(s: Slot): boolean;
begin
  return slot[s].state = PENDING & !(request_valid & request_tag = s);
end;

ruleset s: Slot do
  rule "packet completes"
    Owed(s)
  ==>
  begin
    EnterResident(s);
  end;

  rule "short packet frees the slot"
    faults & Owed(s)
  ==>
  begin
    FreeSlot(s);
  end;

  rule "long packet bars the slot"
    faults & Owed(s)
  ==>
  begin
    FreeSlot(s);
    slot[s].state := BARRED;
  end;

  rule "surplus beats end"
    slot[s].state = BARRED
  ==>
  begin
    FreeSlot(s);
  end;
end;

-- CHECKS

invariant "a tile is held by one slot at most"
  forall s: Slot do forall u: Slot do
    s != u & (slot[s].state = PENDING | slot[s].state = RESIDENT)
           & (slot[u].state = PENDING | slot[u].state = RESIDENT)
    -> slot[s].tile != slot[u].tile
  end end;

invariant "the request register names a PENDING slot"
  request_valid -> slot[request_tag].state = PENDING;

invariant "the RESIDENT slots are ranked one to their number"
  forall s: Slot do
    slot[s].state = RESIDENT ->
      forall u: Slot do
        (u != s & slot[u].state = RESIDENT -> slot[u].rank != slot[s].rank)
      end
      & forall r: Rank do
        r < slot[s].rank -> exists u: Slot do slot[u].state = RESIDENT & slot[u].rank = r end
      end
  end;

liveness "the pipe empties and every fill settles"
  faults
  | (forall k: Stage do !pipe[k].valid end
     & forall s: Slot do slot[s].state != PENDING & slot[s].state != BARRED end);

cover "a demand and a prefetch want the same edge"
  !request_valid & DemandNeed() & exists t: Tile do PrefetchTile(t) end;

cover "a miss evicts the older of two RESIDENT slots"
  !request_valid & DemandNeed() & !AnyFree()
  & exists s: Slot do exists u: Slot do
      s != u & Candidate(s, false) & Candidate(u, false)
    end end;

cover "a stalled window of the last tile pins a slot that prefetch would take"
  Miss() & next_ready & !request_valid
  & (exists s: Slot do
       slot[s].state = RESIDENT & !current[slot[s].tile]
       & Reading(s)
     end)
  & exists t: Tile do PrefetchTile(t) end;

cover "every slot is pinned"
  forall s: Slot do slot[s].state = RESIDENT & Pinned(s) end;
