Hold cells and clock power of release 1.3
=========================================

Release 1.1 put its hold fixes in as chains of ``sg13g2_buf_1``, 6,912
cells and 6.1% of the cell area, and 0.80 mW of its 86.16 mW went to these
cells and the nets they drive (Hold cells and power of the release 1.1
layout). Release 1.3 lays out the same logic again. These runs decided how
its hold cells and its clock tree are built. Each full run is ``make
final`` on eight threads in the main build folder, and the trials of one
stage ran on four threads from the stage before it.

Starting point
--------------

With the IDCODE at version 3 (``b884c55``) and the flow of release 1.1,
synthesis and placement came out slightly different, and so did the build:

- 4,171 + 580 + 2,196 = 6,947 hold cells, 52,371 um2, 6.1% of cell area
- func setup +0.4675 ns at the slow corner, below the +0.60 ns target, on
  a bank read into ``u_row2.g_bank[0].data_q[2]``
- the clock tree of ``clk_core`` took 1,278 buffers where release 1.1 had
  1,213, with more ``sg13g2_buf_8`` (506 against 280) and ``sg13g2_buf_16``
  (97 against 59)

Delay cells in hold repair
--------------------------

``flow/timing.tcl`` now lifts the ban on ``sg13g2_dlygate4sd1_1`` to
``sd3_1`` for each hold repair and sets it again behind it, so synthesis
and setup repair still keep them out. On release 1.1's stitched placement
the tree stage then put in 1,260 hold cells where it had put in 4,269
(513 ``sd3_1``, 187 ``sd1_1``, 71 ``sd2_1``, 441 ``buf_1``). At the fast
corner, which sets the count, a ``sd3_1`` gives 0.24 to 0.29 ns for
16.3 um2 and a ``buf_1`` 0.04 to 0.08 ns for 7.3 um2 (cell_rise at input
slews of 19 to 97 ps and loads of 1 to 23 fF in the kit's fast Liberty).
The delay cells share ``buf_1``'s limits: 0.3 pF of output load, 2.5 ns of
slew, and 1.4 to 1.6 fF of input capacitance against 2.1 to 2.4 fF.

In a full run the routed repair still put in 2,035 cells, 2,013 of them
``buf_1``, for 266 endpoints below its margin of 0.11 ns:

.. code-block:: text

   [INFO RSZ-0046] Found 266 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2035 hold buffers.

The repair also keeps slack in hand at endpoints that already meet its
margin. Run again on the same routed database with only the endpoints
below the margin padded, it put in 237 cells, and both versions left
0.110 ns in the fast scene of every mode. The layout tool's option for
this stands in the tool settings (``HOLD_REPAIR_OPTIONS``).

The setup repair of each stage also pads hold where its own changes took
hold slack (52 cells at the tree stage, 25 at global route). These cells
carry the repair's hold name but were not in the stage lists, so the
hold-buffer count of release 1.1 missed them. Each stage now lists the
hold cells of both calls.

Setup on the bank reads
-----------------------

The builds with delay cells ended 20 to 30 ps below the target on two bank
reads into ``data_q`` registers. The routed repair stopped short of its
0.6 ns margin with ``Unable to repair all setup violations``. Neither a
higher margin nor a lower price of area in the repair moved it, so both
were dropped:

.. list-table::
   :header-rows: 1

   * - Routed repair
     - Func setup, slow (ns)
     - Buffers put in by setup repair
   * - margin 0.6 ns
     - 0.5817
     - 300
   * - margin 0.65 ns
     - 0.5708
     - 272
   * - margin 0.65 ns, area priced at a tenth
     - 0.5805
     - 551

The tree turned out to be the lever (below). With a looser slew aim the
tree stage's setup rose from 0.275 to 0.370 ns and the routed build ended
at +0.6508 ns.

Clock tree slew
---------------

The tree builder aimed at 84 ps of slew at the register clock pins. The
trials rebuilt the tree stage from the same stitched placement with other
aims. Clock power is the timer's estimate at the slow corner with default
activity, so only the differences count.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffer area (um2)
     - Clock power (mW)
     - Skew, tree (ps)
     - Setup, slow (ns)
     - Hold cells
   * - aim 84 ps (builder's default)
     - 27,094
     - 5.89
     - 90
     - 0.275
     - 1,284
   * - default, without data-path timing
     - 25,833
     - 5.71
     - 132
     - 0.183
     - 1,426
   * - aim 100 ps
     - 23,369
     - 5.38
     - 129
     - 0.324
     - 1,225
   * - aim 120 ps
     - 21,228
     - 4.92
     - 131
     - 0.365
     - 1,314
   * - aim 120 ps, without data-path timing
     - 20,688
     - 4.83
     - 161
     - 0.211
     - 1,305
   * - aim 150 ps
     - 16,968
     - 4.37
     - 135
     - 0.370
     - 1,257

Sign-off holds clock-pin slew to 150 ps at the typical corner. The aim of
0.15 ns is at the slow corner, where the tree reached exactly 150.0 ps,
which reads about 100 ps at typical. ``clock_leaf_slew`` in
``backend_settings.tcl`` sets it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Hold cells (tree / grt / routed)
     - Hold area
     - Func setup slow (ns)
     - Hold fast, func / test (ns)
     - Power (mW)
   * - flow of 1.1, IDCODE 3
     - 4,171 / 580 / 2,196
     - 6.1%
     - 0.4675
     - 0.1080 / 0.1080
     - not run
   * - delay cells
     - 1,235 / 404 / 2,035
     - 4.0%
     - 0.5709
     - 0.1096 / 0.1096
     - not run
   * - and endpoints below the margin only (``7a84960``)
     - 1,284 / 141 / 276
     - 2.3%
     - 0.5817
     - 0.1078 / 0.1067
     - 87.006
   * - and tree slew aim 0.15 ns (``74d4bcf``)
     - 1,257 / 156 / 237
     - 2.3%
     - 0.6508
     - 0.1083 / 0.1038
     - 83.621

Power is sign-off's ``power`` group alone (``signoff run --only power``) on
a copy of each build. The breakdown of the two measured builds shows where
it went:

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 1.1
     - ``7a84960``
     - ``74d4bcf``
   * - clock tree
     - 10.14
     - 11.45
     - 8.34
   * - hold cells with their nets
     - 0.80
     - 0.34
     - 0.33
   * - power_mw
     - 86.16
     - 87.01
     - 83.62

The delay cells and the padding of endpoints below the margin took
0.46 mW out of the hold cells. The larger tree of the new placement gave
back more than that, and the looser slew aim took 3.1 mW out of the tree
against ``7a84960`` and 1.8 mW against release 1.1. At the slow corner the
build of ``74d4bcf`` has 2.327 ns of insertion and 0.282 ns of skew with
the bank clock pins counted (0.233 ns in release 1.1).

On release 1.1's outline and pins
---------------------------------

The runs above sized the core from the netlist, as every release had, and
left the order of the pins within their stretches to the pin placer. With
the version 3 constant the synthesized cells came to 276 um2 less than in
release 1.1, and the core to 2,460.96 x 1,640.52 um, one row and eleven
sites smaller than 1.1's 2,466.24 x 1,644.30 um. Release 1.3 must keep
1.1's outline, so the floorplan now fixes the core at 1.1's size
(``4a91242``), and the plan then equals that of the build of ``98545b6``
line for line. On that outline 164 of the 269 ports still sat elsewhere in
their stretches than in release 1.1, so the pin stage now places every port
where 1.1's final DEF has it (``a90b73a``, layout flow note, Outline and
Pins). With every setting of ``74d4bcf`` kept, the full runs gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``74d4bcf``, smaller core
     - ``4a91242``, 1.1's core
     - ``a90b73a``, 1.1's core and pins
   * - hold cells, tree / global route / routed
     - 1,257 / 156 / 237
     - 1,227 / 152 / 228
     - 1,290 / 111 / 407
   * - hold-cell area
     - 18,520 um2, 2.3%
     - 18,204 um2, 2.2%
     - 19,848 um2, 2.4%
   * - func setup, slow (ns)
     - 0.6508
     - 0.6696
     - 0.6892
   * - hold, fast, func / test modes (ns)
     - 0.1083 / 0.1038
     - 0.1082 / 0.1072
     - 0.1080 / 0.1080
   * - insertion and skew, slow (ns)
     - 2.327, 0.282
     - 2.301, 0.250
     - 2.387, 0.278
   * - ``power_mw``
     - 83.621
     - 83.774
     - 83.740

The run of ``4a91242`` passed a recorded sign-off, but its pins differed
from 1.1's, so it was not released. The build of ``a90b73a`` is the one of
release 1.3 (``closure_1_3.rst``).

Not tried
---------

- The launch registers of the bank inputs were neither moved nor resized.
  They are ``sg13g2_sdfrbp_1``, the smallest scan flop, so none can be
  sized down.
- No shared delay was put ahead of a fanout. The bank BIST inputs, whose
  address register serves the four banks of a row, draw no power at the
  workload. Port A's write address and data of a row also come from one
  register set for its four banks (``fill_addr_q``), and a shared delay
  there could lower the power of their pin nets' hold cells. That was not
  tried, and the breakdown does not split the 0.31 mW of the bank
  functional inputs' hold cells between ports A and B.
- The trials of one stage ran on four threads. The flow runs on eight, so
  the full builds differ from the trials in their detail.
