Icefish-GCE interface specification
===================================

Icefish-GCE resamples pushbroom image lines into map-projected 32x32 output
tiles. The control processor streams a sparse ground grid for each output tile,
the engine fetches the 32x32 source tiles that the grid touches, and a
separable cubic-convolution filter writes one 16-bit pixel per cycle. This
note specifies everything that is visible at the ports and registers, so that
the block can be verified from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset (active low, asynchronous assert)
     - Logic
   * - ``clk_core``
     - 8.5 ns (118 MHz), at most four ``tck`` periods when slowed
     - ``rst_core_n``
     - grid, tracker, fill, banks, filters, output, MBIST
   * - ``apb_clk``
     - 20 ns (50 MHz)
     - ``apb_rst_n``
     - APB register file
   * - ``tck``
     - 50 ns (20 MHz)
     - ``trst_n``
     - TAP, and every register in the scan modes

The three clocks are mutually asynchronous. Each reset is released through a
two-stage synchronizer in its own domain, so a domain leaves reset on the
second rising edge of its clock after the reset pin rises. A reset must be
held low for at least two rising edges of its domain's clock and must be
free of glitches, since any low pulse resets the domain. While
``test_mode`` is 1 the synchronizers are bypassed and ``tck`` clocks every
register. The reset pins then reach the registers directly, so a tester must
change them only while ``tck`` is held low.

A clock may run slower than its period in the table, with one bound. The
``clk_core`` period must not exceed four ``tck`` periods, because two MBIST
start requests can be five ``tck`` periods apart and the core must sample
the start level between them. The APB crossings hold every level until the
other side has acknowledged it, so they set no bound.

``tck`` may be held still in function. The TAP then changes no state and
issues no start request, and a TAP whose ``tck`` is held still from
power-on stays in reset with its start toggle, since their synchronizers
release only on ``tck`` edges.

At power-on all three resets must be asserted together, and they may then be
released in any order. The TAP has no power-on reset of its
own, and a TAP that leaves power-on in an unknown state with ``tck`` running
can issue a start request that the core takes up as an MBIST run. After
power-on each reset may be applied alone, as described under resets of one
domain.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``grid_tdata``
     - in
     - 32
     - ``clk_core``
     - grid packet word (AXI4-Stream)
   * - ``grid_tvalid``, ``grid_tlast``
     - in
     - 1
     - ``clk_core``
     - word valid, last word of a grid packet
   * - ``grid_tready``
     - out
     - 1
     - ``clk_core``
     - word accepted
   * - ``req_data``
     - out
     - 32
     - ``clk_core``
     - tile request word
   * - ``req_valid``
     - out
     - 1
     - ``clk_core``
     - request valid
   * - ``req_ready``
     - in
     - 1
     - ``clk_core``
     - request taken by the DMA
   * - ``fill_tdata``
     - in
     - 64
     - ``clk_core``
     - four source pixels (AXI4-Stream)
   * - ``fill_tvalid``, ``fill_tlast``
     - in
     - 1
     - ``clk_core``
     - beat valid, last beat of a tile packet
   * - ``fill_tid``
     - in
     - 3
     - ``clk_core``
     - slot tag of the packet
   * - ``fill_tready``
     - out
     - 1
     - ``clk_core``
     - beat accepted
   * - ``out_tdata``
     - out
     - 16
     - ``clk_core``
     - output pixel (AXI4-Stream)
   * - ``out_tvalid``, ``out_tlast``, ``out_tuser``
     - out
     - 1
     - ``clk_core``
     - pixel valid, last and first pixel of an output tile
   * - ``out_tdest``
     - out
     - 2
     - ``clk_core``
     - spectral band of the output tile
   * - ``out_tready``
     - in
     - 1
     - ``clk_core``
     - pixel taken by the tile writer
   * - ``apb_clk``, ``apb_rst_n``
     - in
     - 1
     -
     - APB clock and reset
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - transfer done, error response
   * - ``tck``, ``trst_n``
     - in
     - 1
     -
     - TAP clock and reset
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - TAP mode select and data in
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - TAP data out, changes on the falling edge
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``tck`` for every register and bypasses reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``tck``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``tck``
     - scan chain outputs, 0 while ``scan_en`` is 0

All AXI4-Stream and valid/ready ports follow the usual rule: a transfer takes
place on a rising edge of ``clk_core`` at which valid and ready are both 1,
and a source never withdraws valid or changes its data before the transfer.

Grid packets
------------

Each output tile is announced by one grid packet of 51 words on ``grid_tdata``.
Word 0 is the header, and words 1 to 50 carry the 5x5 lattice of ground-grid
nodes in raster order (node row 0, columns 0 to 4, then row 1, and so on).
Each node is two words, the source line first and then the source sample.
``grid_tlast`` must be 1 on word 50 and only there.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - ``band``
     - spectral band, returned on ``out_tdest``
   * - 29:0
     - ``tag``
     - output tile position for the control processor, ignored by the engine

.. list-table:: Node words
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``line`` or ``sample``
     - two's complement, 8 fractional bits (lines or samples times 256)

Node (r, c) gives the source position of output pixel (8r, 8c) of the tile.
Nodes may lie outside the image, so that tiles across the image edge
interpolate correctly.

Neighbouring nodes of a tile must lie at most 56 source pixels apart in line
and in sample, so that neighbouring output pixels are at most 7 source pixels
apart. The windows of any five consecutive pixels of the walk, across a row
or tile boundary too, then touch at most eight source tiles, and a miss always
finds a victim once the tiles in flight have arrived. A grid outside this
range may still resample correctly, but it can also pin all eight slots with
the pipe stopped. The engine then sets ``NO_VICTIM`` and stalls until a core
reset, which is the only recovery.

A packet that breaks the length rule sets ``GRID_ERROR``. A word with
``grid_tlast`` before word 50 ends the packet, and the packet is dropped
without output. Words after word 50 are discarded until a word with
``grid_tlast`` arrives, and the tile of words 0 to 50 is resampled.

``grid_tready`` is 0 in these cases:

- while both node buffers are busy. A buffer is busy from the first word of
  its packet until the walk of its tile has passed output row 23.
- while ``CTRL.ENABLE`` is 0, also in the middle of a packet, which goes on
  when ``ENABLE`` is 1 again.
- while an MBIST run is pending or active (see Memory BIST), except that a
  packet already in progress is taken to its end. Its tile is walked after
  the run.
- while the core domain is in reset, and after a core reset until the
  configuration has arrived from the APB domain (within 8 ``apb_clk`` plus
  8 ``clk_core`` cycles).

Source position of each output pixel
------------------------------------

Output pixel (y, x) of a tile, with 0 <= y, x <= 31, lies in cell r = y div 8,
c = x div 8 at fractions fy = y mod 8 and fx = x mod 8. Each coordinate (line
and sample alike) is interpolated exactly and then floored:

.. code-block:: text

   S = N[r][c]   * (8 - fx) * (8 - fy) + N[r][c+1]   * fx * (8 - fy)
     + N[r+1][c] * (8 - fx) * fy       + N[r+1][c+1] * fx * fy
   coord = floor(S / 64)            (arithmetic shift right by 6)

The result has 8 fractional bits. It is then clamped so that the 4x4 window
stays inside the image:

.. code-block:: text

   line   = min(max(coord_line,   256), 256 * (IMG_LINES   - 3))
   sample = min(max(coord_sample, 256), 256 * (IMG_SAMPLES - 3))

The window origin is ``L0 = (line >> 8) - 1`` and ``S0 = (sample >> 8) - 1``,
and the window holds the source pixels at lines L0 to L0 + 3 and samples S0 to
S0 + 3. The filter phases are ``py = line[7:2]`` and ``px = sample[7:2]``.

Source tiles and the tile request
---------------------------------

Source tile (band, T, U) holds lines 32T to 32T + 31 and samples 32U to
32U + 31 of one band. Its tile ID is ``{band[1:0], T[15:0], U[8:0]}``, where
T is line div 32 modulo 2^16 (the line tile index wraps, and the DMA counts
line tiles modulo 2^16) and U is sample div 32. A window touches one, two or
four tiles.

Line tiles 2^16 apart (2,097,152 lines) share one tile ID, so a RESIDENT
tile serves a window 2^16 line tiles away without a new request. A tile
stays in the store until its slot is taken as a victim, so the control
processor must not send a grid 2^16 line tiles or more from the tiles that
can still be resident without a core reset or an MBIST run in between, both
of which free every slot. The DMA must resolve each T to the line tile
that the current grids mean.

.. list-table:: Request word (``req_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - 0
   * - 29:27
     - slot tag (0 to 7)
   * - 26:25
     - band
   * - 24:9
     - line tile T
   * - 8:0
     - sample tile U

``req_valid`` stays 1 with the same word until ``req_ready`` is 1. The engine
never requests a tile that is already resident or pending in another slot.

While ``CTRL.PREFETCH`` is 1 the engine also requests the absent tiles of
the next output tile's footprint before its walk. The footprint of an
output tile is the range of source tiles that 4x4 windows span at the
clamped minimum and maximum line and sample over all 25 nodes, node row 4
and column 4 included. A prefetch can therefore fetch a tile that no pixel
of the tile reads.

Fill packets
------------

The DMA answers each request with one packet of 256 beats on the fill port,
tagged with the request's slot on ``fill_tid`` and closed by ``fill_tlast`` on
beat 255 (the 256th). Beat n carries tile line n div 8 and the four samples
4 (n mod 8) + k, with sample k in ``fill_tdata[16k+15:16k]`` for k = 0 to 3.
Packets of different tiles never interleave, and they may arrive in any order
relative to the requests.

Each source pixel is 16 bits: radiance in bits 11:0 and four quality flags in
bits 15:12.

A slot becomes resident, and its tile usable, only after the last write of its
packet has reached the banks. Fill writes and window reads never meet on one
bank address, because a slot is read only while it is resident and written
only while it is pending.

.. list-table:: Fill packet outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - tag of a PENDING slot, 256 beats, ``fill_tlast`` on beat 256
     - slot becomes RESIDENT
   * - ``fill_tlast`` before beat 256, or a beat with another tag before beat 256
     - packet ends short, slot returns to FREE, ``FILL_SHORT`` set; a beat with
       another tag starts the next packet
   * - beat 256 without ``fill_tlast``
     - slot becomes BARRED, ``FILL_LONG`` set; further beats with that tag are
       discarded until a beat with ``fill_tlast`` (discarded too) or a beat
       with another tag; the slot then returns to FREE
   * - tag of a slot that is not PENDING
     - beats consumed and discarded up to a beat with ``fill_tlast`` or a
       beat with another tag, whatever the length, ``FILL_UNEXPECTED`` set
   * - a slot stays PENDING for ``OVERDUE_LIMIT`` units of 256 cycles
     - ``OVERDUE`` set, at the earliest one unit before the limit; the slot
       stays PENDING, and recovery is a core reset

A slot freed by an error is requested again by the next miss on its tile, into
whichever slot the victim rule then picks. ``fill_tready`` rises one cycle
after the core domain leaves reset and is then 1 whenever no MBIST run holds
the store, so the fill port never stalls the DMA in normal operation.

Output stream and pixel value
-----------------------------

Each output tile gives 1024 pixels in raster order on the output stream.
``out_tuser`` is 1 on pixel (0, 0), ``out_tlast`` on pixel (31, 31), and
``out_tdest`` carries the header's band for every pixel of the tile.

The value is computed from the window pixels P[m][n] (line L0 + m, sample
S0 + n) with the coefficient table below, where F = ``COEF_W`` - 2:

.. code-block:: text

   H[m]   = sum over n of cx[n] * radiance(P[m][n])        cx = coef(px)
   V      = sum over m of cy[m] * H[m]                     cy = coef(py)
   radiance_out = min(max((V + 2^(2F-1)) >> 2F, 0), 4095)  (arithmetic shift)
   flags_out    = flags(P[1][1]) | flags(P[1][2]) | flags(P[2][1]) | flags(P[2][2])
   out_tdata    = {flags_out, radiance_out}

The arithmetic is exact (no intermediate rounding). ``coef(p)`` for p = 0 to
63 follows the cubic-convolution kernel with a = -0.5 at t = p / 64:

.. code-block:: text

   W(x) = 1.5|x|^3 - 2.5|x|^2 + 1           for |x| <= 1
   W(x) = -0.5|x|^3 + 2.5|x|^2 - 4|x| + 2   for 1 < |x| < 2
   w    = [W(1 + t), W(t), W(1 - t), W(2 - t)]
   c[k] = floor(w[k] * 2^F + 0.5)
   e    = 2^F - (c[0] + c[1] + c[2] + c[3])
   c[1] += e if p < 32, else c[2] += e

The coefficients are signed ``COEF_W``-bit values. ``COEF_W`` is a design
parameter from 8 to 12 (the chosen value is in the architecture note).

With every tile resident and ``out_tready`` held at 1, the engine writes one
pixel per ``clk_core`` cycle. From the cycle in which a coordinate enters the
pipe to the cycle in which its pixel is valid on ``out_tdata``, at most 12
cycles pass when nothing stalls.

The sustained rate of 67.2 Mpixel/s needs the output tiles of one band in
order along a tile row, so that consecutive tiles share most of their
source tiles. With the four bands interleaved tile by tile over the same
ground, the eight slots cannot hold four footprints and the rate can fall
below 67.2 Mpixel/s. The control processor chooses the order.

APB registers
-------------

The APB slave has no wait states (``apb_pready`` is 1 in the access phase)
once the APB domain is out of reset. ``apb_pready`` is 0 while ``apb_rst_n``
is low and until its synchronizer releases. A transfer whose setup phase is
sampled at the releasing edge gets one wait state, in which the slave loads
its read data and error, and then completes like any other transfer. A
transfer begun earlier in reset completes in the same way, at the second
rising edge after the releasing edge. An access to an unmapped address,
or a write to a read-only register, completes with ``apb_pslverr`` = 1, reads
0 and changes nothing. Only word accesses are defined, and ``apb_paddr[1:0]``
is ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x47434531
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x3
     - [0] ``ENABLE`` accept grid packets, [1] ``PREFETCH`` enable prefetch
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - sticky: [0] ``FILL_SHORT``, [1] ``FILL_LONG``, [2] ``FILL_UNEXPECTED``,
       [3] ``OVERDUE``, [4] ``STORE_CLEARED``, [5] ``NO_VICTIM``,
       [6] ``GRID_ERROR``; live: [8] ``BUSY`` (a tile in the pipe or a slot
       PENDING), [9] ``MBIST_BUSY``
   * - 0x00C
     - ``IMG_SAMPLES``
     - RW
     - 12000
     - [13:0] samples per line of the image (at least 4)
   * - 0x010
     - ``IMG_LINES``
     - RW
     - 0x7FFFFF
     - [23:0] lines of the acquisition (at least 4)
   * - 0x014
     - ``OVERDUE_LIMIT``
     - RW
     - 0xFFFF
     - [15:0] PENDING time limit in units of 256 ``clk_core`` cycles, 0 disables
   * - 0x018
     - ``SLOT_STATE``
     - RO
     - 0
     - [2k+1:2k] state of slot k: 0 FREE, 1 PENDING, 2 RESIDENT, 3 BARRED
   * - 0x01C
     - ``MBIST_LOG``
     - RO
     - 0
     - the MBIST log, laid out as in the TAP's ``MBIST_LOG`` register
   * - 0x020
     - ``TILE_COUNT``
     - RO
     - 0
     - [15:0] output tiles completed since the core reset (wraps)

A write to ``IMG_SAMPLES`` or ``IMG_LINES`` below 4 stores 4. Writing 1 to a
sticky ``STATUS`` bit clears it; an event in the same window as the clear sets
it again, so no event is lost.

Configuration reaches the core domain through a handshake, as one set,
within 8 ``apb_clk`` plus 8 ``clk_core`` cycles of the end of the APB
transfer that wrote it. ``ENABLE``, ``PREFETCH`` and ``OVERDUE_LIMIT`` apply
as soon as the set arrives. ``IMG_SAMPLES`` and ``IMG_LINES`` are latched
when an output tile starts its walk, so a tile always uses one consistent
pair. Core-domain status reaches
``STATUS``, ``SLOT_STATE``, ``MBIST_LOG`` and ``TILE_COUNT`` within 8
``apb_clk`` plus 8 ``clk_core`` cycles, each register as one consistent
snapshot.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. It captures 0b0001 in Capture-IR, loads ``IDCODE`` in
Test-Logic-Reset, and changes ``tdo`` on the falling edge of ``tck``. ``tdo``
is 0 outside the Shift-IR and Shift-DR states, and ``trst_n`` low sets it to
0 at once, without waiting for a falling edge. The block has no boundary-scan
register, so ``EXTEST`` and ``SAMPLE/PRELOAD`` select the bypass register, and
chip integration must treat the block as having none.

.. list-table:: TAP instructions
   :header-rows: 1

   * - Opcode
     - Instruction
     - Data register
   * - 0x0
     - ``EXTEST``
     - bypass (1 bit, captures 0)
   * - 0x1
     - ``IDCODE``
     - 32-bit identification (release values below)
   * - 0x2
     - ``SAMPLE/PRELOAD``
     - bypass
   * - 0x8
     - ``MBIST_START``
     - 1 bit, captures 0; Update-DR with 1 issues a start request
   * - 0x9
     - ``MBIST_LOG``
     - 32 bits, captured in Capture-DR, read only
   * - 0xF
     - ``BYPASS``
     - bypass
   * - others
     - ``BYPASS``
     - bypass

The ``IDCODE`` value holds a version, part number 0x1CEF and a placeholder
manufacturer code 0x0F1, which chip integration replaces with its own. The
version field (bits 31:28) counts layout revisions of the block, and a new
layout or a metal-only change raises it. Nothing else in the value changes
between releases.

.. list-table::
   :header-rows: 1

   * - Release
     - Layout
     - ``IDCODE``
   * - 1.0, 1.1
     - first layouts
     - 0x11CEF1E3
   * - 1.2
     - metal-only revision of 1.1
     - 0x21CEF1E3
   * - 1.3
     - new layout of the same logic
     - 0x31CEF1E3
   * - 1.4
     - new layout with the reset repairs
     - 0x41CEF1E3

After ``trst_n`` rises, the TAP stays in Test-Logic-Reset for the first two
rising edges of ``tck`` whatever ``tms`` is, because its reset synchronizer
takes two stages. A host must hold ``tms`` at 1 for at least two rising edges
after ``trst_n`` rises (five, as usual for any 1149.1 port, also puts the
state machine in Test-Logic-Reset without ``trst_n``).

.. list-table:: ``MBIST_LOG`` register
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``DONE``, a run has ended since the core reset
   * - 1
     - ``FAIL``, the last run found a miscompare
   * - 2
     - ``BUSY``, a start request is pending or a run is active (a request
       shows within the bound given below)
   * - 6:3
     - first failing macro, 4i + j for bank (i, j)
   * - 15:7
     - first failing address
   * - 19:16
     - lowest failing bit at that address
   * - 22:20
     - march element of the first failure
   * - 31:23
     - 0

Fields 22:3 are valid when ``DONE`` and ``FAIL`` are 1 and ``BUSY`` is 0.
A start request shows as ``BUSY`` at most four ``clk_core`` periods plus
four ``tck`` periods after the rising ``tck`` edge that leaves its
Update-DR. A capture before then can return the old log, with bit 2 as 0
or 1. From then until the run ends the register reads with only bit 2 set.
The ``MBIST_LOG`` register of the APB file shows the request at most four
``clk_core`` periods after that edge plus the status delay of section APB
registers, and before then reads the old log with ``BUSY`` 0. A core reset
clears the log at any time, so a TAP capture of ``MBIST_LOG`` that meets the
assertion of ``rst_core_n`` can return a mix of the old log and 0. The copy
in the APB register is always one consistent snapshot.

Memory BIST
-----------

A start request from the TAP is latched in the core domain, so a TAP reset or
a new instruction does not cancel it. The engine then runs this sequence:

1. It stops accepting grid packets at the next output tile boundary and stops
   prefetching. It keeps resolving misses and accepting fill packets.
2. When the interpolator has finished its tile, no window is left before
   the filters, and no slot is PENDING or BARRED, ``fill_tready`` falls and
   the store is handed to BIST. The last pixels of that tile may leave the
   output stream during the run.
3. March C- runs on all sixteen macros at once through their BIST ports,
   with solid all-0 and all-1 data. Writes use port A and reads port B. A
   seventh element reads the final zeros through port A.
4. Every slot becomes FREE, ``STORE_CLEARED`` is set, the log is final, and
   normal operation resumes.

.. list-table:: March elements
   :header-rows: 1

   * - Element
     - Operation
   * - 0
     - any order (w0)
   * - 1
     - up (r0, w1)
   * - 2
     - up (r1, w0)
   * - 3
     - down (r0, w1)
   * - 4
     - down (r1, w0)
   * - 5
     - any order (r0)
   * - 6
     - any order (r0) through port A

The log keeps the first failure only. A failure found in the same cycle in
several macros logs the lowest macro number. A run takes under 8,000
``clk_core`` cycles after step 2. A start request that arrives during a run
is ignored. A miss that waits for a tile that never arrives holds step 2
until a core reset, and ``OVERDUE`` shows it. A BARRED slot also holds step 2 until
its packet ends with ``fill_tlast`` or a beat with another tag, and
``OVERDUE`` does not count that time. Tiles already accepted into the node
buffers start their walk after the run and fetch their source tiles again.
A start request whose Update-DR comes while ``rst_core_n`` is low, or
before the second rising edge of ``tck`` after it rises, is lost, because
the start toggle is held cleared until then.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_core_n`` alone
     - Pipe, node buffers, tracker, fill, output stream and MBIST return to
       idle. Every slot is FREE, every request and packet in flight is
       forgotten, and the sticky status, ``TILE_COUNT``, the MBIST log and any
       pending start request are cleared. ``grid_tready``, ``fill_tready``,
       ``req_valid`` and ``out_tvalid`` are 0 from the reset until the
       synchronizer releases. The APB registers keep their values, and the core
       takes them again from the APB domain after the release. The fetch DMA
       must be reset with ``rst_core_n`` and drop its queued requests.
   * - ``apb_rst_n`` alone
     - The APB registers return to their reset values, and the core takes the
       reset configuration as one set (see APB registers). ``apb_pready`` is 0
       until the release. The core's traffic, status and slots are not
       disturbed. A ``STATUS`` clear written within 8 ``apb_clk`` plus 8
       ``clk_core`` cycles before the reset may be lost.
   * - ``trst_n`` alone
     - The TAP enters Test-Logic-Reset with ``IDCODE`` selected. A start
       request already issued, and a run in progress, go on, and the log is
       kept.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - fill write and window read on one bank address
     - cannot happen; a slot is read only while RESIDENT and written only while
       PENDING
   * - two windows missing on the same tile
     - one request; the second finds the tile PENDING and waits for it
   * - demand miss and prefetch in the same cycle
     - the demand request is issued first; the prefetch waits
   * - prefetch victim
     - FREE first, then the least recently used RESIDENT slot that no window in
       the pipe reads and that lies outside the footprints of the current
       and the next output tile;
       never a PENDING or BARRED slot
   * - MBIST start during traffic
     - handled at a tile boundary after every outstanding fill, as above
   * - MBIST start request while one is pending or running
     - ignored
   * - APB write and core use of a configuration value
     - ``ENABLE``, ``PREFETCH`` and ``OVERDUE_LIMIT`` apply when the set
       arrives; ``IMG_SAMPLES`` and ``IMG_LINES`` apply from the next tile
       that starts its walk, so a tile never mixes old and new values of
       them
   * - APB clear of a status bit and a new event
     - the event wins; the bit reads 1
   * - two packets with the same tag back to back
     - the second finds the slot not PENDING (RESIDENT or FREE) and is
       discarded as unexpected
