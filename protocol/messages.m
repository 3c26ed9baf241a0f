-- CONSTANTS

const
  SLOTS: 3;
  TILES: 4;
  LENGTH: 2;                       -- beats in a packet, 256 in the design
  LONGEST: 4;                      -- beats in the longest packet the DMA sends

-- TYPES

type
  Slot: scalarset(SLOTS);
  Tile: scalarset(TILES);
  Beat: 1..LENGTH;
  Count: 0..LONGEST;

  SlotState: enum { FREE, PENDING, RESIDENT, BARRED };
  PacketMode: enum { CLOSED, STORING, DISCARDING, BARRING };
  BistState: enum { BIST_OFF, BIST_DRAIN, BIST_RUN };

  SlotEntry: record
    state: SlotState;
    tile: Tile;                    -- while PENDING or RESIDENT
    bank: array [Beat] of Tile;    -- tile of the packet that wrote each beat
  end;

  Request: record
    valid: boolean;
    tag: Slot;
    tile: Tile;
  end;

  Queued: record
    valid: boolean;
    tile: Tile;
  end;

  Packet: record
    valid: boolean;
    tag: Slot;
    tile: Tile;                    -- tile whose pixels the beats carry
    sent: Count;
    stray: boolean;                -- answers no request
  end;

  Window: record
    valid: boolean;
    tile: Tile;
  end;

-- STATE

var
  slot: array [Slot] of SlotEntry;
  request: Request;                -- tracker request register
  queue: array [Slot] of Queued;   -- requests taken by the DMA, answered in any order
  dma: Packet;
  packet_mode: PacketMode;         -- open packet in the tile fill
  packet_tag: Slot;
  packet_count: Count;
  window: Window;                  -- window waiting in the check stage
  walking: boolean;                -- an output tile is being walked
  bist: BistState;
  faults: boolean;                 -- the DMA may still break the packet rules

-- SLOT TABLE

procedure FreeSlot(s: Slot);
begin
  slot[s].state := FREE;
  undefine slot[s].tile;
  undefine slot[s].bank;
end;

function Holds(s: Slot; t: Tile): boolean;
begin
  return (slot[s].state = PENDING | slot[s].state = RESIDENT) & slot[s].tile = t;
end;

function Present(t: Tile): boolean;
begin
  return exists s: Slot do Holds(s, t) end;
end;

function ResidentSlot(s: Slot; t: Tile): boolean;
begin
  return slot[s].state = RESIDENT & slot[s].tile = t;
end;

function Resident(t: Tile): boolean;
begin
  return exists s: Slot do ResidentSlot(s, t) end;
end;

-- VICTIM CHOICE

-- Any RESIDENT slot that the window does not read stands for the least
-- recently used one. The pipeline model keeps the real order.
function Victim(v: Slot): boolean;
begin
  if exists s: Slot do slot[s].state = FREE end then
    return slot[v].state = FREE;
  end;
  return slot[v].state = RESIDENT & !(window.valid & slot[v].tile = window.tile);
end;

function DemandWaits(): boolean;
begin
  return window.valid & !Present(window.tile);
end;

procedure Issue(v: Slot; t: Tile);
begin
  slot[v].state := PENDING;
  slot[v].tile := t;
  undefine slot[v].bank;
  request.valid := true;
  request.tag := v;
  request.tile := t;
end;

-- TILE FILL

procedure ClosePacket();
begin
  packet_mode := CLOSED;
  undefine packet_tag;
  undefine packet_count;
end;

procedure FillBeat(tag: Slot; data: Tile; last: boolean);
begin
  -- tag change
  if packet_mode != CLOSED & packet_tag != tag then
    if packet_mode = STORING | packet_mode = BARRING then
      FreeSlot(packet_tag);
    end;
    ClosePacket();
  end;

  -- first beat
  if packet_mode = CLOSED then
    packet_tag := tag;
    packet_count := 0;
    if slot[tag].state = PENDING then
      packet_mode := STORING;
    else
      packet_mode := DISCARDING;
    end;
  end;

  switch packet_mode
  case STORING:
    assert slot[tag].state = PENDING "fill writes only a PENDING slot";
    packet_count := packet_count + 1;
    slot[tag].bank[packet_count] := data;
    if packet_count = LENGTH then
      if last then
        slot[tag].state := RESIDENT;
        ClosePacket();
      else
        slot[tag].state := BARRED;
        undefine slot[tag].tile;
        undefine slot[tag].bank;
        packet_mode := BARRING;
        undefine packet_count;
      end;
    elsif last then
      FreeSlot(tag);
      ClosePacket();
    end;
  case DISCARDING:
    if last then
      ClosePacket();
    end;
  case BARRING:
    if last then
      FreeSlot(tag);
      ClosePacket();
    end;
  endswitch;
end;

-- START STATE

procedure Reset();
begin
  for s: Slot do
    FreeSlot(s);
  end;
  request.valid := false;
  undefine request.tag;
  undefine request.tile;
  ClosePacket();
  window.valid := false;
  undefine window.tile;
  walking := false;
  bist := BIST_OFF;
end;

-- The fetch DMA takes rst_core_n as well and drops its queue.
procedure ResetDma();
begin
  for s: Slot do
    queue[s].valid := false;
    undefine queue[s].tile;
  end;
  dma.valid := false;
  undefine dma.tag;
  undefine dma.tile;
  undefine dma.sent;
  undefine dma.stray;
end;

startstate "reset"
begin
  Reset();
  ResetDma();
  faults := true;
end;

-- OUTPUT TILES AND WINDOWS

rule "output tile starts"
  !walking & bist = BIST_OFF
==>
begin
  walking := true;
end;

rule "output tile ends"
  walking
==>
begin
  walking := false;
end;

ruleset t: Tile do
  rule "window enters"
    walking & !window.valid
  ==>
  begin
    window.valid := true;
    window.tile := t;
  end;
end;

-- Output back-pressure can hold a window, so leaving is never forced.
ruleset s: Slot do
  rule "window reads and leaves"
    window.valid & ResidentSlot(s, window.tile)
  ==>
  begin
    for b: Beat do
      assert slot[s].bank[b] = window.tile "a window reads only the tile it named";
    end;
    window.valid := false;
    undefine window.tile;
  end;
end;

-- REQUESTS

ruleset v: Slot do
  rule "demand request"
    DemandWaits() & !request.valid & Victim(v)
  ==>
  begin
    Issue(v, window.tile);
  end;
end;

ruleset v: Slot; t: Tile do
  rule "prefetch request"
    bist = BIST_OFF & !DemandWaits() & !request.valid & !Present(t) & Victim(v)
  ==>
  begin
    Issue(v, t);
  end;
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

function PortOpen(): boolean;
begin
  return bist != BIST_RUN;
end;

procedure DmaIdle();
begin
  dma.valid := false;
  undefine dma.tag;
  undefine dma.tile;
  undefine dma.sent;
  undefine dma.stray;
end;

rule "DMA takes request"
  request.valid
==>
begin
  assert !queue[request.tag].valid "second request on one tag";
  queue[request.tag].valid := true;
  queue[request.tag].tile := request.tile;
  request.valid := false;
  undefine request.tag;
  undefine request.tile;
end;

ruleset s: Slot do
  rule "DMA answers a request"
    !dma.valid & queue[s].valid
  ==>
  begin
    dma.valid := true;
    dma.tag := s;
    dma.tile := queue[s].tile;
    dma.sent := 0;
    dma.stray := false;
    queue[s].valid := false;
    undefine queue[s].tile;
  end;

  rule "DMA loses a request"
    faults & queue[s].valid
  ==>
  begin
    queue[s].valid := false;
    undefine queue[s].tile;
  end;
end;

-- A stray packet on a PENDING tag would be stored as that slot's tile, and
-- nothing at the fill port can tell, so the DMA sends one only on another tag.
ruleset s: Slot; d: Tile; last: boolean do
  rule "DMA starts a stray packet"
    faults & !dma.valid & PortOpen() & slot[s].state != PENDING
  ==>
  begin
    FillBeat(s, d, last);
    if !last then
      dma.valid := true;
      dma.tag := s;
      dma.tile := d;
      dma.sent := 1;
      dma.stray := true;
    end;
  end;
end;

-- Without faults a packet closes on its last beat, and one that has already
-- gone wrong closes on the next.
function RightLast(): boolean;
begin
  return dma.stray | dma.sent + 1 >= LENGTH;
end;

ruleset last: boolean do
  rule "DMA sends a beat"
    dma.valid & PortOpen()
    & (faults -> last | dma.sent + 1 < LONGEST)
    & (!faults -> last = RightLast())
  ==>
  begin
    dma.sent := dma.sent + 1;
    FillBeat(dma.tag, dma.tile, last);
    if last then
      DmaIdle();
    end;
  end;
end;

rule "DMA stops without tlast"
  faults & dma.valid & dma.sent > 0
==>
begin
  DmaIdle();
end;

-- BIST

rule "BIST start request"
  bist = BIST_OFF
==>
begin
  bist := BIST_DRAIN;
end;

rule "BIST takes the store"
  bist = BIST_DRAIN & !walking & !window.valid & !request.valid
  & packet_mode != STORING & packet_mode != BARRING
  & forall s: Slot do slot[s].state != PENDING & slot[s].state != BARRED end
==>
begin
  bist := BIST_RUN;
end;

rule "BIST ends"
  bist = BIST_RUN
==>
begin
  for s: Slot do
    FreeSlot(s);
  end;
  bist := BIST_OFF;
end;

-- CORE RESET

function Owed(s: Slot): boolean;
begin
  return (request.valid & request.tag = s) | queue[s].valid | (dma.valid & dma.tag = s);
end;

-- A slot that nothing will reach any more is recovered only by a core
-- reset. OVERDUE shows a PENDING one. A BARRED one shows only as FILL_LONG
-- and an MBIST start that waits.
function Stranded(): boolean;
begin
  return exists s: Slot do
    (slot[s].state = PENDING | slot[s].state = BARRED) & !Owed(s)
  end;
end;

rule "core reset"
  Stranded()
==>
begin
  Reset();
  ResetDma();
end;

-- CHECKS

invariant "a RESIDENT slot holds its own tile"
  forall s: Slot do
    slot[s].state = RESIDENT -> forall b: Beat do slot[s].bank[b] = slot[s].tile end
  end;

invariant "a tile is held by one slot at most"
  forall s: Slot do forall u: Slot do
    s != u & (slot[s].state = PENDING | slot[s].state = RESIDENT)
           & (slot[u].state = PENDING | slot[u].state = RESIDENT)
    -> slot[s].tile != slot[u].tile
  end end;

invariant "an outstanding request names a PENDING slot with its tile"
  (request.valid -> slot[request.tag].state = PENDING & slot[request.tag].tile = request.tile)
  & forall s: Slot do
      queue[s].valid -> slot[s].state = PENDING & slot[s].tile = queue[s].tile
    end;

invariant "a slot is BARRED only while its packet is open"
  forall s: Slot do
    slot[s].state = BARRED -> packet_mode = BARRING & packet_tag = s
  end
  & (packet_mode = BARRING -> slot[packet_tag].state = BARRED);

liveness "the window gets its tile"
  faults | !window.valid;

liveness "every fill settles"
  faults | (forall s: Slot do slot[s].state != PENDING & slot[s].state != BARRED end);

liveness "BIST gets the store"
  faults | bist != BIST_DRAIN;

cover "fills answered out of order"
  exists s: Slot do exists u: Slot do
    s != u & queue[s].valid & queue[u].valid & dma.valid & !dma.stray & dma.tag != s & dma.tag != u
  end end;

cover "window waits on a PENDING tile"
  window.valid & Present(window.tile) & !Resident(window.tile);

cover "a request goes out while a slot is BARRED"
  exists s: Slot do slot[s].state = BARRED end & request.valid;

cover "BIST drains with a miss outstanding"
  bist = BIST_DRAIN & DemandWaits() & exists s: Slot do slot[s].state = PENDING end;

cover "a stray packet is discarded while its tag is PENDING"
  packet_mode = DISCARDING & slot[packet_tag].state = PENDING;

cover "a lost request needs the core reset"
  Stranded() & window.valid;

cover "a stray packet left open swallows the answer on its tag"
  packet_mode = DISCARDING & dma.valid & !dma.stray & dma.tag = packet_tag & dma.sent > 0;

cover "BIST takes the store with a stray packet open"
  bist = BIST_RUN & packet_mode = DISCARDING;
