Plan review
===========

The plan was reviewed against the requirements before design work started,
again by a second reading of the plan, and once more for the metal-only
route of release 1.2. Each finding below is a case that
failed on the plan as written, with the fix that the specification now
carries and the test or run that covers it. Severity is high where a pixel is
wrong or the block hangs in ordinary use, medium where only a test mode or a
budget is affected.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A miss stalls the pipe while the macro clock runs, so the macro reads
       the held address again and ``B_DOUT`` changes. The next window is then
       filtered from the wrong pixels.
     - high
     - ``B_REN`` of every bank follows ``pipe_enable``, so a stalled read is
       a no-operation and ``B_DOUT`` holds.
     - bench run ``stalls`` (random misses and ``out_tready`` back-pressure,
       every pixel compared)
   * - R2
     - Tiles carry no band, so band 1 hits band 0's resident tile over the
       same ground.
     - high
     - The grid header carries the band, and the tile ID, the request word
       and ``out_tdest`` carry it too.
     - bench run ``bands`` (both orders)
   * - R3
     - Prefetch evicts a slot that windows frozen in P3 to P5 still read.
     - high
     - One victim rule for demand and prefetch, with per-slot pins over
       P1 to P5; prefetch victims also lie outside the footprints of the
       current and the next output tile.
     - pipeline model in ``make model``; bench run ``rowchange``
   * - R4
     - A short packet leaves its slot PENDING forever, and a packet from
       before a core reset is stored as a later tile.
     - high
     - Wrong-length packets free their slot (long ones after a BARRED
       interval) and set a sticky bit; an overdue bit flags a lost tile; the
       DMA is reset with ``rst_core_n``.
     - message model in ``make model``; bench runs ``fillerr`` and ``resets``
   * - R5
     - MBIST starts while tiles are filled and read, against the datasheet's
       ``BIST_EN`` rule, and a half-filled slot turns RESIDENT.
     - high
     - The start is a latched request served at a tile boundary after the
       store is idle, with ``MEN`` low around each ``BIST_EN`` change
       (assertion in ``gce_sram_2p``) and every slot FREE afterwards.
     - bench run ``mbist_traffic``
   * - R6
     - In the test modes the port registers sit on ``tck`` trees about 2 ns
       apart, outside the sign-off window.
     - high
     - ``tck`` is balanced as one clock across the test muxes, with the TAP
       and APB branches padded to the core tree's insertion.
     - sign-off timing (clocks, slack) in ``shift`` and ``capture``;
       the clock script
   * - R7
     - The macros run freely in scan, breaking the ``BIST_EN`` rule, and
       capture reads unknown ``B_DOUT``.
     - medium
     - Every ``MEN`` and ``BIST_MEN`` is 0 while ``test_mode`` is 1, and the
       read registers take the bank's inputs through a bypass in capture.
     - scan shift simulation on the final netlist; capture simulation with
       no unknown captured
   * - R8
     - A planned macro clock advance breaks the 0.6 ns skew limit, and the
       macro hold figures were too low.
     - high
     - Macro clock pins are balanced with the flops, and about one delay cell
       is budgeted for each switching macro input (under 5% of cell area).
     - the clock script (insertion and skew over flops and macro clock pins)
       and the hold-buffer area script
   * - R9
     - The size ceiling of 64,000 cells with the 1.5x bar admits 96,000, and
       insertion and skew carry no locked goal.
     - medium
     - No change. ``COEF_W`` is set at trial synthesis to come nearest
       32,000 instances, and the project's clock script measures insertion
       and skew over flops and macro clock pins.
     - trial synthesis record in runs/; the clock script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - BIST is started with a tile PENDING for a window in P2. The fill port
       is blocked at the packet boundary, so the window never completes and
       BIST never starts. With a PENDING prefetch instead, the stale packet
       arrives after BIST has freed every slot and is stored as a later tile.
     - high
     - The drain keeps resolving misses and accepting fills until the pipe is
       empty and no slot is PENDING or BARRED; only then is the fill port
       blocked.
     - message model (BIST start sequence); bench run ``mbist_traffic``
   * - S2
     - Unsigned grid nodes cannot describe a tile across the first sample or
       line of the image, so pixels near the edge are off by up to a pixel or
       clamp to the far edge.
     - high
     - Node words are two's complement with 8 fractional bits, interpolated
       as signed values; only the resulting pixel coordinate is clamped.
     - bench run ``edges`` (nodes at samples -4 and +4)
   * - S3
     - The clamp bounds only three sides, so a window past the last line of
       the acquisition requests a tile that does not exist and the pipe hangs.
     - high
     - ``IMG_LINES`` joins the configuration, and the line coordinate is
       clamped to ``IMG_LINES`` - 3, which also bounds the footprints.
     - bench run ``edges`` (3,200 lines, a pixel at line 3198.5)
   * - S4
     - The surplus beat of a 257-beat packet, arriving after the tile was
       requested again in the same slot, is taken as a one-beat packet and
       frees the slot, so a later tile is stored under the wrong ID.
     - high
     - After a 256th beat without ``fill_tlast`` the slot is BARRED, and
       beats with its tag are discarded until ``fill_tlast`` or another tag.
       A BARRED slot is never a victim.
     - message model (long packets); bench run ``fillerr``

Release 1.2 review
------------------

The plan for the metal-only route of release 1.2 was read against the
sign-off documentation on ``[frozen]``, equivalence and ECOs, and against the
project as released at 1.1. The make targets named in this table are those
of ``98545b6``, from which releases 1.1 and 1.2 are built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The detailed router moves neighbouring wires and clock trunks whatever
       their wire type. New wires from the TAP to a spare cluster would move
       clock wiring on Metal3 to Metal5, so ``[frozen] layers`` fails on
       Metal4 or Metal5, and a clock wire moved on Metal3 shifts the ``tck``
       arrival against the test-mode hold margin.
     - high
     - Only the new and changed nets are routed, on Metal1 to Metal3. Every
       other net is held as special wiring in a scratch session from the DEF
       (``flow/eco_route.tcl``), and the routed nets are spliced into the
       start DEF (``eco/splice_def.py``). Via3 and every layer above it are
       listed in ``[frozen] layers``. Spares whose tie net has a Metal4 jog
       are left out, and the patch refuses a touched net wired above Metal3.
     - sign-off's ``frozen`` group (layers, clock tree, base layers) and
       slack in every mode against 1.1 (``runs/release_1_2.rst``)
   * - E2
     - A copy of the 1.1 configuration names ``design.json``, whose
       ``gce_tap.sv`` holds 0x11CEF1E3, so the ``rtl`` check compares the
       revised netlist with the old RTL, and the netlist bench expects the
       old ``IDCODE``.
     - high
     - Patches under ``eco/`` change copies of the TAP and of the bench
       package, and ``build/eco/design.json`` names the copies. The
       revision's configuration points at that design file and at the
       synthesis of the patched RTL.
     - ``rtl``, ``equiv``, ``bench`` and ``gatesim`` in the revision's
       sign-off; ``make eco-bench`` (each RTL passes with its own value and
       fails with the other's); the final-netlist proofs against both RTLs
       (``make eco-checks``)
   * - E3
     - If a tool or the kit has changed since 1.1, make rebuilds a different
       layout, and ``[frozen]`` passes against it while the metal-only claim
       no longer holds for the masks of 1.1.
     - medium
     - ``eco/start_1_1.sha256`` holds the SHA-256 of the 1.1 final DEF and
       GDS (the GDS also with its writing dates zeroed), and the patch stops
       on a start that differs.
     - ``make eco-start-check-bad`` (a DEF with one wire moved fails)
   * - E4
     - ``lock`` wants a configuration to include the locked limits of its own
       name, and ``record`` compares with the run table's rows of that name.
     - high
     - ``signoff/icefish_gce_rev2.limits.toml`` holds the limits of
       ``icefish_gce`` unchanged, and the first whole run of the revision is
       recorded before its release run.
     - sign-off's ``lock`` and ``record`` groups in the release run
   * - E5
     - In capture the ``IDCODE`` bits load differently, so patterns made from
       the 1.1 netlist fail on 1.2. ``make views`` would hand off 1.1. The
       fifteen-bit case that the integration notes offer the chip is never
       routed or timed, and the TAP's own strip holds no spare cluster.
     - medium
     - ``make views-rev2`` writes the views of 1.2 from the revision's
       folder, the integration notes ask for new scan patterns from the 1.2
       netlist, and ``make chip-code`` routes, times and proves the
       fifteen-bit case in a scratch folder before the notes offer it.
     - the views check on the revision's views; the scratch run's record
       (``runs/eco_chip_code.rst``)

Release 1.3 review
------------------

The plan for release 1.3, the same logic laid out again with fewer hold
cells and less power, was read against the requirements and the kit's cell
and bank Liberty, whose figures were worked out again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A bank pin's buffer chain replaced by delay cells keeps 37 to 46% of
       the chain's area but 56 to 63% of its energy per transition, because
       the last cell still drives the pin net. A shared delay ahead of a
       row's repeaters saves hold-cell energy but moves the pin nets' energy
       to the repeaters. A target on the hold cells' power and one on the
       block's power then pull apart.
     - high
     - One target governs: ``power_mw`` at the workload below release 1.1's
       86.16 mW by 0.40 mW, derived from the breakdown in the layout flow
       note and set as a goal in ``signoff/icefish_gce.toml``. The hold
       cells' power with their nets is reported for both releases and has
       no bar.
     - sign-off's ``goals`` group (``power_mw`` against its goal); the
       breakdown tables of ``runs/hold_power_breakdown_1_1.rst`` and
       ``runs/release_1_3.rst``
   * - H2
     - The cell choice was made at the slow corner. The bank's fast address
       hold is 0.33 to 0.40 ns, and one ``sg13g2_dlygate4sd3_1`` leaves the
       worst address pin 9 ps short of +0.10 ns at the fast corner.
     - medium
     - Hold repair chooses its cells at the fast corner among the buffers
       and the three delay cells, endpoint by endpoint, and the breakdown
       gives each endpoint class's need at both corners.
     - hold in every mode at the fast corner in sign-off; the per-class
       need in the breakdown of release 1.3 (``runs/release_1_3.rst``)
   * - H3
     - At the head the normal build is 1.3's layout, so the revision-2
       start check stops ``make signoff``, and the ``eco/`` patches expect
       version 1. Pointed at 1.3, the route could write version 2 on 1.3's
       masks.
     - medium
     - The head builds 1.3 alone, and 1.1 and 1.2 build from ``98545b6``.
       ``make chip-code`` starts from 1.3's layout against the sums in
       ``eco/start_1_3.sha256``, keeps version 3 unless asked for another,
       and refuses a code that an earlier release reads.
     - ``make signoff`` at the head; ``make chip-code-start-bad`` and
       ``make chip-code-refuse-bad``; the scratch run's record on 1.3
       (``runs/eco_chip_code_1_3.rst``)
   * - H4
     - The hold-cell counts of 1.1 by stage (4,119 + 252 + 2,313) come from
       two builds and add up to 6,684 against the 6,912 counted.
     - low
     - The breakdown counts every hold cell of one build by the stage that
       put it in, with the test clock padding on its own line. The count of
       one build of 1.1 is 4,269 + 330 + 2,313 = 6,912. The setup repairs
       also put in hold cells (97 in 1.1) that no stage listed, and each
       stage now lists them.
     - ``make breakdown``, whose step counts must equal the hold-buffer
       script's total


Release 1.3.1 review
--------------------

The plan for release 1.3.1, release 1.3's layout with timing models and
constraints for each mode, was read against the requirements, the
project's constraints, view scripts, model check and notes. Three faults
were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The flow's hold repair reads ``shift.sdc`` and ``capture.sdc`` after
       the tree, and every constraint file is stamped into synthesis and
       the layout stages. Leaving ``scan_en`` free in ``shift.sdc`` rebuilds
       the layout, hold repair then sees some 7,300 scan-enable ends on
       ``tck``, the final DEF leaves release 1.3's sums, and ``make
       chip-code`` stops at its start check. The sums had no netlist line.
     - high
     - Nothing that the flow reads changes. The free ``scan_en`` exists
       only in the views' own constraints (``constraints/views/``, outside
       the stamped files), read by the model and check sessions. The sums
       gain the netlist's line, and ``make views`` runs the start check
       first. Timing ``scan_en`` against ``tck`` in sign-off waits for the
       next layout and is listed as open.
     - ``make start-check`` in ``make views`` on the release build (DEF,
       GDS content and netlist equal to 1.3's); ``runs/release_1_3_1.rst``
   * - T2
     - Each ``scan_out[k]`` is the chain's last bit gated with ``scan_en``,
       so a free ``scan_en`` gives the shift model combinational arcs to
       ``scan_out[7:0]``. The model check stopped on any arc that was
       neither a check nor a clock edge, and its block side timed only
       input to clock and clock to output.
     - high
     - The check reads combinational arcs, times input to output on the
       block side with every port at 0, and times clock to output with the
       inputs left without a delay. Its bad models include a ``shift`` model
       with the arc from ``scan_en`` to ``scan_out[0]`` 100 ps slow.
     - ``make model-check`` in ``make views`` (36 combinational arcs in
       each ``shift`` model, 4 in each ``capture`` model, within 4.6 ps of
       the block without derates)
   * - T3
     - Written from ``func.sdc``, the models repeat release 1.3's reset
       arcs (``rst_core_n`` setup of -1.159 ns to ``clk_core`` and
       -1.066 ns to ``tck`` at slow), and the check accepted a check arc
       once the port's exceptions were set aside. In the test modes the
       writer types recovery and removal as setup and hold.
     - high
     - In the model and check sessions alone, timing from the reset pins is
       cut in ``func`` and ``mbist`` (by a false path, since the writer
       ignores ``set_disable_timing`` on a port), and the check fails on any
       arc of those pins there. In ``shift`` and ``capture``
       ``flow/retype_resets.py`` retypes the reset pins' arcs as recovery
       and removal, and the check compares arc types. No exception excuses
       a check arc. Bad models: a ``func`` model with a setup arc on
       ``rst_core_n`` and a ``shift`` model whose reset arc is typed setup.
     - ``make model-check`` in ``make views`` (no reset arc in ``func``,
       four recovery and four removal arcs in each test model, equal to the
       block's checks)

The review found no failing case in the hold at the fast corner of the
scan-enable paths on ``tck``, the falling-edge ``tdo`` register's enable,
the port-register window at 50 ns, sign-off's rules on inserted enables
and crossings, or the lockup latches, which have no enable pin.
