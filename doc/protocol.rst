Tile slot protocol models
=========================

The residency tracker and the tile fill share one slot table. A slot is
FREE, PENDING, RESIDENT or BARRED. The tracker makes a slot PENDING when it
issues a request with the slot's tag, and the tile fill moves it on when the
packet with that tag completes, ends short or runs long. A window passes the
check only when every tile it names is RESIDENT, and the pins keep a slot from
being taken while a window ahead of the check still reads it. The rules are
in the interface specification (Source tiles and the tile request, Fill
packets, Memory BIST, Ordering where requests meet) and in the architecture
note (Residency tracker, Tile fill, Memory BIST).

We check these rules with two small Murphi models in ``protocol/``, run by
Rumur under ``make model``. Each model has a set of broken variants under
``protocol/bad/`` that ``make model-bad`` runs, and each variant must give
its own counterexample.

Message model
-------------

``messages.m`` follows the requests, the fill beats and the slot table one
event at a time. It holds:

- one window in the check stage, naming one tile, which may stay after its
  tile is RESIDENT (output back-pressure)
- demand requests for the window's tile and prefetch requests for any absent
  tile, prefetch only while no demand waits and no MBIST drain runs
- victims FREE first, then any RESIDENT slot that the window does not read
  (this stands for the least recently used one)
- the request register, and a DMA that takes requests into a queue by tag and
  answers them in any order
- the tile fill of the architecture note, with one open packet that is
  storing, discarding or barring and is closed by ``fill_tlast`` or by a beat
  with another tag, where the 256th beat of a stored packet either completes
  it or bars the slot
- the MBIST sequence: a latched start, a drain in which the output tile is
  finished, demand misses and fills go on and prefetch stops, the hand-over
  when no window, request, PENDING or BARRED slot or open stored or barred
  packet is left, a run that closes the fill port, and the end that frees
  every slot
- a core reset that clears the core and the DMA queue

The DMA can break the packet rules in these ways: a packet that ends short,
a packet with up to two surplus beats with or without ``fill_tlast``, a packet
that stops without ``fill_tlast``, a stray packet on a tag that is not
PENDING, and a lost request. A slot that nothing will reach any more is
recovered only by the core reset, so the model offers the reset once a
PENDING or BARRED slot has nothing left for it in the request register, the
DMA queue or the packet being sent.

Pipeline model
--------------

``pipeline.m`` follows the tracker edge by edge. One rule is one ``clk_core``
edge, and the check, the victim and the request are decided on the state
before the edge and applied together, as in the tracker. It holds:

- three stages: P1 (the checked window and the tiles it names), one stage for
  the descriptor and address registers (the slots the window reads and the
  tile expected from each), and one for the macro read and the read data
  register (pins only)
- the bank read as the move out of the second stage, where the model asserts
  that every slot read is RESIDENT with the tile the window named
- pins: the window in P1 protects the slots whose tiles it names, the later
  stages the slots they read
- victims FREE first, then the least recently used RESIDENT slot that is not
  pinned, and for prefetch also outside the current and the next footprint
- recency: a window's slots become the most recent as it enters the
  descriptor, and a slot that turns RESIDENT becomes the most recent
- demand before prefetch, and no prefetch while any tile of the window in P1
  is absent
- output back-pressure on any edge, where a held edge can still issue a
  request
- output tiles whose footprints cover one or two tiles, with the next tile's
  nodes completing and the next tile starting at any edge, while windows of
  the previous tile are still in flight
- fills that complete, end short (FREE) or run long (BARRED, later FREE) in
  any order

Lost packets and the core reset are left to the message model. The windows in
flight after an edge may name at most three tiles, as many as there are
slots. This is the workload bound that the interface specification gives as
the node spacing (Grid packets).

Abstraction
-----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Message model
     - Pipeline model
     - Design
   * - slots
     - 3
     - 3
     - 8
   * - tiles
     - 4
     - 4
     - 2^27 IDs
   * - beats in a packet
     - 2, the DMA sends up to 4
     - one event per outcome
     - 256
   * - tiles named by a window
     - 1
     - 1 or 2
     - 1, 2 or 4
   * - windows in flight
     - 1
     - 3
     - P1 to P5
   * - recency
     - any unread RESIDENT slot
     - full order
     - one bit per slot pair

Slots and tiles are scalarsets, so Rumur folds states that differ only by a
renaming of slots or tiles.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - a slot holds one tile
     - a RESIDENT slot holds its own tile in every beat, a tile is held by one
       slot at most, an outstanding request names a PENDING slot with its
       tile, fill writes reach only a PENDING slot, a slot is BARRED only
       while its packet is open
     - a tile is held by one slot at most, the request register names a
       PENDING slot, the recency ranks stay a permutation
   * - a window reads only the tile it named
     - assertion as the window leaves
     - assertion at the bank read
   * - fills in any order complete
     - liveness: every fill settles
     - liveness: the pipe empties and every fill settles
   * - the pipe never deadlocks
     - liveness: the window gets its tile, MBIST gets the store, and Rumur's
       deadlock check
     - the same liveness property

A Rumur liveness property asks that from every reachable state some state
that meets it can be reached. This is deadlock freedom under a fair DMA. To
keep a DMA fault from being the way out of a stuck state, the faults can end
for good at any point, and the liveness properties are asked only of the
states after that. Every state is also reached without faults, so no stuck
state is missed.

Each model also has cover properties, and a cover that is never hit counts
as an error. They show that the models reach fills answered out of order, a
window waiting on a PENDING tile, a request issued while a slot is BARRED, an
MBIST drain with a miss outstanding, a stray packet discarded on a PENDING
tag, a lost request, a stray packet left open that swallows the answer on its
tag, MBIST taking the store with a stray packet open, a demand and a prefetch
wanted at the same edge, a miss that evicts the older of two RESIDENT slots, a
stalled window of the last tile pinning a slot that prefetch would take, and
every slot pinned.

Running the models
------------------

``make model`` generates the C verifier of each model with ``rumur --threads
2``, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it with a limit of
300 s. A model passes only when its verifier exits with 0 and reports both
"No error found" and "State Space Explored". The logs are in
``build/model/``.

``make model-bad`` applies each sed script in ``protocol/bad/MODEL/`` to its
model, fails if the script changed nothing, and runs the variant on one
thread so that the counterexample is the same from run to run. A variant
passes only when its verifier exits with 1, reports the expected error and
holds the expected step in its trace. The expected errors and steps are
listed in ``protocol/model.mk``.

We ran both targets with Rumur 2025.02.02 (Debian package) and GCC 12.4:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Verifier time
   * - ``make model``, messages
     - 63,502
     - 381,291
     - 4 s
   * - ``make model``, pipeline
     - 225,314
     - 1,358,257
     - 36 s
   * - ``make model-bad``, pipeline over_bound
     - 237,254
     - 1,420,385
     - 47 s

``make model`` took 55 s from a clean build folder, generation and
compilation included, and ``make model-bad`` took 115 s. The other nine
variants stop within 5 s. Each model run uses two threads, so a parallel make
runs more than two.

Broken variants
---------------

Each variant breaks one rule, and the counterexample is the shortest that
Rumur finds. The last column names the bench run whose scenario matches.

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - Variant
     - Rule broken
     - Counterexample
     - Bench scenario
   * - ``bist_blocks_fill``
     - The fill port closes at the next packet boundary once an MBIST start
       is latched.
     - A prefetch is taken by the DMA, the start is latched, the port is
       closed before the packet, and MBIST waits for the PENDING slot for
       ever (deadlock).
     - ``mbist_traffic``: MBIST start with a miss outstanding, a window
       waiting on a PENDING tile and a prefetch PENDING
   * - ``bist_ignores_pending``
     - MBIST takes the store once the pipe is empty, with slots PENDING.
     - A prefetch is taken by the DMA, MBIST runs and frees every slot while
       the request is still queued, so the next miss on that tag would take
       the late packet as its own tile.
     - ``mbist_traffic``, with the prefetched packet held back until after
       the start
   * - ``surplus_frees``
     - A 256th beat without ``fill_tlast`` frees the slot at once.
     - A packet runs long, its tile is requested again into the same slot,
       and the surplus beat with ``fill_tlast`` is taken as a one-beat short
       packet that frees the slot with the request outstanding.
     - ``fillerr``: surplus beats after a long packet (257 beats, the last
       with ``fill_tlast``, after the tile is requested again)
   * - ``discard_ends_at_length``
     - A discarded packet ends at 256 beats, as a stored one does.
     - A stray packet starts on a FREE tag, the tag is requested, and the
       stray's surplus beat opens a packet on the PENDING slot and frees it.
     - ``fillerr``: an unexpected packet longer than 256 beats whose tag is
       requested while it runs
   * - ``no_core_reset``
     - Nothing recovers a lost request (a DMA that stays silent).
     - The DMA loses a request, the slot stays PENDING, and an MBIST start
       waits for ever (deadlock).
     - ``fillerr``: a missing packet sets ``OVERDUE``, and a core reset lets
       the run go on
   * - ``barred_never_reset``
     - Nothing recovers a BARRED slot whose packet never ends.
     - A packet runs long without ``fill_tlast`` and the DMA falls silent,
       so an MBIST start waits for ever with ``OVERDUE`` clear (deadlock).
     - ``fillerr`` or ``mbist_traffic``: a long packet without
       ``fill_tlast`` and nothing after it, then an MBIST start
   * - ``reset_keeps_dma``
     - The core reset leaves the DMA queue.
     - Two requests are queued, one is lost, the core reset frees every slot,
       and the other request still waits for a FREE slot.
     - ``resets``: a core reset in mid-traffic with requests outstanding
   * - ``prefetch_ignores_pins``
     - The prefetch victim ignores the slots read after P1.
     - A window of the previous output tile is held in P3 by the almost-full
       flag, the next tile's nodes complete, prefetch takes the slot, and the
       window reads a PENDING slot.
     - ``rowchange``: out-of-order fills with a row change under a stall
   * - ``check_stage_unprotected``
     - Victims ignore the tiles named by the window in P1.
     - At the edge where a window of the previous tile passes the check, a
       prefetch takes the slot that it reads. This shows only because the
       check and the victim are decided on the same state before the edge.
     - ``rowchange``: a prefetch at the output tile change
   * - ``over_bound``
     - The windows in flight may name four tiles with three slots.
     - The window in P1 names two tiles, one absent, and the other slots are
       pinned by the windows ahead, so no victim is left and the pipe stops.
     - ``edges``: a stretched tile beyond the node spacing stops with
       ``NO_VICTIM``

Findings
--------

The models pass with the fixes of the review table (R3, R4, S1 and S4) in
place, and the variants above show what each of them prevents. We also found
the following.

- Where a discarded packet ends is not stated in the interface specification.
  Its row for a tag that is not PENDING says only that the whole packet is
  discarded, and a reader could take the 256-beat end of a stored packet as
  the end of a discarded one too. ``discard_ends_at_length`` shows that this
  reading frees a PENDING slot with its request outstanding, which later
  stores one tile as another. The architecture note (Tile fill) runs a
  discarded packet until ``fill_tlast`` or another tag whatever its length,
  and the model follows it. We propose this row text for Fill packets: "tag
  of a slot that is not PENDING: the packet is consumed and discarded up to a
  beat with ``fill_tlast`` or a beat with another tag, whatever its length,
  ``FILL_UNEXPECTED`` set".
- A consequence of that rule is that a stray packet without ``fill_tlast``
  also swallows the next packet with its tag. The answer to a later request
  on that tag is discarded, the slot stays PENDING, and ``OVERDUE`` and a core
  reset recover it. The model reaches this case (a cover) and passes through
  the reset. It needs two DMA faults in one packet, and we propose no change.
- A long packet that never ends leaves its slot BARRED. As the interface
  specification now states, this holds MBIST step 2 and ``OVERDUE`` does not
  count the time, so only ``FILL_LONG`` and the MBIST busy bit show it and a
  core reset is the only recovery (``barred_never_reset``). The model offers
  that reset. If one status bit should cover every slot that the fill port
  strands, ``OVERDUE`` could count BARRED time as well, since the counter
  already runs from the issue.
- The pipeline model needs a bound on the tiles in flight, and
  ``over_bound`` shows the ``NO_VICTIM`` stop without it. The interface
  specification bounds this by the node spacing of 56 source pixels, or 7
  between neighbouring output pixels. The windows of five consecutive pixels
  then span at most 4 x 7 + 5 = 33 pixels in each direction between jumps,
  which is two tiles, and one row or tile jump makes at most eight tiles. The
  tracker pins P1 to P4, one window fewer than that figure assumes.
- The prefetch victim row of the interface specification (Ordering where
  requests meet) excludes the current footprint only, while the architecture
  note also excludes the next one. Both pass the checks. With the current one
  only, a prefetch can evict a tile that it has just fetched for the next
  output tile. We propose "... and that lies outside the current and the next
  tile's footprints" for that row.
- A stray packet that arrives on a PENDING tag is stored as that slot's tile,
  since the fill carries the tag alone. The model lets stray packets start
  only on tags that are not PENDING, so the DMA must send a packet only in
  answer to a request. Packets left over from before a core reset are kept
  out by the DMA reset, which ``reset_keeps_dma`` shows is needed.

Limits
------

- The sizes are small: three slots, four tiles, two-beat packets, windows of
  one or two tiles and three pipeline stages. We have not shown that larger
  sizes add no behaviour.
- Fill events reach the slot table at once. The delay of one to three cycles
  in the design, and the tile fill's rule that a slot with a close event on
  its way is no longer PENDING, are not modelled.
- The registered victims, chosen one edge early and checked again at the
  issue, the prefetch sweep, the footprint flags that may be nine cycles old,
  the order in which the tiles of one window are requested, and several fill
  events in one cycle are not modelled.
- Liveness is reachability of a good state, so a schedule that starves one
  window while other work goes on is not found.
- The models are not checked against the RTL. The assertions in
  ``gce_residency`` and ``gce_tile_fill`` carry the main invariants into
  simulation.
