Icefish-GCE architecture
========================

Icefish-GCE is hardened as one flat block, ``icefish_gce``, in IHP SG13G2 at
118 MHz. It holds about 32,000 cell instances and sixteen two-port SRAM banks
(``RM_IHPSG13_2P_512x16_c2_bm_bist``, 402.61 x 219.77 um). The ports,
registers and behaviour are in the interface specification; this note covers
how the block is built.

Pixel pipeline
--------------

One stall signal, ``pipe_enable``, advances every stage of the pixel pipe at
once. It is 0 when the window in the check stage names a tile that is not
RESIDENT, or when the output buffer's registered almost-full flag is set. The
stages count rising edges of ``clk_core`` from the edge at which a coordinate
is accepted (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Unit
   * - 0
     - coordinate (line, sample, band, first, last)
     - ``gce_grid_interp``
   * - 1
     - window origin, phases, up to four tile IDs (P1)
     - ``gce_residency``
   * - 2
     - window descriptor after the residency check (P2 to P3)
     - ``gce_residency``
   * - 3
     - per-bank address, next to each macro
     - ``gce_bank_row``
   * - 4
     - macro read (``B_REN`` = ``pipe_enable``)
     - macro
   * - 5
     - read data register, no logic after ``B_DOUT``
     - ``gce_bank_row``
   * - 6 to 8
     - column rotate, horizontal 4-tap filter, row result
     - ``gce_bank_row``
   * - 9 to 10
     - row rotate, vertical 4-tap filter
     - ``gce_vfilter``
   * - 11
     - round, clamp, flags, output buffer entry
     - ``gce_out``

The output buffer is written at edge 11 and presents the pixel on
``out_tvalid`` no later than edge 12, which meets the 12-cycle bound. The
buffer raises its almost-full flag (registered) early enough that the pixels
still in flight when the stall takes effect always fit.

The assertion ``latency_bound`` in the top checks the bound on every bench
run. A core reset flushes the pipe, so the assertion looks only at
coordinates whose twelve edges all passed out of reset. A copy of it that
claims eleven edges fails five of the twelve runs.

A stalled read is a no-operation: ``B_REN`` of all sixteen banks follows
``pipe_enable``, so ``B_DOUT`` keeps the window that was read and the stall
path ends at the clock-gate enables and the ``B_REN`` pins. Every pipeline
register group sits behind a ``gce_icg`` clock gate whose enable is
``pipe_enable``, one per stage and bank row.

The coefficient width ``COEF_W`` is 10 (see the trial synthesis record in
runs/).

Internal interfaces
-------------------

These signals connect the units. All are in the ``clk_core`` domain unless
stated.

.. list-table:: Interpolator to tracker (edge 0)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``coord_valid``
     - 1
     - coordinate register holds a pixel
   * - ``coord_line``
     - 31
     - clamped line, unsigned, 8 fractional bits
   * - ``coord_sample``
     - 22
     - clamped sample, unsigned, 8 fractional bits
   * - ``coord_band``
     - 2
     - band of the output tile
   * - ``coord_first``, ``coord_last``
     - 1
     - pixel (0, 0) and pixel (31, 31) of the tile
   * - ``pipe_enable``
     - 1
     - from the tracker: every stage advances

.. list-table:: Node buffer to tracker (footprints)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``next_fp_valid``
     - 1
     - the next tile's nodes are complete
   * - ``next_fp_band``
     - 2
     - its band
   * - ``next_fp_line_min``, ``next_fp_line_max``
     - 16
     - line tile range of every window of that tile
   * - ``next_fp_sample_min``, ``next_fp_sample_max``
     - 9
     - sample tile range
   * - ``cur_fp_valid``, ``cur_fp_*``
     - as above
     - the same for the tile being walked

A footprint is computed from the minimum and maximum of the clamped node
coordinates, since bilinear interpolation stays inside the nodes' range. The
line range is taken before the modulo-2^16 wrap is applied to the tile index.

.. list-table:: Tracker to bank rows and vertical filter (edge 2 descriptor)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``desc_valid``
     - 1
     - descriptor holds a window
   * - ``desc_line``, ``desc_sample``
     - 5 each
     - L0 mod 32 and S0 mod 32
   * - ``desc_slot``
     - 4 x 3
     - slot of tile (a, b) in bits 3k + 2 to 3k, k = 2a + b, a = 1 for the
       second line tile, b = 1 for the second sample tile
   * - ``desc_px``, ``desc_py``
     - 6 each
     - filter phases
   * - ``desc_band``, ``desc_first``, ``desc_last``
     - 2, 1, 1
     - carried to the output

Bank (i, j) reads window line offset m = (i - L0) mod 4 and sample offset
n = (j - S0) mod 4. With l = ``desc_line`` + m and s = ``desc_sample`` + n, the
tile is a = l >= 32 and b = s >= 32, and the address is
``{desc_slot[2a+b], l[4:2], s[4:2]}``.

.. list-table:: Bank rows to vertical filter
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``row_value[i]``
     - ``COEF_W`` + 12
     - signed H for the window line held by row i, valid at edge 8
   * - ``row_flags[i]``
     - 4
     - OR of the flags of window columns 1 and 2 in row i

.. list-table:: Vertical filter to output (edge 10)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``vf_valid``
     - 1
     - the stage holds a pixel
   * - ``vf_value``
     - 15
     - signed V from bit 2F - 1 upward (F = ``COEF_W`` - 2)
   * - ``vf_flags``, ``vf_band``, ``vf_first``, ``vf_last``
     - 4, 2, 1, 1
     - output flags and the descriptor's sideband

.. list-table:: Output to tracker
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``out_almost_full``
     - 1
     - registered; the tracker holds ``pipe_enable`` at 0 while it is 1

.. list-table:: Tile fill to bank rows (port A writes)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fill_wr_valid``
     - 1
     - write one beat
   * - ``fill_wr_row``
     - 2
     - bank row (tile line mod 4)
   * - ``fill_wr_addr``
     - 9
     - ``{slot, line[4:2], beat mod 8}``
   * - ``fill_wr_data``
     - 64
     - pixel k goes to bank j = k

.. list-table:: Status events to the register file (one-cycle pulses)
   :header-rows: 1

   * - Signal
     - Source
   * - ``ev_fill_short``, ``ev_fill_long``, ``ev_fill_unexpected``
     - ``gce_tile_fill``
   * - ``ev_overdue``, ``ev_no_victim``
     - ``gce_residency``
   * - ``ev_store_cleared``
     - ``gce_mbist``
   * - ``ev_grid_error``
     - ``gce_grid_in``
   * - ``ev_tile_done``
     - ``gce_out``

Levels into the register file: ``slot_state`` (16 bits), ``core_busy``,
``mbist_log`` (32 bits). Configuration out of the register file, in the core
domain and changed only together: ``cfg_enable``, ``cfg_prefetch``,
``cfg_img_samples`` (14), ``cfg_img_lines`` (24), ``cfg_overdue_limit`` (16),
and ``cfg_update`` (one-cycle pulse when a new set has arrived). The
interpolator latches the set at each tile start.

.. list-table:: MBIST to the core
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``bist_drain``
     - stop taking grid packets at a tile boundary and stop prefetch
   * - ``core_idle``
     - to MBIST: interpolator idle, pipe empty, no slot PENDING or BARRED, no
       request waiting, no fill packet open
   * - ``bist_hold``
     - store handed to BIST: ``fill_tready`` = 0, functional ``MEN`` held 0
   * - ``bist_clear``
     - one-cycle pulse at the end of a run: every slot becomes FREE

``bist_hold`` also reaches the bank rows, where it holds the functional
``MEN`` pins at 0.

.. list-table:: MBIST to bank rows (collar commands, one register stage in each row)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bist_en``
     - 1
     - ``A_BIST_EN`` and ``B_BIST_EN`` of every bank
   * - ``bist_men``
     - 1
     - ``A_BIST_MEN`` and ``B_BIST_MEN``
   * - ``bist_wen``, ``bist_ren_a``, ``bist_ren_b``
     - 1 each
     - write on port A, read on port A, read on port B
   * - ``bist_addr``
     - 9
     - address of both BIST ports
   * - ``bist_wdata``
     - 1
     - write data, copied to all sixteen bits
   * - ``bist_sel_a``
     - 1
     - the read registers take ``A_DOUT`` in place of ``B_DOUT``
   * - ``bist_check``, ``bist_expect``
     - 1 each
     - compare the read registers against all ``bist_expect``, two edges
       after the read command

.. list-table:: Bank rows to MBIST
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bist_fail``
     - 16
     - bit 4i + j: bank (i, j) miscompared
   * - ``bist_fail_bit``
     - 64
     - bits 4(4i + j) + 3 to 4(4i + j): lowest failing bit of bank (i, j)

The TAP's start request crosses into the core as a toggle (``bist_start_toggle``,
``tck`` domain) through a ``gce_sync``. ``busy_q`` (``BUSY``) rises at the
third ``clk_core`` edge after the toggle changes, through ``u_start_sync``
and ``start_request``, or at the fourth where the synchronizer settles late.
The log crosses back as a held word qualified by its synchronized ``BUSY``
bit: bits 22:3, 1 and 0 of ``mbist_log`` change only in the last cycle of a
run, while ``BUSY`` is still 1, and hold until the end of the next run. A
reader shows 0x4 whenever its own copy of ``BUSY`` is 1. The TAP's copy
(``u_sync_log_busy``) serves a capture from the third ``tck`` edge after
``busy_q`` rises, or the fourth, and a capture before then takes the raw
log, whose bit 2 is ``busy_q``. The APB file masks the log by ``busy_q`` in
the core domain before its status round. This gives the bounds that the
interface specification (Test access port) states for a start request: four
``clk_core`` plus four ``tck`` periods at the TAP, four ``clk_core`` periods
plus the status delay over APB.

Residency tracker
-----------------

``gce_residency`` turns each coordinate into a 4x4 window, checks the
window's tiles against the eight slots, drives ``pipe_enable``, loads the
descriptor and issues the tile requests. Its registers by edge are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Clock gate enable
   * - 1
     - P1 window: L0 and S0 mod 32, phases, band, first, last, line tiles
       T0 and T1, sample tiles U0 and U1
     - ``pipe_enable``
   * - 1
     - window match vectors, 4 x 8 bits
     - ``pipe_enable``, or the edge after an issue
   * - 2
     - descriptor, and the slot vector of the window in it
     - ``pipe_enable``
   * - 3, 4, 5
     - slot vectors of the window at the bank address and the macro read,
       and a valid bit for the read data register
     - ``pipe_enable``

The window's tiles are k = 2a + b, with line tile T0 = L0 div 32 and
T1 = (L0 + 3) div 32, and the same for the samples. T1 and U1 equal T0 and
U0 when the window stays inside one tile, so a window always carries four
tile IDs and a repeated ID costs nothing in the check.

Slot table
~~~~~~~~~~

Each slot holds a 27-bit tag and one bit each for PENDING, RESIDENT and
BARRED. FREE is the slot with none of them set. ``slot_state`` is decoded
from these bits. Tags are reset to 0 although a FREE slot's tag is never
used, because the match vectors are formed from every tag and a four-state
simulation would otherwise carry unknown values into the miss logic.

.. list-table::
   :header-rows: 1

   * - Event (at the edge)
     - From
     - To
   * - issue of a request into the slot
     - FREE or RESIDENT
     - PENDING, with the new tag
   * - ``fill_slot_resident``
     - PENDING
     - RESIDENT
   * - ``fill_slot_barred``
     - PENDING
     - BARRED
   * - ``fill_slot_free``
     - PENDING or BARRED
     - FREE
   * - ``bist_clear``, core reset
     - any
     - FREE

Check and stall
~~~~~~~~~~~~~~~

At edge 1 the four window tiles of the coordinate register are compared with
the eight tags. The compare is split into band, line tile and sample tile,
so each slot needs two 16-bit and two 9-bit comparators rather than four of
27 bits. The results are registered as ``window_match[k][s]``, so the stall
is an AND-OR of flops:

.. code-block:: text

   pipe_enable = !out_almost_full
              && (!window_valid || AND over k of (OR over s of window_match[k][s] && resident[s]))

In a synthesis of the unit alone at the slow corner (ideal clock, estimated
wires), ``pipe_enable`` leaves the unit about 2 ns after the clock, which
leaves the rest of the cycle for the wire to the bank rows and the setup of
the clock gates and ``B_REN``.
The descriptor's four slot numbers are the encoded ``window_match[k] &
resident`` vectors, one bit set in each when the window passes.

A tag written at edge e is not yet in the match vectors loaded at that edge.
The edge after every issue therefore compares the issued slot's column again
against the new tag, for the window held in P1, and the match gate is
enabled for it. In the cycle between, the stale column can only make the
window wait one more cycle, because the issued slot is PENDING, and no
second request can be issued, because the request register is still full.

Pins and recency
~~~~~~~~~~~~~~~~

A slot is pinned while a window between the descriptor and the read data
register reads it. We keep one slot vector per stage (edges 2, 3 and 4)
instead of a count per slot. The vectors move under the same clock gate as
the pipe, so they are exact through stalls, and a count would still need the
leaving window's slots to know what to lower. The pin count of a slot is the
number of stages whose vector has its bit set. The window in P1 also
protects every slot whose tag it names.

Recency is kept as one bit per slot pair (28 bits), set when the lower
numbered slot was used less recently. A window's slots become the most
recent one edge after it enters the descriptor, taken from the descriptor's
slot vector, which pins them meanwhile. A slot that turns RESIDENT also
becomes the most recent.

Victim choice and requests
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two victims are chosen every cycle from the table and registered: the lowest
FREE slot if there is one, otherwise the least recently used RESIDENT slot
that is neither pinned nor named by the window in P1. The prefetch victim
also excludes slots whose tiles lie in the current or the next footprint.
At the issuing edge the registered victim is checked again (still FREE, or
still RESIDENT and not named by the window in P1), because the window in P1
may have changed since. The choice is thus made from a table one edge old,
which is enough for the rules above, since a slot only becomes pinned
through the window in P1.

A window tile that no slot holds, PENDING or RESIDENT, is a demand miss, and
the lowest such tile is requested. A tile that is PENDING is waited for. The
request register is loaded only while ``req_valid`` is 0, so
``req_ready`` clears ``req_valid`` and nothing else, and two requests are at
least two cycles apart. A demand miss always goes first, and prefetch waits
while any window tile is absent. While ``bist_drain`` is 1, prefetch stops and
demand misses are still served, so the pipe drains.

``ev_no_victim`` is raised once when a tile is absent while all eight slots
are RESIDENT and pinned. Only a core reset clears this, because the pins
belong to the windows stalled ahead of the missing one. It needs the windows
in P1 to P4 to name more than eight tiles between them. Neighbouring windows
share their tiles unless the grid shrinks the image by a large factor, which
the interface specification does not rule out.

Prefetch
~~~~~~~~

While ``cfg_prefetch`` is 1, ``next_fp_valid`` is 1 and ``bist_drain`` is
0, the tracker walks the next tile's footprint, one tile per sweep of nine
cycles. In cycles 0 to 7 the tile is compared with one slot's tag, and cycle
8 takes the result:

- found, or outside the footprint: step to the next tile of the footprint
- absent, with no issue during the sweep: the tile may be requested during
  the next sweep, until any issue clears it
- absent after an issue in the sweep: sweep the same tile again

The position is kept as a 3-bit line and sample offset from the footprint's
minimum, so the first 8 x 8 tiles of a footprint are covered, more than eight
slots can hold. The walk restarts at offset 0 while ``next_fp_valid`` is 0.

The same slot tag also feeds the footprint flags of the prefetch victim: one
slot a cycle is checked against the current and the next footprint, line
ranges with the wrap at 2^16. The flags are at most nine cycles old, and they
steer only the prefetch victim, because the pins alone keep windows safe.

Overdue, idle and status
~~~~~~~~~~~~~~~~~~~~~~~~

Each PENDING slot counts ticks of 256 cycles in a 16-bit counter. The
counters share one incrementer and compare, which visits slot k in cycle k
of every 256, so ``ev_overdue`` is raised between (limit - 1) x 256 and
limit x 256 cycles after the issue, plus one edge for the event register.
It is raised once per PENDING period, and a limit of 0 disables it.

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``idle``
     - no window in P1 to the read data register, no slot PENDING or BARRED,
       no request waiting
   * - ``core_busy``
     - a coordinate or window in P0 to the read data register, or a slot
       PENDING
   * - ``slot_state``
     - two bits per slot: 0 FREE, 1 PENDING, 2 RESIDENT, 3 BARRED

``idle`` waits until the last window has left the read data register,
because BIST reads pass through that register.

The unit asserts that a window passing the check names RESIDENT slots with
its own tags, that a pinned slot is RESIDENT, that a victim is FREE or an
unpinned RESIDENT slot, that a request never names a tile held in another
slot, and that completion and bar events come only for PENDING slots.

Tile fill
---------

``gce_tile_fill`` registers the fill port at the pins and applies the packet
rules to that registered beat, so the tag check against ``slot_state`` has a
whole cycle. ``fill_tready`` comes from a register that is 0 in reset, gated
only by ``bist_hold``. The unit keeps one open packet: its tag, the number of
beats taken and a mode, which is one of the following:

- storing, when the tag was PENDING at the first beat
- discarding, when it was not (``ev_fill_unexpected`` at the first beat)
- barred, after 256 beats without ``fill_tlast`` (``ev_fill_long``)

A beat with another tag first closes the open packet (short if it was
storing, bar end if it was barred) and then opens its own. A packet of one
beat with ``fill_tlast`` can close in that same beat, so two slots can be
freed in one cycle. For that reason the slot events to the tracker are masks
of one bit per slot rather than slot numbers.

A discarded packet runs until ``fill_tlast`` or a tag change, whatever its
length. Every event kind is one pulse a cycle, so two short packets closing
in one beat give one ``ev_fill_short``, which sets the same status bit.

.. list-table:: Tile fill to tracker (one-cycle masks, bit k for slot k)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fill_slot_resident``
     - 8
     - the packet completed, slot becomes RESIDENT
   * - ``fill_slot_free``
     - 8
     - short packet or end of a barred packet, slot becomes FREE
   * - ``fill_slot_barred``
     - 8
     - 256 beats without ``fill_tlast``, slot becomes BARRED
   * - ``fill_idle``
     - 1
     - level: no beat, write or completion in flight, and no storing or
       barred packet open

The tracker applies a mask at the next edge. A beat taken at edge f moves as
follows:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - f
     - fill port register (beat, tag, last)
   * - f + 1
     - ``fill_wr_*``, ``fill_slot_free``, ``fill_slot_barred``
   * - f + 2
     - port A register in the bank row
   * - f + 3
     - macro write, and ``fill_slot_resident`` for a last beat
   * - f + 4
     - slot state RESIDENT in the tracker

The completion thus reaches the slot table one edge after the macro has taken
the last write, and the first read of the tile comes three edges later still.

The tracker sees a close event one to three cycles after the beat that caused
it. Until then the tile fill treats that slot as not PENDING, so a second
packet with the same tag right behind the first is discarded as unexpected.
A write is issued only for a PENDING slot, which an assertion in the unit
checks against ``slot_state``.

``fill_idle`` leaves out an open discarded packet, so a DMA that never closes
a stray packet cannot hold off MBIST. The rest of such a packet is discarded
after the run.

Bank rows
---------

A ``gce_bank_row`` holds the four banks of line phase i (parameter ``ROW``)
and all the logic on their pins. Only ``row_value``, ``row_flags`` and the
BIST fail flags leave it, so the 64 bits of read data stay in the channel
beside the macros.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 3
     - per bank: read address and valid bit; row: ``desc_px`` and S0 mod 4
   * - 4
     - macro read; row: the same sideband
   * - 5
     - per bank: read data; row: the same sideband
   * - 6
     - column rotate: centre sample, three differences, flags, taps
   * - 7
     - products
   * - 8
     - ``row_value``, ``row_flags``

Bank (i, j) reads line L0 + ((i - L0) mod 4), whose low bits are i, so the
address needs only the carry into the line's bits 5:2 (set when i < L0 mod 4)
and the same for the sample. ``B_MEN`` is the valid bit of the address
register, so an empty stage reads nothing, and ``B_REN`` is ``pipe_enable``.

The read register has a three-way choice in front of it and nothing else:
``B_DOUT``, ``A_DOUT`` during the port A element of BIST, and in test mode
the capture value ``{A_DIN[15:10], A_DIN[9:0] ^ {B_REN, B_ADDR}}``. That
observes the fill data and read address registers and ``pipe_enable``, the
only macro input that comes from logic. The choice costs two gate levels,
about 0.2 ns at the slow corner, after a clock-to-output of 6.4 ns.

Each bank has one clock gate for its address and read registers, placed
beside its macro. Its enable is ``pipe_enable`` or the collar's ``bist_en``,
because BIST reads pass through the same registers while the pipe may be
stalled by the output. The row's sideband (edges 3 to 5) has one gate and
edges 6, 7 and 8 one each, so a row has eight gates.

The port A register takes ``fill_wr_*`` every cycle. ``A_MEN`` is its valid
bit (the row matches) and ``A_WEN`` is tied to 1. Both functional ``MEN`` are
gated by ``bist_hold``, and ``gce_sram_2p`` gates every ``MEN`` and
``BIST_MEN`` with ``test_mode``.

The collar registers the MBIST commands once for all four banks, so the BIST
address, data and enable nets are shared by the row's macros. At the return
it compares each read register with ``bist_expect`` when ``bist_check`` is 1
and registers one fail flag and the lowest failing bit per bank.

Filter arithmetic
-----------------

The taps of the kernel keep their signs at every phase (c0 and c3 are never
positive, c1 and c2 never negative) and sum to exactly 2^F. The package
``gce_coef``, generated by ``scripts/gen_coef.py``, therefore holds only c1
and the magnitudes of c0 and c3 for each phase and each ``COEF_W`` from 8 to
12, and both filters fold tap 2 into the others:

.. code-block:: text

   H = 2^F P2 + c1 (P1 - P2) - |c0| (P0 - P2) - |c3| (P3 - P2)
   V = 2^F H2 + c1 (H1 - H2) - |c0| (H0 - H2) - |c3| (H3 - H2)

This saves one multiplier in each row and one in the vertical filter, about
13% of their cells. The script checks the widths below against the extremes
over every radiance and phase pair, and fails if one does not hold.
Intermediate sums are taken modulo their register width and may wrap; only
H and V must fit.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
   * - c1
     - ``COEF_W`` - 1, unsigned
   * - magnitude of c0 and c3
     - ``COEF_W`` - 5, unsigned
   * - H (``row_value``)
     - ``COEF_W`` + 12, signed
   * - V
     - 2 ``COEF_W`` + 10, signed
   * - ``vf_value``
     - 15, signed (V without its lowest 2F - 1 bits)

Vertical filter and output
--------------------------

``gce_vfilter`` delays valid, ``desc_py``, L0 mod 4, band, first and last
through six stages under one clock gate, so that they meet the rows at edge
8. At edge 9 it rotates the rows (window row m from bank row (L0 + m) mod 4),
takes the centre row and three differences and looks up the taps. At edge 10
it forms V and keeps it from bit 2F - 1 upward, since the lower bits cannot
change the rounded pixel.

``gce_out`` adds 1 to ``vf_value`` and drops its lowest bit, which is
(V + 2^(2F-1)) >> 2F, clamps the result to 0 to 4095 and writes the pixel
into a four-entry buffer at edge 11. An output register loads from the
buffer at edge 12 and drives ``out_t*``, so a descriptor loaded at edge 2
shows ``out_tvalid`` ten edges later when nothing stalls.

The buffer is sized from the stall loop:

- ``out_almost_full`` is registered and is set after the edge at which the
  buffer count reaches 3.
- The tracker uses it directly in ``pipe_enable``, so nothing is written at
  the next edge and the count never exceeds 3. The fourth entry is spare for
  one more register between the flag and ``pipe_enable``.
- With ``out_tready`` held at 1 the count stays at 1, so the flag never
  stalls a free stream, and one cycle without ``out_tready`` leaves it at 2.

The entry at the write pointer takes the pixel in every cycle in which
``vf_valid`` is 1 and the buffer is not full, while the pointer moves only
with ``pipe_enable``. This keeps the late ``pipe_enable`` off the 80 buffer
enables. ``ev_tile_done`` is registered one cycle after the transfer of a
pixel with ``out_tlast``. An assertion checks that no pixel is written into a
full buffer.

Memory BIST
-----------

``gce_mbist`` runs the sequence of the interface specification as a state
machine. The functional ``MEN`` pins follow ``bist_hold`` without a register,
while ``BIST_EN`` and ``BIST_MEN`` pass the collar stage, so each state lasts
long enough that every ``BIST_EN`` change has three quiet edges on either
side at the pins. The datasheet asks for one, and the assertion in
``gce_sram_2p`` checks one before and two after. A core reset clears
``BIST_MEN`` at once but not ``BIST_EN``. The collar's ``BIST_EN`` register
and the one behind it have no reset and fall two edges after ``bist_en``, so
a reset in the middle of a March element still leaves the enables off at the
edge before the change and at every edge after it.

.. list-table::
   :header-rows: 1

   * - State
     - Outputs
     - Cycles
   * - DRAIN
     - ``bist_drain``, ``BUSY``
     - until ``core_idle``
   * - HOLD
     - ``bist_hold``; the first-failure record is cleared
     - 3
   * - ENTER
     - ``bist_en``
     - 3
   * - MARCH
     - ``bist_men`` and the March commands
     - 5,660
   * - LEAVE
     - ``bist_men`` falls
     - 3
   * - EXIT
     - ``bist_en`` falls
     - 3
   * - FINISH
     - ``bist_clear``, ``ev_store_cleared``, the log is written
     - 1

In elements 0, 5 and 6 each address takes one cycle. In elements 1 to 4 it
takes two, a read on port B and then the write on port A at the same
address, so the two ports are never active in one cycle and the assertion
that they never share an address needs no exception. Every element ends with
four idle steps, so its last reads are compared before the next element
starts, which the switch to port A reads in element 6 needs. A run therefore
takes 3 x (512 + 4) + 4 x (1024 + 4) + 13 = 5,673 cycles from the hold to the
end, 48 us at 118 MHz and well under the 8,000 cycles of the specification.

.. list-table:: A read through the collar
   :header-rows: 1

   * - Edge
     - Register loaded
   * - c
     - command in ``gce_mbist``
   * - c + 1
     - collar command stage
   * - c + 2
     - macro read
   * - c + 3
     - read register; ``bist_check`` and ``bist_expect`` in the collar
   * - c + 4
     - fail flag and lowest failing bit per bank
   * - c + 5
     - first-failure record, with address and element delayed to match

The lowest macro number wins among banks that fail at the same edge, and only
the first failure of a run is kept. Element 0 only writes, so a logged
element is 1 to 6.

The start toggle passes a ``gce_sync``, and a change of its synchronized
level is a request. The TAP clears the toggle with the core reset, so both
ends start from 0. A change while ``BUSY`` is 1 is taken up without effect.

Grid input and walk
-------------------

``gce_grid_in`` keeps two node buffers and fills them in turn. Each is a pair
of 25-entry shift registers in raster order, one for lines (32 bits) and one
for samples (23 bits: sign, 14 integer and 8 fraction bits, saturated on
arrival at minus 16384 and just under 16384 pixels). A line keeps all 32 bits
because IMG_LINES can reach 2^24. Each shift register sits behind its own
clock gate, which saves the enable multiplexer of some 2,750 flops. The
grid port is registered at the pins, and the buffers, the node range and
the band are written from that register one cycle later.

The walker reads a buffer destructively at the head and at tap 5, so it sees
node (r, c) and node (r + 1, c) together. Five reads set up a tile and fifteen
more (rows 7, 15 and 23) feed its walk. After the twentieth read the buffer is
free, so the next packet can enter while the last eight rows are walked.
``grid_tready`` is registered and is 1 when:

- ``cfg_enable`` is 1, and
- a packet is in progress (an overlong one included), or the next buffer is
  free and ``bist_drain`` is 0.

A buffer thus counts as busy from its packet's first word until its walk
has passed row 23.

``gce_grid_interp`` computes the bilinear sum exactly and incrementally. For
pixel row y in cell row r, column value v[c] is the node column c
interpolated down to row y, times 8, and g[c] = N[r + 1][c] - N[r][c] is its
step to the next row. Along the row, s (the sum of the specification, times
64) starts at 8 v[0] and steps by d = v[c + 1] - v[c]. The column steps and
the loads of d happen at fixed points of x:

.. list-table::
   :header-rows: 1

   * - Leaving pixel x
     - Action
   * - 0, 8, 16, 24, 25
     - v[c] += g[c] for c = 0 to 4; in rows 7, 15 and 23 g[c] is also reloaded
       from the buffer
   * - 7, 15, 23
     - d = v[c + 2] - v[c + 1]
   * - 31
     - s = 8 v[0], d = v[1] - v[0] of the next row or tile

In row 31 no step is needed, so the five column loads of the next tile take
those slots once each column has been read for the last time (c = 0 from x =
0, c = 1 from x = 8, c = 2 from x = 16, c = 3 and 4 from x = 24). When the
next tile is complete by x = 24 of row 31, it starts on the following cycle
without a gap. Otherwise the walker goes idle and sets up the tile in six
cycles. Every register of the walker, the coordinate register, the read
pointer of the buffers and the current footprint sit behind one clock gate
each in the two units, enabled by ``pipe_enable``, so they all move with the
pipe and the stall reaches only those gate enables and the enables of the
node buffers' gates.

The clamp bounds and the band are latched at tile start, and ``cur_fp_*`` is
loaded in the same cycle from the same configuration. ``next_fp_*`` is
registered from the waiting buffer's node range and the live configuration.
While ``bist_drain`` is 1 no tile starts, a packet already in progress is
taken to its end, and the walker reports idle once its last coordinate has
been accepted.

.. list-table:: Node buffer to interpolator
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``node_ready``
     - 1
     - the buffer at the read pointer holds a tile that has not started
   * - ``node_band``
     - 2
     - band of that tile
   * - ``node_head_line``, ``node_tap_line``
     - 32
     - line of node (r, c) and (r + 1, c)
   * - ``node_head_sample``, ``node_tap_sample``
     - 23
     - sample of node (r, c) and (r + 1, c)
   * - ``node_shift``
     - 1
     - read taken; counts only while ``pipe_enable`` is 1
   * - ``tile_start``, ``tile_done``
     - 1
     - first pixel of a tile enters the walk, last pixel leaves it

Register file
-------------

``gce_apb_regs`` holds the APB registers in the ``apb_clk`` domain and the
core's copy of the configuration, the sticky bits, ``TILE_COUNT`` and a status
snapshot in the ``clk_core`` domain. Every word crosses as a held register
qualified by a toggle that passes a ``gce_sync``.

- Configuration. The APB side sends its registers after every write, after an
  APB reset, and whenever the core shows that its reset has discarded the set
  (``core_fresh``, which is 1 from a core reset until the next set arrives).
  The core loads all ``cfg_*`` in one cycle and pulses ``cfg_update``. Until
  the first set arrives, ``cfg_enable`` is 0, so no grid packet is taken with
  a configuration that the APB side never sent.
- Status. A round runs all the time. The APB side sends the pending W1C bits,
  the core applies them and takes a snapshot of every status register, and
  the APB side loads the snapshot when the acknowledgement returns. A round
  takes about three cycles of each clock. Reads of ``STATUS`` mask the bits
  that are cleared but not yet confirmed.
- W1C and events. A clear spares the bits whose events arrived in the round
  that carried it or in the round before. The snapshot that the APB side
  shows while the clear is written is two rounds older than the core's
  application of it, so the clear removes exactly the events that this
  snapshot already showed, and every later event stays set.

No reset of one domain may change a held word that the other domain may be
loading, or break the toggle pair that qualifies it:

- The configuration hold registers and the W1C word have no reset and
  change only when their handshake is idle. The APB side loads the hold
  registers and toggles ``cfg_req`` one edge later, and only out of reset,
  so a set loaded as an APB reset asserts is never announced. ``cfg_req``
  and its acknowledge are reset with the core in both domains, through
  ``u_reset_sync_core_apb`` on the APB side.
- The status snapshot has no reset. The core takes it at one edge and
  toggles ``status_ack`` at the next, and only out of reset. ``status_ack``
  and its request are reset with the APB domain in both domains, through
  ``u_reset_sync_apb_core`` on the core side.
- An APB reset therefore only marks the configuration for sending, and a
  core reset only marks it with ``core_fresh``. A clear in flight when the
  APB domain is reset may be dropped, as the interface specification allows.
- The send's own flags (``cfg_dirty``, ``cfg_loaded``) and the core's
  ``status_taken`` are cleared by either domain's reset, so both handshakes
  start from a known state once both domains have been reset, in any
  order.
- The MBIST log and ``BUSY`` are cleared by the core reset, and the TAP may
  capture them at that instant. The interface specification states that
  such a capture can mix the old log and 0.

``apb_prdata`` and ``apb_pslverr`` are loaded in the first cycle of a
transfer that the released logic sees, normally the setup phase, so the 9 ns
port budgets meet at flops. ``apb_pready`` comes from the register
``access_ready``, which is 1 in the cycle after that load. A setup phase
sampled in reset is lost, so its access phase loads the data and waits one
cycle.

Test access port
----------------

``gce_tap`` shares one 32-bit shift register among its data registers. The
32-bit registers shift in at bit 31, and bypass and ``MBIST_START`` at bit 0.
``tdo`` comes from a falling-edge flop. ``bist_start_toggle`` is cleared by
the core reset through its own reset synchronizer in the ``tck`` domain, not
by ``trst_n``, so that a TAP reset never looks like a start request to the
core, while a core reset clears the toggle together with the core's copy of
it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``icefish_gce``
     - top, port map, clock muxes, reset synchronizers
   * - ``gce_grid_in``
     - two node buffers, header, packet checks, footprints
   * - ``gce_grid_interp``
     - bilinear walk of each output tile, clamp, coordinate register
   * - ``gce_residency``
     - window IDs, slot table, check and stall, pins, LRU, victim, requests,
       prefetch, overdue
   * - ``gce_tile_fill``
     - fill stream to port A, packet length and tag checks
   * - ``gce_bank_row`` (x4)
     - four banks, addresses, read registers, column rotate, horizontal filter,
       BIST collar
   * - ``gce_vfilter``
     - row rotate, vertical filter, sideband delay
   * - ``gce_out``
     - round, clamp, flags, output buffer and stream
   * - ``gce_coef``
     - the constant coefficient table (a function package)
   * - ``gce_apb_regs``
     - APB registers, status and configuration crossings
   * - ``gce_mbist``
     - March C- controller and log
   * - ``gce_tap``
     - IEEE 1149.1 TAP
   * - ``gce_sram_2p``
     - wrapper of one bank, with the ``BIST_EN`` rule assertion
   * - ``gce_icg``, ``gce_sync``, ``gce_reset_sync``, ``gce_clk_mux``
     - clock gate, synchronizer, reset synchronizer and test clock mux
       wrappers around kit cells

Instance names that the constraints and the flow use: ``u_clk_mux_core``,
``u_clk_mux_apb`` (each a ``sg13g2_mux2_2`` named ``u_mux``), ``u_row0`` to
``u_row3`` with ``u_bank0`` to ``u_bank3`` each holding ``u_macro``,
``u_mbist``, ``u_tap``, ``u_residency``, ``u_tile_fill``, ``u_grid_in``,
``u_grid_interp``, ``u_vfilter``, ``u_out``, ``u_apb_regs``.

Test structure
--------------

In test mode, ``u_clk_mux_core`` and ``u_clk_mux_apb`` select ``tck`` and the
reset synchronizers pass their reset pin through. Every clock gate's test
enable is ``scan_en``, so shift reaches every register. While ``test_mode`` is
1 every ``MEN`` and ``BIST_MEN`` is held at 0, and in capture the read data
registers take the bank's own address and data inputs through a bypass, so the
logic in front of the macros is observed and no unknown value is captured.
Scan flops and chains are added in the layout flow; the RTL carries
``scan_en``, ``scan_in`` and ``scan_out`` (0 until the chains are stitched).
