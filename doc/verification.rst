Verification
============

The top-level testbench ``icefish_gce_tb`` holds one ``icefish_gce`` as
``dut`` and reaches it only through its ports. It was written from the
interface specification. The architecture note was read only for sizes and
for the internal names that the assertions use. Every output pixel is
compared with a bit-accurate reference model, and the fetch DMA, the grid
source, the APB master and the TAP host are models inside the testbench.

Testbench
---------

The testbench consists of these parts:

- ``tb/icefish_gce_tb.sv``, the top: clocks at 8.5 ns (``+period_ns``),
  20 ns and 50 ns with unrelated phases, the drivers, the monitors and the
  twelve runs.
- ``tb/gce_tb_pkg.sv``: register offsets, the test image and the list of
  macro faults that the macro model reads.
- ``tb/RM_IHPSG13_2P_512x16_c2_bm_bist.sv``, a model of the kit macro with
  the same pins. The sign-off configuration names it as the macro's model,
  so it is not in the bench's file list.
- ``tb/gce_tb_cells.sv``, behavioural models of the two kit cells that the
  RTL instantiates. Only the local build uses it, because sign-off makes its
  own cell models from Liberty.
- ``model/gce_model.py``, the reference model, and
  ``tests/cases/gen_cases.py``, which writes the case data from it.

The test image is a hash of band, line modulo 2^21 and sample. The fill
packets of the DMA model and the reference model compute the same values,
so no tile data is stored. About one pixel in 32 carries quality flags.

Each case folder ``tests/cases/NAME/`` holds three generated files, read
with ``$readmemh``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents, per output tile
   * - ``grid.hex``
     - the 51 words of the grid packet
   * - ``tiles.hex``
     - nine words: band, ``IMG_SAMPLES``, ``IMG_LINES``, line tile range
       and sample tile range of every window (line range before the wrap),
       the index of a twin tile or ``ffffffff``, and 1 for a grid whose
       neighbouring nodes lie more than 56 source pixels apart
   * - ``expect.hex``
     - 1024 words ``{band, out_tdata}`` in raster order

A twin is the same grid under another image size. The monitor accepts a
tile that matches either twin completely, which is how a configuration
change at a tile boundary is checked: one consistent set per tile, never a
mix. The generator takes ``COEF_W`` from the architecture note (10) and
writes a comment line into every file saying that it is generated.

The model also gives the largest line or sample distance between
neighbouring nodes of a grid, and the most source tiles that the windows of
five consecutive pixels touch. The generator marks every tile beyond the
guaranteed spacing and fails if the limit tile of the edge case stops
reaching eight source tiles in five windows.

Models and checks
~~~~~~~~~~~~~~~~~

- Output monitor: every transferred pixel against ``expect.hex``, with
  ``out_tdest``, ``out_tuser`` on pixel (0, 0) and ``out_tlast`` on pixel
  (31, 31). A pixel with no tile due fails.
- Fetch DMA model: a request is answered 128 cycles after it is taken, then
  one beat per cycle. Among the requests that are due it serves the newest
  (default), a random one, or, in order 3, holds a lone request for up to
  600 cycles so that a younger one goes first. It can cut, lengthen, drop,
  duplicate or invent packets (an invented one may be longer than 256
  beats), it can aim a fault at the packet of one tile, and it drops its
  queue at a core reset.
- Slot model: follows FREE, PENDING, RESIDENT and BARRED for each slot from
  the request words and the fill beats seen at the ports, by the fill packet
  outcome table. It predicts ``FILL_SHORT``, ``FILL_LONG``,
  ``FILL_UNEXPECTED``, ``STORE_CLEARED`` and ``NO_VICTIM``, and it is
  compared with ``SLOT_STATE``. A slot counts as PENDING from the edge
  before its request word first appears on ``req_data``, and BARRED time
  is not counted. ``OVERDUE`` may be set from (limit - 1) x 256 cycles of
  PENDING time and must be set after limit x 256 + 40 cycles, which allows
  for the event register and the status crossing.
- Request checks: bits 31:30 are 0, the slot is neither PENDING nor BARRED,
  the tile is not already PENDING or RESIDENT in any slot, the tile lies in
  the footprint of an output tile in flight, no request while MBIST holds
  the store, and a forbidden line tile in the edge run.
- Prefetch checks: a request outside the footprint of the tile being walked
  is taken as a prefetch. None may come from 8 cycles after an MBIST start
  until the store is handed over. A prefetch into a RESIDENT slot must not
  evict a tile inside the footprint of the tile being walked or of the next
  tile. The walker runs at most about 20 pixels ahead of the output port, so
  the tile being walked is the one at the output, and the eviction check
  runs only from its pixel 32 to pixel 991. The next tile counts from 24
  cycles after its last grid word, because the tracker's footprint flags
  may be nine cycles old.
- Port rules: valid and data held until ready on the request and output
  ports; ``grid_tready``, ``fill_tready``, ``req_valid`` and ``out_tvalid``
  0 while the core domain is in reset and never unknown outside it;
  ``apb_pready`` 0 in APB reset, exactly one wait state for an access
  whose setup phase is sampled in APB reset and none for any other;
  ``scan_out`` 0; ``tdo`` 0 outside Shift-IR and Shift-DR and changing only
  on a falling edge of ``tck``.
- MBIST hold: ``fill_tready`` falling out of reset is taken as the store
  being handed to BIST. It must follow a start request, find no slot
  PENDING or BARRED and no storing packet open, last under 8,000 cycles, and
  free every slot.
- ``TILE_COUNT`` during traffic: a read must lie between the tiles
  completed at the port 32 cycles before the read is issued and those
  completed when it returns.
- Rates and latency: ``FIGURE sustained_mpixel_s`` must reach 67.2 and
  ``FIGURE resident_mpixel_s`` 117.6, one pixel per 8.5 ns cycle. With
  every tile resident the pixels must follow each other in consecutive
  cycles, and ``FIGURE first_pixel_cycles``
  (last grid word to first pixel) must not exceed 21.
- Node spacing: ``NO_VICTIM`` must stay 0 for every grid within the
  guaranteed spacing. A tile beyond it must either give its pixels correctly
  with ``NO_VICTIM`` at 0, or stop. A stop is taken when no pixel, request or
  fill beat has passed for 2,000 cycles with nothing left at the DMA. It
  must then show ``NO_VICTIM`` and ``BUSY``, ``SLOT_STATE`` must read all
  eight slots RESIDENT, and the ports must stay quiet for 2,000 more cycles.
  The testbench then resets the core domain and goes on.
- Watchdogs: a run fails after 20,000 core cycles without a pixel while one
  is due (it then prints the slot model), and after 4 ms of simulated time.

Assertions
~~~~~~~~~~

The macro model checks at its pins, independently of the RTL:

- ``bist_en_rule_a`` and ``bist_en_rule_b``: no port enabled at the edge
  before, at or after a change of ``BIST_EN`` (the datasheet rule). A broken
  rule also makes the data unknown.
- ``ports_apart``: port A and port B never access one address in the same
  cycle, in functional and BIST mode.

The RTL carries its own assertions, which are evaluated in the same runs:

- ``bist_en_change_quiet`` and ``ports_apart`` in ``gce_sram_2p``
- ``write_free`` and ``read_full`` in ``gce_grid_in``
- ``write_targets_pending`` in ``gce_tile_fill``
- ``window_reads_its_tile``, ``pinned_slot_resident``, ``victim_not_pinned``,
  ``request_not_held`` and ``fill_event_pending`` in ``gce_residency``
- ``buffer_overflow`` in ``gce_out``
- ``latency_bound`` in ``icefish_gce``, the 12-cycle bound from an accepted
  coordinate to its pixel, which the testbench cannot see at the ports

Running
-------

``make bench`` (``tb/bench.mk``) builds the testbench in Verilator with
``--binary --timing`` under ``build/tb`` and runs every entry of
``design.json``'s plusargs, with ``+period_ns=8.5`` last, as sign-off does.
It prints a table and fails if any run fails. ``make cases-check`` runs the
model's self-test and regenerates every case in memory, failing on a stale
or missing file. Sign-off runs the same twelve runs with
``signoff run signoff/icefish_gce.toml --only design,bench``, and adds the
mutant and coverage checks with ``--only design,bench,mutants,coverage``,
which takes about six minutes on four cores.

The package ``tb/gce_tb_pkg.sv`` holds the ``IDCODE`` that the testbench
expects, 0x31CEF1E3 for release 1.3, so it changes with the TAP at each new
layout while the rest of the testbench stays as it is. Release 1.2 raised
the version to 2 through patches to copies of the TAP and the package under
``build/eco``, at ``98545b6``.

Runs
----

``make bench`` builds the runs in Verilator, as the sign-off does, and
``make bench-4state`` runs the same twelve in the four-state simulator from
unknown registers. At ``d4243e8`` all twelve pass in both, in 15 s of wall
time for the four-state set. A copy of the RTL whose output stage rounds down
instead of to nearest fails 11 of the 12 four-state runs. Only ``mbist_fault``, which compares
no pixels, passes.


The results are from ``make bench`` on the RTL of commit ``8910bac``
(Verilator 5.046). CPU time is Verilator's own figure for the run, and it
varies by about a third with the load on the machine.

.. list-table::
   :header-rows: 1
   :widths: 14 52 14 10 10

   * - Run
     - What it does
     - Covers
     - Result
     - CPU s
   * - ``workload``
     - 28 output tiles at unit scale and 1.5 degrees, seven along a row in
       each of four bands, band after band, with the DMA model at its
       128-cycle latency. The rate is taken from the first pixel of tile 1
       to the last pixel of tile 27. The activity is the one that sign-off
       uses for power.
     - throughput
     - pass, 117.01 Mpixel/s
     - 0.29
   * - ``resident``
     - Two tiles are loaded, then eight more passes over them must issue no
       request, give one pixel per cycle across tile boundaries, and start
       within the latency bound.
     - throughput, latency
     - pass, 117.65 Mpixel/s, 21 cycles
     - 0.16
   * - ``stalls``
     - Eight tiles in four bands, rotated by -4 to 20 degrees at scales 0.9
       to 1.2, played eleven times with ``out_tready`` at 60%,
       ``req_ready`` at 50%, gaps in the grid stream and the DMA answering
       in random order with up to 200 extra cycles. ``TILE_COUNT`` is read
       about every 1,000 cycles during the traffic.
     - R1
     - pass
     - 0.43
   * - ``bands``
     - Two positions in all four bands over the same ground, first
       band-interleaved, then band-sequential.
     - R2
     - pass
     - 0.22
   * - ``rowchange``
     - Four groups of two output tile rows of three tiles, rotated by 2, 12,
       20 and 28 degrees, and two tiles of another band. Each row change
       stalls the first tile of the new row while the last windows of the
       old row sit in the pipe. The first pass uses DMA order 3, so the
       prefetch of the next tile is answered before the demand miss, and the
       second pass answers in random order.
     - R3
     - pass
     - 1.48
   * - ``fillerr``
     - A packet closed by ``fill_tlast`` at beat 100, one cut by another tag
       at beat 37, 257 beats with the surplus beat 600 cycles late
       (``SLOT_STATE`` must read BARRED in the gap), a prefetch of 257 beats
       with the surplus beat 3,000 cycles late and an MBIST start as it is
       requested (the store waits for the surplus beat, and ``OVERDUE``
       stays 0 although the gap is longer than the limit), 257 beats back to
       back, 256 beats without ``fill_tlast`` followed by another tag, a
       packet for a RESIDENT slot, the same tag twice, a short grid packet,
       a long one, and one with 60 words after word 50. Then a lost request
       at limits of 12 and 3: ``STATUS`` is read 24 cycles before the
       earliest ``OVERDUE`` and 40 cycles after the latest, with ``BUSY``
       set and the slot PENDING, and each time a core reset recovers.
       Between the two, a stray packet of 300 beats on a FREE tag that is
       requested while the packet runs.
     - R4, S4
     - pass
     - 0.66
   * - ``mbist_traffic``
     - An MBIST start issued at the first demand request (the TAP waits in
       Pause-DR and goes to Update-DR when the request appears), then one
       issued while a prefetch is outstanding, with the DMA holding its
       answers 2,500 cycles so that the prefetch is still PENDING when the
       pipe has emptied. A second start during the run is ignored, the log
       reads 0x4 while busy, and traffic resumes on the cleared store.
     - R5, S1
     - pass
     - 0.45
   * - ``resets``
     - ``trst_n`` alone after an MBIST start in mid-traffic (the run goes
       on, the log is kept, the first scan after release reads
       ``IDCODE``); ``apb_rst_n`` alone during a tile (pixels and
       ``TILE_COUNT`` unaffected, the first access after release reads the
       reset ``IMG_SAMPLES``); four accesses whose setup phase is sampled
       at the edge that releases ``apb_rst_n`` (a write to
       ``OVERDUE_LIMIT`` that is read back, a read of ``ID``, a read of an
       unmapped address and a write to ``ID``), each with one wait state and
       the normal response; ``rst_core_n`` alone with requests
       outstanding, a grid word waiting at the port and a stale packet
       offered across the release (discarded as unexpected); last,
       ``rst_core_n`` for two edges at pixel 100 of a tile, with
       ``latency_bound`` quiet and the next two tiles right.
     - resets, R4
     - pass
     - 0.18
   * - ``mbist_pass``
     - ``IDCODE`` from Test-Logic-Reset and by instruction, a 1-bit bypass
       for ``EXTEST``, ``SAMPLE/PRELOAD``, ``BYPASS`` and two unused
       opcodes, IR and DR scans split by Pause-IR and Pause-DR, IR and DR
       scans that leave Capture without a shift, four runs cut by
       ``rst_core_n`` for two edges (a write of element 0, a read of
       element 1, a write of element 3 and a port A read of element 6),
       each with the macro model's rules quiet and followed by a log of 0
       over APB and the TAP, idle registers and a tile, then a clean run with
       the busy log and ``MBIST_BUSY`` during it, a second start ignored,
       and traffic after the run.
     - TAP, MBIST, resets
     - pass
     - 0.24
   * - ``mbist_fault``
     - Five runs with faults from the bench's fault list: one stuck-at-1
       bit (macro 9, address 300, bit 5, element 1), one stuck-at-0 bit
       (element 2), two macros failing at the same read (the lower macro
       with its own lowest bit), failures in two elements (the first in
       time), and a bit seen only by the port A reads of element 6.
     - MBIST log
     - pass
     - 0.61
   * - ``edges``
     - A 1000 x 3200 image: nodes at samples -4 and +4 (pixel 6 of the cell
       reads sample +2), the top edge, the top-left corner, the last lines
       (line 3198.5 clamps to 3197, and no request may name line tile 100),
       a half-scale tile from outside the image, a 4 x 4 image, and the line
       tile wrap at 2^16. Then a grid cell stretched to 40 samples per
       pixel, beyond the guaranteed spacing, and last a tile with its nodes
       56 pixels apart behind a tile of band 1 (see below).
     - S2, S3
     - pass, tile 9 stops with ``NO_VICTIM``
     - 1.03
   * - ``apb``
     - Reset values, ``apb_pslverr`` on unmapped addresses and read-only
       registers, field widths and the lower bound of 4, ``apb_paddr[1:0]``
       ignored, ``CTRL.ENABLE`` and ``CTRL.PREFETCH``, ``GRID_ERROR`` as a
       W1C bit, ``BUSY``, and image-size writes that meet tile boundaries.
     - registers
     - pass
     - 0.21

All runs together take 6.1 s of CPU time.

The reset checks lengthen ``resets`` from 156 to 191 us and
``mbist_pass`` from 106 to 296 us of simulated time. Both runs fail on the
RTL of ``3341788``, before the reset repairs (see "Seen to fail"). Their CPU
times are from ``make bench`` on the repaired RTL of ``b35373f``.

In ``mbist_pass`` the reset is placed by its distance from the edge at
which ``fill_tready`` is seen low, counted in core cycles. At the macro pins of
``3341788`` element 0 writes from cycle 8, elements 1 to 4 start at 524,
1552, 2580 and 3608 with the read on even cycles, element 5 starts at 4636
and element 6 at 5152. The resets cut the accesses at 100, 1000, 3185 and
5400.

Readings of the specification
-----------------------------

Where the specification leaves a detail open, the testbench takes the
reading below.

- ``OVERDUE`` may come one unit early by the specification, and the
  testbench gives it no unit of slack at the late end. The 40
  cycles beyond the limit are the event register and the status crossing
  (8 APB and 8 core cycles).
- A request outside the footprint of the tile being walked is taken as a
  prefetch. A prefetch whose tile also lies in the walked tile's footprint
  is taken as a demand, so its victim is not checked.
- The specification bounds the pipe at 12 cycles from an accepted
  coordinate, which is internal. At the ports the testbench bounds the time
  from the last grid word to the first pixel of a tile that starts from an
  idle walker at 21 cycles: the 12 of the pipe and nine for the grid port
  register, the node buffer write and the walker's set-up. Those nine are
  taken from the design as measured, so this check guards against a longer
  path but does not prove the specification's bound. The RTL's own
  assertion does.
- MBIST may take the store while a discarded packet is open, because such a
  packet holds no slot.

Seen to fail
------------

Each check below was seen to fail on a copy of the RTL in the build folder
with one edit, which was never committed, or with a changed plusarg. Where an RTL
assertion fires first, the run was repeated with ``+verilator+noassert`` to
show that the testbench's own checks catch the fault too.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Edit
     - Run
     - First failure
   * - ``gce_bank_row``: ``b_ren`` of bank 0 tied to 1
     - ``stalls``
     - ``out_tdata: tile 0 pixel (0,17) expected band 0 0x0cba got band 0
       0x0ca1``
   * - ``gce_residency``: tag compare ignores the band
     - ``bands``
     - RTL ``window_reads_its_tile``; without assertions ``out_tdata: tile 0
       pixel (0,26)``
   * - ``gce_residency``: victims exclude only the P1 window's slots, not the
       pinned ones
     - ``rowchange``
     - RTL ``victim_not_pinned``; without assertions ``out_tdata: tile 5
       pixel (31,30)``, a last window of a row read after its slot was
       refilled
   * - ``gce_tile_fill``: beat 256 without ``fill_tlast`` never bars the slot
     - ``fillerr``
     - ``SLOT_STATE slot 6 is PENDING in the gap of a 257-beat packet,
       expected BARRED``
   * - ``gce_mbist``: DRAIN ends at once
     - ``mbist_traffic``
     - ``fill_tready: MBIST took the store with slot 0 PENDING``
   * - ``gce_residency``: idle ignores PENDING slots
     - ``mbist_traffic``
     - ``fill_tready: MBIST took the store with slot 5 PENDING``
   * - ``gce_grid_interp``: sample clamp compares unsigned
     - ``edges``
     - ``req_data: request for (band 0, line tile 15, sample tile 31)
       outside the footprint of every output tile in flight``
   * - ``gce_grid_interp``: line bound ``IMG_LINES`` - 2
     - ``edges``
     - ``out_tdata: tile 3 pixel (27,0)``, and requests for line tile 100
   * - ``gce_mbist``: ``bist_men`` held through LEAVE
     - ``mbist_pass``
     - macro model ``bist_en_rule_a``, ahead of the RTL's own check
   * - ``gce_mbist``: two-operation elements write at every step
     - ``mbist_pass``
     - macro model ``ports_apart``
   * - ``gce_out``: almost-full at a count of 1
     - ``resident``
     - ``out_tvalid: tile 0 pixel (0,1) came 2 cycles after the previous
       one``
   * - ``gce_tile_fill``: ready register resets to 1
     - ``resets``
     - ``fill_tready: 1 while the core domain is in reset``
   * - ``gce_tap``: ``IDCODE`` bit 0 cleared
     - ``mbist_pass``
     - ``tdo: IDCODE selected by Test-Logic-Reset read 0x11cef1e2``, with
       the version 1 code of that time
   * - ``gce_apb_regs``: no error on unmapped addresses
     - ``apb``
     - ``apb_pslverr: 0 on a read of an unmapped address (0x024)``
   * - ``gce_residency``: prefetch off
     - ``workload``
     - ``out_tvalid: sustained rate 63.72 Mpixel/s is below 67.2``
   * - ``gce_residency``: ``ev_no_victim`` tied to 0
     - ``edges``
     - ``apb_prdata: STATUS 0x00000100 with the pipe stopped on tile 9,
       expected NO_VICTIM and BUSY``
   * - ``gce_residency``: slot 7 never evictable
     - ``edges``
     - ``no output pixel for 20000 cycles with 2 tiles due (tile 10 at pixel
       1015)``, at the band change before the limit tile. ``workload``,
       ``stalls``, ``bands``, ``rowchange``, ``fillerr``, ``mbist_traffic``,
       ``resets`` and ``apb`` pass with this edit.
   * - ``gce_residency``: bit 2 of the overdue count inverted at the
       incrementer
     - ``fillerr``
     - ``apb_prdata: STATUS has OVERDUE 2798 cycles after the request, limit
       12 units``
   * - ``gce_residency``: overdue count compared with the limit, not the
       limit - 1
     - ``fillerr``
     - ``apb_prdata: STATUS lacks OVERDUE 3118 cycles after the request,
       limit 12 units``
   * - ``gce_residency``: overdue count runs while a slot is BARRED
     - ``fillerr``
     - ``apb_prdata: STATUS after a BARRED prefetch across an MBIST start has
       OVERDUE too early``
   * - ``gce_residency`` and ``gce_tile_fill``: idle ignores BARRED slots and
       barred packets
     - ``fillerr``
     - ``fill_tready: MBIST took the store with slot 5 BARRED``
   * - ``gce_tile_fill``: beat 256 without ``fill_tlast`` frees the slot
     - ``fillerr``
     - ``apb_prdata: SLOT_STATE slot 6 is FREE in the gap of a 257-beat
       packet, expected BARRED``
   * - ``gce_tile_fill``: a discarded packet ends at 256 beats
     - ``fillerr``
     - ``req_data: request for (band 0, line tile 8, sample tile 16) into
       slot 1, which is already PENDING in slot 0``
   * - ``icefish_gce``: fill port closed from the MBIST start request
     - ``mbist_traffic``
     - ``fill_tready: MBIST took the store with slot 0 PENDING``
   * - ``gce_grid_in``: no discard after word 50 of a long packet
     - ``fillerr``
     - ``req_data: request for (band 3, line tile 0, sample tile 0) outside
       the footprint of every output tile in flight``
   * - ``gce_residency``: prefetch goes on during the MBIST drain
     - ``mbist_traffic``
     - ``req_data: prefetch of (band 0, line tile 19, sample tile 30) after
       the MBIST start request reached the core``
   * - ``gce_grid_in``: sample minimum of the footprint from the last node
     - ``stalls``
     - ``req_data: prefetch of (band 3, line tile 1, sample tile 2) evicts
       (band 2, line tile 19, sample tile 37) from slot 3, inside the
       footprint of tile 3 being walked``
   * - ``gce_grid_in``: current footprint's sample maximum loaded at every
       edge but the tile start
     - ``workload``
     - ``req_data: prefetch of (band 1, line tile 4, sample tile 2) evicts
       (band 0, line tile 4, sample tile 8) from slot 6, inside the
       footprint of tile 6 being walked``
   * - ``gce_residency``: prefetch victims may lie in the next footprint
     - ``stalls``
     - ``req_data: prefetch of (band 2, line tile 19, sample tile 37) evicts
       (band 2, line tile 21, sample tile 38) from slot 3, inside the
       footprint of the next tile 3``
   * - ``gce_residency``: the P1 window's tiles left out of the pins
     - ``rowchange``
     - ``no output pixel for 20000 cycles with 3 tiles due (tile 15 at pixel
       951)``
   * - ``gce_apb_regs``: ``TILE_COUNT`` snapshot taken only while idle
     - ``stalls``
     - ``apb_prdata: TILE_COUNT 0 during traffic, expected 1 to 1``
   * - ``gce_tap``: Exit2-IR goes to Pause-IR on ``tms`` 0
     - ``mbist_pass``
     - ``fill_tready: low out of reset with no MBIST start pending``, after
       the split IR scan has left the TAP out of step with the testbench
   * - no edit, ``+fault=none``
     - ``mbist_fault``
     - ``tdo: MBIST_LOG 0x00000001 after a run with one stuck-at-1 bit,
       expected 0x0015964b``
   * - no edit, latency bound lowered to 20 in a copy of the testbench
     - ``resident``
     - ``out_tvalid: first pixel 21 cycles after the last grid word``
   * - no edit, RTL of ``3341788``: accesses set up at the release of
       ``apb_rst_n``
     - ``resets``
     - ``apb_pready: 0 wait states on the access to 0x014 set up in APB
       reset, expected 1``, then ``ID`` read as 0, and ``apb_pslverr`` 0 on
       the unmapped read and on the write to ``ID``
   * - no edit, RTL of ``3341788``: ``rst_core_n`` inside the March
       elements
     - ``mbist_pass``
     - macro model ``bist_en_rule_a`` and ``bist_en_rule_b`` on all sixteen
       macros at the first edge after ``rst_core_n`` falls, at each of the
       four points in a copy of the testbench that runs it alone
   * - no edit, RTL of ``3341788``: ``rst_core_n`` for two edges at pixel
       100
     - ``resets``
     - RTL ``latency_bound`` at the first edge after the synchronizer
       releases
   * - ``gce_out`` (``b35373f``): one more register stage, enabled by
       ``pipe_enable``, in front of the output buffer
     - ``resident``, ``fillerr``, ``resets``, ``apb``
     - RTL ``latency_bound``, which still catches a pipe one edge too long
       after its look-back was limited to coordinates that saw no reset

``make cases-check`` was seen to fail on an edited ``expect.hex`` and with
``--coef-w 9``.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and a run that fails or hangs catches one. We ran
``signoff run signoff/icefish_gce.toml --only bench,mutants,coverage`` on
the testbench before and after the checks of the previous sections. The
last run, with ``design`` added and on the RTL of commit ``8910bac``, passed
all four groups with the figures of the "after" column, and its twelve runs
took 5.3 s of CPU time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Before
     - After
   * - mutants caught, all modules
     - 26 of 30
     - 27 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 14 of 20
     - 13 of 20
     - 17 of 20
   * - lines covered
     - 90%
     - 99.8% (1028 of 1030)
     - 100% (1030 of 1030)
   * - branches covered
     - 90%
     - 97.5% (429 of 440)
     - 99.8% (439 of 440)

The "before" run is the first one after the edge run passed again. Each
survivor was repeated by hand on a copy of the RTL with the same change, and
answered by a check at the ports where one exists.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Survivor
     - Answer
   * - ``gce_residency.sv:672``, bit 2 of ``wait_count[tick_slot]``
       inverted in the overdue count
     - Caught. The count reaches the limit two units early at a limit of
       12, and ``fillerr`` now reads ``STATUS`` just before the earliest
       time.
   * - ``gce_residency.sv:676``, bit 0 of the constant in
       ``cfg_overdue_limit - 16'd1`` inverted
     - Caught. ``OVERDUE`` comes one unit late, after the read 40 cycles
       past the limit.
   * - ``gce_grid_in.sv:87``, ``long_end`` stuck at 0 where
       ``rx_discard_next`` is set
     - Caught. The tail of a long packet is framed as new packets, and a
       tail of 60 words holds a whole one, whose requests lie outside every
       tile in flight.
   * - ``gce_residency.sv:493``, ``bist_drain`` stuck at 0 in
       ``prefetch_active``
     - Caught by the prefetch check after an MBIST start in
       ``mbist_traffic``.
   * - ``gce_grid_in.sv:246``, ``word_sample < sample_min[wr_buffer]``
       stuck at 1
     - Caught. The footprint then starts at the last node's sample, and a
       prefetch evicts a tile that the walked tile still needs.
   * - ``gce_grid_in.sv:399``, ``tile_start`` inverted for
       ``cur_fp_sample_max``
     - Caught the same way, with the next tile's sample range standing for
       the current one.
   * - ``gce_grid_in.sv:143``, ``rx_word < 6'd3`` stuck at 1 (drawn in the
       rerun, all modules)
     - Caught the same way, with every footprint taken from the last node.
   * - ``gce_apb_regs.sv:390``, ``status_round`` inverted for
       ``snap_tiles``
     - Not reachable at the ports. The snapshot register then follows the
       count in every cycle but the round, so the APB domain takes a value
       a few cycles newer than the round's. Both are within the 8 APB plus
       8 core cycles that the specification allows, and the simulators model
       no metastability, so no read can tell them apart. The ``TILE_COUNT``
       bounds in ``stalls`` pass with this change.
   * - ``gce_grid_in.sv:126``, ``wr_header`` never reset
     - Not reachable at the ports. ``grid_tready`` is 0 in reset, so the
       first clock edge in reset clears the flag, and the only register it
       enables, the band of a node buffer, is written again by the header of
       every packet before it is read.
   * - ``gce_apb_regs.sv:254``, ``cfg_send`` stuck at 1 for
       ``hold_overdue``
     - Not reachable at the ports. The hold register then follows
       ``OVERDUE_LIMIT`` in every APB cycle, so a value written while a
       hand-over is in flight reaches the core one hand-over early. The
       write marks the set for sending, so the next hand-over carries the
       same value, and the specification bounds only the latest time at
       which a value takes effect.
   * - ``gce_sync.sv:13``, the second stage of ``u_sync_core_fresh``
       inverted (drawn at ``f570811``, all modules)
     - Not reachable at the ports. Since ``f570811`` a core reset also marks
       the set for sending, so ``core_fresh`` repeats that mark. Inverted,
       it makes the APB side send the same set again whenever the handshake
       is idle, and the core loads values it already holds.

Coverage over all twelve runs is now 100% of lines and 99.8% of branches.
The recorded sign-off run of release 1.4 (RTL of ``f570811``) caught 29 of
30 mutants over all modules and 18 of 20 in control logic, with 100% of
lines (1041) and 99.8% of branches (452 of 453) covered. Its survivors are
the last three rows above.
The one branch left is ``test_mode ? capture_value`` in ``gce_bank_row``
(line 157), the scan capture of a bank's read data. ``test_mode`` is an
input, so it needs no exclusion. It is left to the scan simulation,
because this testbench keeps ``test_mode`` at 0. No code was found that no
input can reach, so no ``[[coverage.exclude]]`` entry is proposed.

Protocol models
---------------

Each broken variant of the slot protocol models (Broken variants) is
matched below to the testbench run whose scenario produces it at the ports,
and to the check that fails there. Where the variant breaks a rule of the
design, the same fault was put into a copy of the RTL, as listed under
"Seen to fail".

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Variant
     - Run
     - Check that fails
   * - ``bist_blocks_fill``
     - ``mbist_traffic``
     - MBIST hold check. With the fill port closed from the start request
       in the RTL (at once rather than at the packet boundary), the first
       start fails with ``MBIST took the store with slot 0 PENDING``.
   * - ``bist_ignores_pending``
     - ``mbist_traffic``
     - MBIST hold check, ``MBIST took the store with slot 5 PENDING``.
   * - ``surplus_frees``
     - ``fillerr``
     - ``SLOT_STATE`` must read BARRED in the gap before a late surplus
       beat. With beat 256 freeing the slot in the RTL, the slot reads FREE
       there.
   * - ``discard_ends_at_length``
     - ``fillerr``
     - The 300-beat stray packet on a tag that is requested while it runs.
       With discarding ended at 256 beats in the RTL, the tile is requested
       again while its slot is PENDING.
   * - ``no_core_reset``
     - ``fillerr``
     - The lost request: ``OVERDUE`` in its window, the slot PENDING, and
       recovery by a core reset.
   * - ``barred_never_reset``
     - ``fillerr``
     - The BARRED prefetch across an MBIST start: the store waits for the
       surplus beat 3,000 cycles later, and ``OVERDUE`` stays 0. A packet
       that never ends, and the core reset that would recover it, are not
       run.
   * - ``reset_keeps_dma``
     - ``resets``
     - The DMA model drops its queue at a core reset, as the specification
       asks of the DMA. The run checks that a stale packet offered across
       the release is discarded as unexpected.
   * - ``prefetch_ignores_pins``
     - ``rowchange``
     - ``victim_not_pinned``, and without assertions a wrong pixel of a
       last window of a row.
   * - ``check_stage_unprotected``
     - ``rowchange``, ``edges``
     - With the P1 window's tiles left out of the pins in the RTL,
       ``rowchange`` stops (no pixel for 20,000 cycles) and ``edges`` fails
       ``victim_not_pinned``.
   * - ``over_bound``
     - ``edges``
     - Tile 9, beyond the node spacing, stops with ``NO_VICTIM`` set, which
       the node spacing check now takes as the settled outcome.

The prefetch victim row of the specification now names the current and the
next tile's footprints, as the slot protocol models proposed under Findings, and the prefetch
check covers both.

Not tested
----------

- Scan: ``test_mode`` and ``scan_en`` stay 0 in every run, so shift and
  capture are not simulated by this testbench.
- ``TILE_COUNT`` wrapping at 2^16, and the largest ``IMG_SAMPLES`` and
  ``IMG_LINES``.
- A ``STATUS`` clear that meets a new event in the same crossing window.
  The testbench clears only bits whose events are over.
- ``grid_tready`` while both node buffers hold waiting tiles is not checked
  as a rule, only through the grid words that are accepted.
- ``COEF_W`` other than 10. The model covers 8 to 12.
- A BARRED slot whose packet never ends, and its recovery by a core reset.
- A new ``OVERDUE_LIMIT`` that meets a configuration hand-over in flight.
- Other clock periods than the nominal ones, and phase relations other
  than the fixed offsets of the three clocks.

Stretched grid
--------------

The ``edges`` run first failed on its tile 9, whose node (0, 1) is moved 39
cells along the line. Its first pixels step 40 samples each, and four
windows in a row touch ten source tiles. The engine stopped before pixel 0
of that tile with all eight slots RESIDENT and no request outstanding. In
``gce_residency``, at 128,000 ns (about cycle 15,060 of the run), the
windows of pixels 0 to 2 in P2 to P4 pinned all eight slots (``pin_desc``
10001101, ``pin_address`` 01100000, ``pin_read`` 00010010), the window of
pixel 3 in P1 missed line tiles 31 and 32 of sample tile 66, ``stuck`` rose,
``ev_no_victim`` pulsed and ``pipe_enable`` stayed 0 for good. At that time
the specification set no limit on the node spacing and gave ``NO_VICTIM`` no
outcome.

The interface specification now guarantees grids whose neighbouring nodes
lie at most 56 source pixels apart. Beyond that the engine may resample
correctly, or it may set ``NO_VICTIM`` and stall until a core reset. The
model and the generator mark tile 9 as beyond the guaranteed spacing, and
the testbench checks that outcome for it, as described under the node
spacing check. The RTL takes the second branch, with the same stop as
before, and the run goes on after the core reset.

Two tiles were added after it to check the limit itself:

- tile 10, band 1 at unit scale, whose last windows sit on a tile corner,
- tile 11, band 0, whose node rows are 56 lines apart and whose node
  columns step 36 lines back and 8 samples on.

The first two windows of tile 11 sit on a corner too, so the five windows
across the band change touch eight source tiles. Inside tile 11 the same
holds at both ends of three row wraps, nine groups of five windows in all.
Tile 11 must resample correctly with ``NO_VICTIM`` at 0, and it does. With
the last slot taken out of the eviction choice, ``edges`` stalls at the end
of tile 10.
