Layout flow
===========

Icefish-GCE is laid out flat from one netlist, synthesized at the slow corner
(1.08 V, 125 C). Each layout stage is a short Tcl script in ``flow/`` that
reads the database of the stage before, does one job and saves an ``.odb`` for
the next stage and a DEF for pictures and for the early sign-off run. The
floorplan's numbers are computed in Python (``flow/floorplan.py``) and handed
to the stages as a Tcl file, because the layout tool runs no Python. The tools
behind each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - synthesis
     - ``tools/synth.tcl``
     - netlist at the slow corner, register names kept
   * - plan
     - ``flow/floorplan.py``
     - outline, bank slots, pin edges, supply tap sites
   * - 2_1 floorplan
     - ``floorplan.tcl``
     - die, core, rows, tracks
   * - 2_2 scan
     - ``scan.tcl``
     - flip-flops to scan flops
   * - 2_3 macros
     - ``macros.tcl``
     - banks, halos, rows cut, test clock muxes
   * - 2_4 pins
     - ``pins.tcl``
     - ports to their edges
   * - 2_5 grid
     - ``grid.tcl``
     - power grid and supply pins
   * - 3_1 global
     - ``global_place.tcl``
     - timing-driven global placement, repair of slew, load and setup, scan
       data ties
   * - 3_2 detailed
     - ``detailed_place.tcl``
     - legal placement
   * - report
     - ``report_placed.tcl``
     - placed timing in functional mode, cell count, global routing overflow

``make`` rebuilds every stage from the committed files. A stage is redone
only when the content of one of its inputs changes: each input has a
SHA-256 stamp under ``build/flow/hash``, and the stamp is rewritten only when
the sum changes. The file lists and kit views that synthesis and layout read
are stamped the same way.

Synthesis
---------

Synthesis reads ``constraints/flow.sdc``, the slow Liberty of the cells and
of the bank, and the technology LEF for its wire estimate. Registers keep
their RTL names, so that the equivalence proof and the sign-off checks can
pair them.

The resampler's coefficient width ``COEF_W`` moves the cell count most.
``make coef-trials`` synthesizes the RTL at every allowed width (8 to 12)
into ``build/trials`` and prints the cell count and area of each, without
touching the flow's own netlist. A width for the flow is set on the top
module, or for one run with ``SYNTH_PARAMETERS=COEF_W=N`` on make's command
line. The results are kept in runs/.

Outline
-------

We size the core from the cell report of synthesis. The starting area counts
the standard cells, the sixteen banks, and the growth of every flip-flop into
the scan flop ``sg13g2_sdfrbp_1``, since that swap is done before placement
starts:

- A\ :sub:`start` = A\ :sub:`cells` + n\ :sub:`flops` (A\ :sub:`scan flop`
  - A\ :sub:`flop`) + 16 A\ :sub:`bank`
- A\ :sub:`core` = A\ :sub:`start` / 0.53
- H = sqrt(A\ :sub:`core` / 1.5), rounded to whole rows of 3.78 um, and
  W = 1.5 H, rounded to whole sites of 0.48 um

At ``COEF_W`` = 10 the first synthesis of the full RTL gave:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells (31,147 instances, 7,307 flip-flops)
     - 609,480 um2
   * - scan flop growth (7,307 x 16.33 um2)
     - 119,320 um2
   * - banks (16 x 402.61 x 219.77 um)
     - 1,415,706 um2
   * - starting area
     - 2,144,506 um2
   * - core
     - 2,460.96 x 1,640.52 um (53.1%)
   * - die
     - 2,491.68 x 1,670.76 um

The die adds a margin of 32 sites (15.36 um) at the sides and four rows
(15.12 um) at the top and bottom, which keeps the pins clear of the rows.
The banks take 35% of the core, so the standard cells start at about 30% of
the area left to them. That leaves room for the clock tree, hold buffers
and repair.

Banks
-----

The banks form two bands of two rows. A bank is 402.61 x 219.77 um with all
its signal pins on Metal2 along one long edge, so the rows of each band face
a shared channel:

- row 0 (north) is R0 with its pins down and row 1 is MX with its pins up,
  around channel N;
- row 2 is R0 and row 3 is MX, around channel S;
- rows 1 and 2 meet back to back across a gap of 26.46 um, where no pins
  are.

Bank (i, j) is placed in row i, column j from west to east, with 40 um
between banks. A row is then 4 x 402.61 + 3 x 40 = 1730.44 um wide. The
stage finds the banks by their master and reads i and j from the instance
name. The side halos of 20 um fill the spacing, so the gaps between banks
carry routes and straps only, and the edge halos of 10 um keep cells off the
pin edges. Every halo is also a placement blockage, and the rows are cut
back to it. IHP needs no tap cells.

The room left around the array is shared out as follows:

- a south strip of 60.48 um for the TAP, the scan ports and the two test
  clock muxes, which are placed next to the southwest corner where
  ``clk_core`` enters;
- a north margin of 18.9 um above row 0 for the fill port's registers;
- the two channels, which split the remaining height equally (327.8 um
  each);
- the west strip (node buffer, interpolator, tracker, tile fill, APB,
  MBIST) and the east strip (vertical filter, output), which split the
  remaining width by the flip-flop count of their units, within 30% to 80%
  for the west. The node buffer alone holds 3,027 flip-flops, so the west
  share is at its bound and the strips are 584.6 um and 145.9 um wide.

Pins
----

Each interface keeps to a stretch of one edge, on Metal2 and Metal4 at the
north and south edges and Metal3 and Metal5 at the west and east edges:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and stretch
   * - ``req_*``
     - north, over the west strip
   * - ``fill_*``
     - north, over the west 60% of the array
   * - ``grid_*``
     - west, from row 1 up
   * - ``apb_*``
     - west, between the south strip and the band gap
   * - ``out_*``
     - east, centred on the band gap
   * - ``clk_core``, ``rst_core_n``
     - south, within 60 um of the southwest corner
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``, ``scan_*``
     - south, east of the corner

A port that falls in no group stops the stage.

Power grid
----------

The grid has Metal1 rails along the rows, horizontal Metal5 straps of
1.8 um every 37.8 um (ten rows) and vertical TopMetal1 straps of 5 um every
60 um. The Metal5 straps run on over every bank and join its Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). The rails run parallel to the
Metal5 straps, so they reach the TopMetal1 straps through via stacks.
Each Metal5 strap is centred between two rails, because a strap over a rail
of the other net would block that rail's stacks. The nets are ``VDD`` and
``VSS``.

The bank's supply pins are 47 um long, so every pin lies under at least one
full Metal5 strap. Where a strap only touches the end of a pin in row 1 or
row 3, no via fits and the grid generator warns (PDN-0110, 128 times). Those
pins are joined by the next strap.

The block's supply pins are TopMetal1 shapes, 10 um long, on the nearest
strap of the net at five tap sites per rail, where the chip's TopMetal2
lands: the core centre and (W/4, H/4), (3W/4, H/4), (W/4, 3H/4) and
(3W/4, 3H/4) from the core's lower left corner. The stage fails unless both
nets are one connected piece.

Scan
----

Every ``sg13g2_dfrbp_*`` becomes an ``sg13g2_sdfrbp_1`` of the same name
after the floorplan, before the grid is built. ``SCE`` joins ``scan_en`` and
``SCD`` a tie-low net until the chains are stitched in placement order after
a first global placement. After global placement each scan data pin gets a
tie cell of its own next to it (about 7,300 ``sg13g2_tielo``, 53,000 um2),
which the stitching removes. The clock gates keep the test enable that the
RTL gives them (``scan_en``); a gate without one stops the stage.

The scan data pin of ``sg13g2_sdfrbp_1`` has setup and hold checks that do
not depend on ``SCE``. In functional mode a path from ``scan_in`` to a core
flip-flop would therefore be timed as a crossing from ``tck`` to
``clk_core``, which its 20 ns input delay cannot meet. Each chain must
therefore begin at a rising-edge ``tck`` register of the TAP, so that
``scan_in`` is timed within ``tck`` and needs no exception. Until the chains
are stitched, ``scan_in`` drives nothing.

Placement
---------

Global placement is timing-driven and routability-driven at a target density
of 0.62, with signals on Metal1 to Metal5. The scan data tie net is kept out
of the placer's buffering. After global placement every port that switches
gets a buffer, and the design is repaired for slew, capacitance and fanout,
and then for setup with 0.1 ns kept in hand for the clock tree and the
routes. Hold is left to the stages after the clock
tree. Detailed placement then legalizes, and the stage fails on any fault of
``check_placement``.

The report stage times the placed design in functional mode at the slow
corner with ideal clocks (``constraints/func.sdc``: 5% derates on cells and
nets, 0.25 ns setup uncertainty) and routes it globally for its overflow.
Global routing of the placed design takes a few seconds.

Constraints
-----------

The constraints are written by mode and share their body by ``source``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``functional.sdc``
     - the three clocks, crossings, resets, port budgets by interface
   * - ``test.sdc``
     - ``tck`` alone, every port at 20 ns against it
   * - ``environment.sdc``
     - driver ``sg13g2_buf_4``, 10 fF loads, 5% derates on cells and nets
   * - ``func.sdc``, ``mbist.sdc``
     - case analysis, then ``functional.sdc``
   * - ``shift.sdc``, ``capture.sdc``
     - case analysis, then ``test.sdc``
   * - ``flow.sdc``
     - what synthesis and the layout stages read

Crossings between the three asynchronous clocks are bounded to the period of
the faster clock with ``set_max_delay -ignore_clock_latency`` and have no
hold check. The resets are bounded the same way to their synchronizers. The
port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off command's SDC helpers).

In memory test mode the ``A_BIST_EN`` and ``B_BIST_EN`` pins of the sixteen
banks are held at 1, so that only the BIST arcs of the banks are timed.

The flow reads ``flow.sdc``: the functional constraints with ``test_mode``
at 0 and ``scan_en`` left free. ``scan_en`` then reaches the scan flops and
clock gates on the core clock, so its budget is taken against that clock,
and the placer builds its tree like any other net's. Sign-off's own modes
hold ``scan_en`` and ``test_mode`` by case analysis.

Checks
------

CI runs ``make ci-flow``, ``make floorplan-check`` and ``make eqcheck``.
From a clean build folder they take about 2 minutes on 8 threads, half of it
in the early sign-off run, when the equivalence proof closes. A proof that
stays open runs to its budget (``EQUIV_BUDGET_S``, 30 minutes) or gives up
earlier:

- ``ci-flow`` runs the flow through global placement and reads the flow's
  constraints and those of each sign-off mode on the result. It fails on a
  constraint that matches nothing, an input or output without a delay, an
  unconstrained endpoint or an unclocked register in any of them, and on a
  macro that is not fixed, off the manufacturing grid, outside the core or
  overlapping another, a cell supply pin on no net, and a supply net that is
  not one piece.
- ``ci-flow`` then runs ``signoff run --early`` on the placed DEF
  (``make early``, into ``build/signoff-early``). ``checks/early_verdict.py``
  reads its ``report.json`` and passes only a PARTIAL verdict whose failed
  items are all listed in ``signoff/pending``.
- ``floorplan-check`` holds the placed DEF and the settings to the
  floorplan and scan targets: outline and starting utilization, bank halos
  and blockages, bank orientation, pin edges and layers, routing and supply
  layers, the supply tap sites, every flip-flop a scan flop and every test
  enable reached from ``scan_en``. The chains are judged on the final DEF by
  ``checks/scan_check.py``. It first sees the check fail on a DEF with a
  fill pin on the west edge, bank (0, 0) flipped and one scan flop made
  plain.
- ``eqcheck`` proves the netlist after global placement equal to the RTL,
  with ``scan_en`` at 0 and ``scan_out`` off both sides. Only exit 0 passes.

Not checked yet: scan chains (none are stitched), clock tree, hold, routing,
the fast corner.
