Layout flow
===========

Icefish-GCE is laid out flat from one netlist, synthesized at the slow corner
(1.08 V, 125 C). Each layout stage is a short Tcl script in ``flow/`` that
reads the database of the stage before, does one job and saves an ``.odb`` for
the next stage and a DEF for pictures and for the early sign-off run. The
floorplan's numbers are computed in Python (``flow/floorplan.py``) and handed
to the stages as a Tcl file, because the layout tool runs no Python. The tool
notes in ``tools/`` (Steps) name the tool behind each step.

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
       data ties, spare cells
   * - 3_2 detailed
     - ``detailed_place.tcl``
     - legal placement
   * - report
     - ``report_placed.tcl``
     - placed timing in functional mode, cell count, global routing overflow
   * - 3_3 stitch
     - ``stitch.tcl``
     - scan chains, lockup latches, scan port cells, ``scan_en`` tree
   * - 4_1 cts
     - ``cts.tcl``
     - clock trunk and taps, clock trees, tap and ``tck`` balance, setup and
       hold repair
   * - 5_1 grt
     - ``global_route.tcl``
     - global routes, setup and hold repair, antenna diodes
   * - 5_2 drt
     - ``detailed_route.tcl``
     - decap cells, detailed routes, antenna check
   * - extraction
     - ``extract.tcl``
     - parasitics of 5_2 and 6_final by the open extractor, nominal, slow
       and fast
   * - 5_3 eco
     - ``eco.tcl``
     - routed timing, setup and hold repair, incremental routes
   * - 6_1 fill
     - ``fill.tcl``
     - filler cells in the sites left free
   * - 6_final
     - ``final.tcl``
     - netlists
   * - final timing
     - ``report_final.tcl``
     - every mode at the slow and fast corners
   * - GDS
     - ``gds_merge.py``
     - GDS from the final DEF and the kit's layouts

``make`` rebuilds every stage from the committed files. A stage is redone
only when the content of one of its inputs changes: each input has a
SHA-256 stamp under ``build/flow/hash``, and the stamp is rewritten only when
the sum changes. The file lists and kit views that synthesis and layout read
are stamped the same way.

The stages from 3_3 on are the rules of ``flow/backend.mk``, and ``make
final`` builds them through the GDS. From the clock tree on, every stage
reads the slow and the fast libraries of the cells and the bank into one
session (``corners.tcl``), so that setup is repaired at the slow corner and
hold at the fast one in the same run. ``timing.tcl`` reads the constraints
and writes the slack report of each stage, and ``backend_settings.tcl``
holds the settings of these stages. The extraction and the final timing run
apart from the stages, in sessions of their own.

The figures below name the build or run that gave them. "The build of
release 1.3" is the build of ``a90b73a`` (runs/closure_1_3.rst), whose
final DEF the release builds of 1.3, 1.3.1 and 1.3.2 reproduced byte for
byte (runs/release_1_3.rst, runs/release_1_3_1.rst, runs/release_1_3_2.rst). Its figures are therefore
those of the layout that the flow builds now. Figures of earlier layouts
stay where they explain a setting.

Synthesis
---------

Synthesis reads ``constraints/flow.sdc``, the slow Liberty of the cells and
of the bank, and the technology LEF for its wire estimate. Registers keep
their RTL names, so that the equivalence proof and the sign-off checks can
pair them. The kit's clock gates, probe cells, delay cells and scan flops are
kept out (``DONT_USE_CELLS`` in the Makefile), so that the RTL alone places
clock gates, the scan swap meets only flops that it knows, and the delay
cells are left to hold repair.

The resampler's coefficient width ``COEF_W`` moves the cell count most.
``make coef-trials`` synthesizes the RTL at every allowed width (8 to 12)
into ``build/trials`` and prints the cell count and area of each, without
touching the flow's own netlist. A width for the flow is set on the top
module, or for one run with ``SYNTH_PARAMETERS=COEF_W=N`` on make's command
line. The flow keeps 10 (runs/coef_trials.rst).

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

At ``COEF_W`` = 10 the first synthesis of the full RTL gave the figures
below. Its cell area and flip-flop count are those of runs/coef_trials.rst.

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

Releases 1.0 to 1.2 were sized by this rule and came out at a core of
2,466.24 x 1,644.30 um (die 2,496.96 x 1,674.54 um). ``core_size`` in
``settings.tcl`` now fixes that core, so that a later layout of the same
logic keeps the outline and pins that the chip has placed. Sized from its
own netlist, release 1.3, whose ``IDCODE`` constant synthesizes into
276 um2 less, would have lost a row and eleven sites
(runs/hold_recovery_1_3.rst). The script refuses a fixed size off the site
and row grid or one that holds the starting area above 53% (``make
floorplan-size-bad``). At 2,144,469 um2 release 1.3 starts at 52.9%, and
its plan (die, core, bank slots, pin stretches and supply taps) equals that
of release 1.1 line for line.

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
- the two channels, which split the remaining height equally;
- the west strip (node buffer, interpolator, tracker, tile fill, APB,
  MBIST) and the east strip (vertical filter, output), which split the
  remaining width by the flip-flop count of their units, within 30% to 80%
  for the west.

In the plan of the first synthesis (see Outline) each channel was 327.8 um
high. The node buffer alone held 3,027 flip-flops, so the west share was at
its bound and the strips were 584.6 um and 145.9 um wide.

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

A port that falls in no group stops the stage. The stage then places every
port where release 1.1's final DEF has it (``flow/pins_1_1.csv``, written by
``flow/pin_list.py`` through ``make pin-list`` from that DEF, rebuilt at
``98545b6``), so the chip's routes to the block stay as they are. Left to the
pin placer, as up to release 1.2, 164 of the 269 ports of release 1.3's
logic had moved within their stretches in the layout of ``4a91242``,
``tck`` from x = 599.04 to 639.36 um among them (runs/closure_1_3.rst). The
stage stops on a port that the list lacks or on a listed name that is no
port, and the floorplan check compares every pin's layer and centre with
the list. With ``pin_list`` empty in ``settings.tcl`` the placer places the
ports within their stretches again.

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
row 3, no via fits and the grid generator warns (128 times on the first
placements, runs/first_placement.rst). Those pins are joined by the next
strap.

The block's supply pins are TopMetal1 shapes, 10 um long, on the nearest
strap of the net at five tap sites per rail, where the chip's TopMetal2
lands: the core centre and (W/4, H/4), (3W/4, H/4), (W/4, 3H/4) and
(3W/4, 3H/4) from the core's lower left corner. The stage fails unless both
nets are one connected piece. Sign-off's IR drop analysis feeds the grid at
the centres of these ten pins (``signoff/icefish_gce.toml``), and the
abstract check holds the sources to the pins (see Hand-off views).

Scan
----

Every ``sg13g2_dfrbp_*`` becomes an ``sg13g2_sdfrbp_1`` of the same name
after the floorplan, before the grid is built. ``SCE`` joins ``scan_en`` and
``SCD`` a tie-low net until the chains are stitched in placement order after
a first global placement. After global placement each scan data pin gets a
tie cell of its own next to it, which the stitching removes. The clock gates
keep the test enable that the RTL gives them (``scan_en``). A gate without
one stops the stage.

The scan data pin of ``sg13g2_sdfrbp_1`` has setup and hold checks that do
not depend on ``SCE``. In functional mode a path from ``scan_in`` to a core
flip-flop would therefore be timed as a crossing from ``tck`` to
``clk_core``, which its 20 ns input delay cannot meet. Each chain must
therefore begin at a rising-edge ``tck`` register of the TAP, so that
``scan_in`` is timed within ``tck`` and needs no exception
(runs/scan_chain_heads.rst). Until the chains are stitched, ``scan_in``
drives nothing.

Placement
---------

Global placement is timing-driven and routability-driven at a target density
of 0.62, with signals on Metal1 to Metal5. The scan data tie net is kept out
of the placer's buffering. After global placement every port that switches
gets a buffer, and the design is repaired for slew, capacitance and fanout,
and then for setup with 0.1 ns kept in hand for the clock tree and the
routes. Hold is left to the stages after the clock tree. Detailed placement
then legalizes, and the stage fails on any fault of ``check_placement``.

The report stage times the placed design in functional mode at the slow
corner with ideal clocks (``constraints/func.sdc``: 5% derates on cells and
nets, 0.25 ns setup uncertainty) and routes it globally for its overflow.
Global routing of the placed design takes a few seconds.

Spare cells
-----------

Twenty clusters of spare cells are placed at the end of the global placement
stage (``flow/spares.tcl``), so that a logic fix after tapeout can be made in
metal alone. Each cluster holds the same 26 cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4 each
     - two-input gates
   * - ``sg13g2_inv_2``
     - 4
     - inversion, and a second stage for any gate
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - AND-OR and OR-AND functions
   * - ``sg13g2_mux2_1``
     - 2
     - selects, and any two-input function with an inverter
   * - ``sg13g2_buf_4``
     - 2
     - long wires and added loads
   * - ``sg13g2_dfrbp_1``
     - 4
     - registers with asynchronous reset

A cluster covers 421 um2, and 20 clusters give 8,420 um2. That is 1.0% of
the 839,795 um2 of logic in the layout of release 1.0, the usual share for a
block with metal-only fixes in view. Every input, clock and reset pins
included, is tied low through ``sg13g2_tielo`` cells of the cluster, eight
pins to a tie (the library's fanout limit), and every output is left open.
The ties add 160 cells and 1,161 um2. The flip-flops are held in reset.

The clusters sit where the registers are. The west strip is cut into two
columns of four tiles and each channel into six tiles along its length,
each over the extent of the registers of its region, and a cluster is placed
at the centre of the registers of its tile. The stage reports the farthest
register from a cluster, and ``make spare-check`` measures it again on the
final DEF against its limit of 300 um. In the build of release 1.3 it was
226 um.

Every spare is named ``spare_CLUSTER_CELL_INDEX`` (``spare_w01_nand2_1_3``
for the fourth NAND of the cluster in column 0, row 1 of the west strip), so
that an ECO script finds them with ``get_cells spare_*``. The gates and ties
are ``dont_touch``. The flip-flops are left free, because a ``dont_touch``
flop stops the tree builder, and their tied clock pins keep them off every
tree and every chain. Detailed placement legalizes the clusters with the
rest of the design. The project's checks count the spares apart from the
logic: they are no scan flops in the floorplan check, and the hold-buffer
check leaves them out of the logic area.

Scan stitching
--------------

The stitch stage joins the 7,307 scan flops into eight chains. Each flop is
first traced from its clock pin back through buffers, inverters and clock
gates to the root of its tree, which is the core or the APB test clock mux,
or the ``tck`` port for the TAP. An odd number of inverters on the way makes
it a falling-edge flop. The chains are then built as follows:

- The heads are the eight westmost rising-edge TAP registers that are not
  synchronizer stages. ``scan_in`` then reaches a register of its own clock
  in every mode (see Scan).
- The other 7,299 flops are sorted by x and cut into eight vertical stripes
  of equal count, one for each chain. The heads are set aside before the cut,
  so the chains hold 7,307 = 3 x 914 + 5 x 913 flops and differ by one flop
  (0.11% against the 1% target).
- After its head a chain runs through the TAP tree, falling-edge register
  first, then the core tree and last the APB tree. Each tree's flops run up
  the west half of the stripe and back down the east half, in bands of two
  rows that alternate in direction. A chain therefore changes tree only from
  TAP to core and from core to APB, the two crossings that the functional
  constraints already bound.
- A synchronizer's first stage must feed its second stage and nothing else.
  It is moved to the place right before its second stage, in whatever chain
  that lies.
- An ``sg13g2_dllrq_1`` lockup latch goes between two flops on different
  trees, and between a falling-edge flop and the rising-edge flop after it.
  Its ``GATE_N`` takes the sending flop's clock net and its ``RESET_B`` a
  tie-high cell of its own, and it is placed at the sender. The build of
  release 1.3 has 11.
- Each ``scan_in[k]`` drives an ``sg13g2_buf_2`` placed beside the head.
  Placement buffered every other input port, but ``scan_in`` drove nothing
  at that time.
- Each ``scan_out[k]`` is the chain's last bit gated with ``scan_en`` in an
  ``sg13g2_and2_1`` placed at the last flop, so the port stays at 0 outside
  shift. The output buffer that placement gave the port is kept behind the
  gate.
- Ties whose loads are all stitched are removed with their nets.

The eight gates add loads to ``scan_en`` at its port, so the design is
repaired again for slew, capacitance and fanout. The stage ends with legal
placement, mirroring to shorten wires, and ``check_placement``.

Clock tree
----------

``clk_core`` enters at the southwest corner and must reach 7,011 flops and
the 64 clock pins of the banks within 3.0 ns of insertion delay and 0.6 ns of
skew, with the banks balanced with the flops (plan review, item R8). The
clock tree stage builds a trunk and taps of its own, holds them, and leaves
the tree below them to the tree builder. The trials behind this structure are
in runs/clock_tree_structure.rst.

The trunk starts at the core test clock mux (``u_clk_mux_core``), runs up the
west edge to the middle of the gap between bank rows 1 and 2, and then east
to a hub 20 um west of the array. In the build of ``89f89c7`` the mux stood
at x = 29.28 um, y = 15.12 um, the gap's middle at y = 856.4 um and the hub
at x = 583.8 um:

- rise = 856.4 - 15.1 = 841.3 um
- run = 583.8 - 29.3 = 554.6 um
- length = 841.3 + 554.6 = 1,395.9 um, which a span of at most 400 um
  between two buffers cuts into four segments of 349 um

The trunk therefore holds four ``sg13g2_buf_16`` and the hub, another
``sg13g2_buf_16``. The hub stands at the array's west edge rather than in its
middle, because the banks and their halos leave no row inside the array.

Every load of the hub's net goes to the tap of its region (west strip,
channel N, channel S or east strip). A tap is an ``sg13g2_buf_16`` at the
mean position of its loads, and a region without clock loads gets none.

The trunk, the hub's net and the branches to the taps have a rule of double
width and double spacing. Inserting a buffer after a driver leaves the sinks
on the original net, so the rule is set on each buffer's input net
(runs/first_routed_design.rst, Trunk rule).

The tree builder then works from the clock source with the trunk and taps
held, at most eight sinks on a buffer (the library's fanout limit). It
balances the gated branches and the banks' clock pins with the flops under
every tap, without a skew bound, since that option exists in one layout tool
only. The leaves aim at 0.15 ns of slew at the register clock pins at the
slow corner (``clock_leaf_slew``), about 0.10 ns at the typical corner,
where sign-off allows 0.15 ns. The builder's own aim of 84 ps took 27,094
um2 of buffers and about 1.5 mW more clock power than this aim's 16,968
um2 at the tree stage, and its tree grew from 10.1 mW in release 1.1 to
11.5 mW on a placement of release 1.3's logic (runs/hold_recovery_1_3.rst).
In the build of release 1.3 it put 1,343 buffers on ``clk_core`` (7,077
sinks, up to 12 levels), 39 on ``apb_clk`` (244 sinks) and 34 on ``tck``
(63 sinks).

Two balancing steps follow. Both measure the mean latency at the slow corner
on placement estimates, with the 5% derates:

- The taps differ in wire and in the depth of their trees, so each earlier
  tap is padded at its input up to the latest tap.
- In the test modes ``tck`` reaches every register, the core and APB trees
  through the ``A1`` inputs of their muxes (plan review, item R6). Each of
  the three trees (core, APB and TAP) is padded at its own input up to the
  latest of the three.

The tree builder takes both mux inputs for sinks of ``tck`` and hangs them
in the TAP's tree, where a pad for the TAP would delay the core and APB trees
as well. Before it measures, the stage therefore puts the mux inputs back on
the ``tck`` port's net and removes the buffers that fed them alone. Every pad
is placed at the centre of its loads, because one that the tool placed by
itself stood 0.25 ns of wire away. A pad that overshoots by more than it gains
is taken out by hand, with its loads joined to its input net, and the stage
stops unless the latency returns to its value before the pad.
``remove_buffers`` had left such a pad in place without a message
(runs/test_clock_balance.rst).

In the build of release 1.3 the west tap was latest at 2.290 ns, and one cell
each brought the north tap from 2.178 to 2.325 ns and the south tap from
2.210 to 2.348 ns. For ``tck`` the core tree was latest at 2.401 ns. The TAP
went from 2.270 to 2.368 ns and the APB tree from 1.028 to 2.353 ns, each with
its last ``sg13g2_buf_2`` taken out again (it would have left -0.065 and
-0.050 ns against 0.033 and 0.048 ns), so the three lie within 48 ps.

``make test-clocks`` (``flow/test_clocks.tcl``) times the routed layout in
shift and capture at each corner with that corner's SPEF. It reports the
mean ``tck`` arrival at the rising-edge scan flops of each tree, the slack of
every chain link between trees and the worst paths between trees
(``reports/test_clocks_MODE_CORNER.rpt``). Shift and capture read the same
arrivals. The build of release 1.3 read:

.. list-table::
   :header-rows: 1

   * - Corner
     - TAP (ns)
     - Core (ns)
     - APB (ns)
   * - slow
     - 2.308
     - 2.472
     - 2.322
   * - fast
     - 0.988
     - 1.061
     - 1.003

After routing the core tree arrives last, because its trunk and branches
grow more than the short trees of the TAP and the APB, which the balance on
placement estimates does not see (runs/test_clock_balance.rst). In the
build of release 1.3 the three trees lie within 0.164 ns at the slow corner, well inside the
1.0 ns window that sign-off's shift mode allows, and the worst hold between
trees is 0.110 ns, from the APB into the core tree at the fast corner.

``make clock-check`` times ``clk_core`` on the routed design with each
corner's own SPEF (see Checks). The build of release 1.3 read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - Bank clock pins (ns)
     - Margin to 3.0 / 0.6 ns
   * - slow
     - 2.387
     - 0.278
     - 2.141 to 2.289
     - 0.61 / 0.32
   * - fast
     - 1.052
     - 0.181
     - 0.947 to 0.983
     - 1.95 / 0.42

The looser slew aim spreads the arrivals more. The skew at the slow corner
is 0.278 ns, with the bank clock pins counted, against 0.216 ns in the
build of ``9617cfc``, whose tree had the builder's own aim.

Timing repair
-------------

After the tree is built, the constraints are read again, because the port
budgets count from the mean clock arrival at the registers. Setup is then
repaired without a margin and hold with 0.1 ns in hand. Global route repairs
slew, load, fanout, setup and hold again on the global routes, with the same
margins. After detailed routing the 5_3 eco stage repairs setup to 0.6 ns
and hold to 0.13 ns on the routed parasitics (see Routed repair). The
margins are ``hold_margin``, ``eco_setup_margin`` and ``eco_hold_margin`` in
``backend_settings.tcl``. The constraints carry 0.25 ns of setup and
0.05 ns of hold uncertainty and the 5% derates, so every slack below is
beyond them.

The hold margin of 0.1 ns covers what routing takes from the estimates. On
the layout of ``50fd252`` the endpoints that global route estimated below
0.12 ns of hold lost at most 87 ps by the end, so the margin keeps them above
zero (runs/flow_signoff_correlation.rst, Repair margins). In the build of
release 1.3 the worst fast hold fell from 0.091 ns on the global routes to
0.043 ns routed, and from 0.100 to 0.056 ns in the test modes, which the
margin still covers.

Hold is repaired in the test modes too. Behind the tree each stage times two
more scenes, the fast corner under ``shift.sdc`` and under ``capture.sdc``,
beside the slow and fast scenes of ``flow.sdc``. Every hold repair works on
all four scenes at once with the same margin, and keeps the functional setup
checks in view while it pads a test-mode path. These scenes cover the
paths that functional operation does not time for hold, mainly the crossings
between ``tck`` and ``clk_core``, which are synchronous on ``tck`` in the
test modes, and the port budgets taken against the mean ``tck`` arrival. The
scenes are defined only after the tree and its balance steps. Defined before,
they changed the tree, and the routed skew at the slow corner rose from 0.17
to 0.27 ns (runs/test_mode_hold.rst).

The stages of the build of release 1.3 ended as follows:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
     - Hold WNS fast, shift and capture (ns)
     - Hold cells added
   * - 4_1 cts, tree only
     - -0.479
     - -0.484
     - -0.250
     - -0.037
     -
   * - 4_1 cts
     - 0.269
     - 0.216
     - 0.100
     - 0.100
     - 1,290
   * - 5_1 grt, before repair
     - 0.519
     - 0.078
     - 0.010
     - 0.039
     -
   * - 5_1 grt
     - 0.681
     - 0.224
     - 0.091
     - 0.100
     - 111
   * - 5_3 eco, routed, before repair
     - 0.083
     - 0.180
     - 0.043
     - 0.056
     -
   * - 6_final, after 5_3 eco
     - 0.689
     - 0.248
     - 0.108
     - 0.108
     - 407

The last row is the final timing by mode (see Fill and final views), which
reads sign-off's mode constraints. These hold ``scan_en`` by case analysis
and so leave out the ``scan_en`` paths that the flow's constraints time
against ``clk_core``. Setup at the fast corner never fell below 2.101 ns,
and TNS was 0 in every repaired stage.

- The worst setup misses of the bare tree start at ``scan_en``, which the
  flow times against ``clk_core``, and end at synchronizers and control
  registers of ``u_apb_regs``. Sign-off's modes hold ``scan_en`` constant,
  so these paths do not reach sign-off.
- The worst hold misses of the bare tree end at the banks' inputs (see
  Hold cells).
- The final setup slack of 0.689 ns is 8.1% of the 8.5 ns period.

The three hold repairs added 1,808 cells, 19,848 um2 or 2.4% of the
819,066 um2 of logic cell area, against the limit of 3.5%.

Hold cells
~~~~~~~~~~

The banks' inputs set the number of hold cells. Their address hold is 0.9 to
1.0 ns at the slow corner and 0.33 to 0.40 ns at the fast one (rise tables
at clock slews of 0.05 to 0.11 ns), against 0.35 and 0.18 ns from a flop's
clock to its output, and the fast corner needs the most cells. A chain of ``sg13g2_buf_1``, as release 1.1 used, gives 0.04
to 0.08 ns a cell at the fast corner for 7.3 um2. One
``sg13g2_dlygate4sd3_1`` gives 0.24 to 0.29 ns for 16.3 um2. The delay
cells have the same output load limit (0.3 pF) and slew limit (2.5 ns) as
``sg13g2_buf_1`` and a smaller input (1.4 to 1.6 fF against 2.1 to 2.4 fF)
at all three corners.

- Hold repair may use the three delay cells (``hold_delay_cells`` in
  ``backend_settings.tcl``). ``repair_hold`` in ``timing.tcl`` lifts their
  ban for the call and sets it again behind it, so synthesis and setup
  repair still keep them out. The repair chooses among the buffers and the
  delay cells endpoint by endpoint, with the fast scenes in view.
- The repair pads only the endpoints below its margin. By default it also
  keeps slack in hand at endpoints that already meet the margin, which put
  in 2,035 routed hold cells where 237 left the same 0.110 ns in every fast
  scene (runs/hold_recovery_1_3.rst). The option stands in the tool
  settings.
- Setup repair pads hold where its own changes took hold slack. Each stage
  lists those cells with the hold repair's own, so the hold-buffer check
  counts every hold cell by the stage that put it in.

In the build of release 1.3 the tree stage put in 1,290 hold cells (549
``sd3_1``, 110 ``sd2_1``, 90 ``sd1_1``, 522 ``buf_1`` and 19 larger
buffers), global route 111 and the routed repair 407. Of the 1,808, 770 are
delay cells. Release 1.1's counts by stage are in Power.

Routing
-------

Signals are routed on Metal1 to Metal5 and clock nets on Metal3 to Metal5.
TopMetal1 and TopMetal2 carry the power grid alone. Global routing leaves a
share of each layer's tracks to the detailed router: 65% on Metal1 and
Metal2, which carry the cells' pins and rails, 50% on Metal3 and 15% on
Metal4 and Metal5.

Antennas are repaired on the global routes, where diodes
(``sg13g2_antennanp``) are put beside the gates whose wires come within 10%
of the ratios. The displaced cells are legalized and routed again. The
detailed router checks its own wires and mends the nets that still break a
ratio, with jumpers through a higher layer or more diodes. The antenna check
runs after detailed routing and after the routed repair's routes.

Decap
-----

Decap cells are placed at the start of the detailed routing stage, after
global routing and its repairs, so that the detailed router sees them. Put
in after routing, the kit's decap cells break the Metal1 spacing rule M1.b
beside routed wires.

The amount follows from the charge that the block draws in one ``clk_core``
cycle. At the workload's 86.1 mW (sign-off power of release 1.0) and 8.5 ns
at 1.2 V, that is 86.1 mW x 8.5 ns / 1.2 V = 610 pC a cycle. The grid, the
package and the capacitance of the cells that do not switch supply most of
it. We size the decap to supply a tenth of it, 61 pC, with no more than 5%
of the supply (60 mV) of local droop, which takes 61 pC / 60 mV = 1.02 nF.
The target is 1.0 nF, so the decap alone holds the droop of that tenth to
61 mV (5.1%).

The capacitance of each cell is an estimate from the kit's device data:
``make decap-capacitance`` (``scripts/decap_capacitance.py``) simulates the
kit's transistor netlist of each cell with its models in ngspice and reads
the supply capacitance at 1.2 V.

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Typical (fF)
     - Slow (fF)
     - Fast (fF)
     - Leakage typical (nW)
   * - ``sg13g2_decap_8``
     - 12.70
     - 35.5
     - 33.8
     - 36.9
     - 0.79
   * - ``sg13g2_decap_4``
     - 7.26
     - 17.9
     - 17.1
     - 18.6
     - 0.40

The simulated figures are 0.74 times the gate area times the oxide
capacitance of the model card, as expected for a gate in inversion.

``insert_decap`` places the cells where the static drop of VDD is highest,
after ``analyze_power_grid``, until the typical capacitance reaches the
target. In the build of release 1.3 that took 29,648 cells and 360,539 um2,
a fifth of the free sites, so the routed repair finds free sites beside the
cells it puts in or resizes. The repair locks every cell it does not change,
decap included, and the fill stage fills the sites that are still free
behind it.

Extraction
----------

The routed stages take their parasitics from the open extractor that
sign-off runs, not from the router's own extractor. With the same rules the
router's extractor read 6% more capacitance on signal nets and 9% more on
clock nets, and the flow read its nominal file at every corner. Together
these left the flow's hold slack about 19 ps and its slow setup slack about
74 ps better than sign-off's (runs/flow_signoff_correlation.rst).
``flow/extract.tcl`` (the make function ``extract`` in
``flow/backend.mk``) extracts a stage from its DEF, as sign-off does:

- The technology LEF gives Via3 no resistance, which would extract every
  Via3 as a short. The script sets it to 20 ohms, the value of Via2 and
  Via4.
- The nominal SPEF is written with the kit's rules and coupling
  capacitances.
- The slow and fast files are the nominal one with its capacitance unit
  scaled by 1.12 and 0.88.

Stage 5_2 drt is extracted into ``5_2_drt.spef``, ``5_2_drt_slow.spef`` and
``5_2_drt_fast.spef`` for the routed repair, and 6_final into
``6_final.spef`` (typical), ``6_final_slow.spef`` and ``6_final_fast.spef``.
On the layout of ``50fd252`` the extraction is byte for byte sign-off's after
the header.

Routed repair
-------------

Some routed misses lie where no estimate margin reaches them at a fair cost.
The fill port inputs (``fill_tdata[40]``, ``fill_tid[2]`` and others) lost up
to 0.16 ns of hold between the global route estimate and the routed layout
of ``50fd252``. Their budgets count from a reference register's clock, so
their hold rests on the skew between that register and the capturing one,
which the estimates place differently. An estimate margin of about 0.2 ns
would reach them, but it would pad thousands of endpoints
(runs/flow_signoff_correlation.rst). Setup moves as well, as the table in
Timing repair shows between global route and the routed layout.

The 5_3 eco stage (``flow/eco.tcl``) therefore repairs the routed layout
where its slack is known. It times the four scenes with the open extractor's
parasitics of 5_2 drt, the slow file at the slow scene and the fast file at
the three fast scenes, and repairs setup and then hold:

- The setup margin of 0.6 ns keeps the 0.543 ns that release 1.0 had at
  sign-off, with about 50 ps for the nets that are routed again. It was
  0.37 ns until the spare cells came in. Their legalization moved 13,024
  cells, 1,378 of them by more than 5 um, the tree and the repairs then
  took other choices, and at 0.37 ns a logic path of ``u_grid_in`` ended at
  0.493 ns (0.909 ns in release 1.0, runs/closure_1_1.rst).
- The hold margin of 0.13 ns keeps the 0.10 ns target once the nets that
  the stage routes again have lost what its estimate missed. On the first
  layout of release 1.4 a margin of 0.11 ns ended at 0.0925 ns at the fast
  corner (``u_row3.collar_ren_b_q`` to ``B_BIST_REN``, 17.5 ps below the
  repair's own figure), and 0.13 ns ended at 0.116 ns in ``func`` and
  0.104 ns in the test modes, where an input port's net lost 26 ps
  (runs/closure_1_4.rst). The margin was 0.06 ns before release 1.1 and
  0.11 ns until release 1.3.2.
- Cells that the repair left as they were are locked during detailed
  placement, so that only new, resized and moved cells are legalized.
- Every net whose pins changed, or whose cells changed or moved, loses its
  wires. The stage routes these nets again, globally and then in detail.
- The hold cells are listed in ``5_3_eco.hold_cells`` for the hold check.

In the build of release 1.4 the stage found 18 setup endpoints below its
margin and 1,431 hold endpoints. Setup repair put in 70 buffers and resized
124 cells, and stopped at 0.607 ns on the scan enable of a register of
``u_apb_regs``, a path that the flow's constraints time and sign-off's
modes hold constant. Hold repair put in 1,198 cells and resized 221. In all
3,556 cells were new, resized or moved, and 4,379 nets were routed again.
The first pass of the detailed router left 925 violations, which the next
pass cleared.

Fill and final views
--------------------

The fill stage reads the routed repair's database and places plain filler
cells (``sg13g2_fill_8`` to ``sg13g2_fill_1``) in every site left free.

The final stage saves the filled design and writes ``6_final.v`` without
fillers and ``6_final.powered.v`` with supply pins. Its parasitics come from
the extraction of the final DEF (see Extraction).

The final timing (``flow/report_final.tcl``) times every mode (func, shift,
capture and mbist) at the slow and the fast corner, one session each, with
the mode's sign-off constraints (``constraints/MODE.sdc``) and the corner's
SPEF. It runs in OpenROAD on the final DEF, as sign-off does. The layout
tool's timer counted the ``tdo`` budget from the early clock arrival at its
reference register and read test-mode setup 65 ps short
(runs/tdo_budget_correlation.rst). Each session writes
``reports/6_final_MODE_CORNER.rpt``, and ``reports/6_final.rpt`` gathers the
worst slack and the count of failing endpoints of all sixteen checks.
``make final`` builds it. ``flow/correlation.py`` sets this table against
the ``report.json`` of a sign-off run and prints the difference of every
figure in picoseconds.

The GDS is streamed by KLayout from the final DEF, the technology and cell
LEF files and the kit's GDS of the cells and the bank
(``flow/gds_merge.py``). Every path is made absolute, because KLayout would
otherwise look for the LEF files beside the DEF and drop the vias. The merge
fails on a cell that finds no layout, unless the kit's own file leaves it
empty, as it does some of the bank's bit-cell frames. KLayout warns that it
has no layer for the DEF's blockages and leaves them out.

Power
-----

Sign-off computes ``power_mw`` from the workload run's activity on the final
netlist at the typical corner. Release 1.1 drew 86.16 mW, and its breakdown
(runs/hold_power_breakdown_1_1.rst) put 0.796 mW in its 6,912 hold cells and
the nets they drive: 0.607 mW in the tree stage's 4,269 cells, 0.017 mW in
global route's 330 and 0.173 mW in the routed repair's 2,313. Release 1.3
aims at the two causes of those cells, and its power goal follows from them:

- A bank pin's chain of ``sg13g2_buf_1`` replaced by delay cells keeps about
  60% of the chain's energy per transition, since the last cell still drives
  the pin net (plan review, item H1). On the tree stage's 0.607 mW that
  saves about 0.24 mW.
- The routed repair padded endpoints that already met its margin. Padding
  only those below it put in 237 cells where 2,035 had gone in, on the same
  routed database, which takes most of that stage's 0.173 mW, about
  0.16 mW.

Together that is 0.40 mW, so ``power_mw`` has a goal of at most 85.76 mW in
sign-off's configuration. It is the one power figure with a bar: the hold
cells' power with their nets is reported for both releases and has none
(H1), since a shared delay can move energy from the hold cells into other
cells.

The recorded run of release 1.3 at ``a90b73a`` read 83.74 mW (``make
breakdown`` on its build, parts in mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1
     - Release 1.3
   * - ``power_mw``
     - 86.162
     - 83.740
   * - clock tree (buffers, taps, pads)
     - 10.138
     - 8.476
   * - hold cells with their nets
     - 0.796
     - 0.337
   * - other repair cells
     - 1.255
     - 1.271
   * - banks
     - 41.907
     - 41.909
   * - clock gates
     - 0.205
     - 0.189
   * - decap and spares
     - 0.022
     - 0.022

The hold cells gave 0.46 mW, a little above the goal's 0.40 mW. The clock
tree gave 1.66 mW more, from its slew aim of 0.15 ns at the register clock
pins (see Clock tree), which was not counted in the goal. The other parts
differ by the placement and repair of a new layout.

Metal-only revision
-------------------

``make chip-code`` changes the ``IDCODE``'s version or manufacturer fields
of the head's layout in metal alone, as release 1.2 changed the version of
release 1.1 (its scripts are those of ``98545b6``). It starts from the final
DEF and GDS of the normal build folder and writes everything into
``build/eco-chip``.

- **Target.** ``eco/idcode_target.py`` builds the target from
  ``CHIP_VERSION`` (3 unless another is asked for), ``CHIP_MANUFACTURER``
  and the part number, and refuses, before any work, a code that release
  1.0, 1.1 or 1.2 reads or that the start already reads
  (``make chip-code-refuse-bad``).
- **Start.** ``eco/start_check.py`` compares the start DEF and GDS with the
  sums of the 1.3 release build in ``eco/start_1_3.sha256``, which ``make
  chip-code-sums`` writes. The GDS writer stamps the date into each library
  and cell header, so the GDS is compared with those dates zeroed. The patch
  does not run on a start that differs, and the check must first fail on a
  DEF with one Metal2 wire moved (``make chip-code-start-bad``).
- **Patch.** ``eco/idcode_patch.py`` reads the start netlist, the DEF and the
  cells' Liberty functions. It simulates the fan-in of the 32 ``dr_shift``
  flops with the TAP's state and instruction registers run through all their
  codes, reads the ``IDCODE`` that the netlist captures, and finds a net
  that carries the capture term (Capture-DR with ``IDCODE`` loaded). A bit
  whose captured value falls takes ``D & !capture`` and one that rises
  ``D | capture``, built from a mux2 or from a nor2 and an inverter of the
  nearest cluster whose cells are free and whose tie net has no wiring above
  Metal3. The script then simulates the patched cone again and stops unless
  it captures the target and follows the old D inputs in every other cycle,
  and ``make chip-code-patch-bad`` checks that this check fails on a patch
  whose first gate keeps its capture input on the tie.
- **Routing.** ``flow/eco_route.tcl`` reads the start DEF, makes the
  connections, and turns every other net into a special net whose wires are
  special wires, so that the router cannot move them. It routes the touched
  nets on Metal1 to Metal3 without timing. If a violation names a held net,
  it releases that net and routes once more. If touched nets are still named
  in a violation, it releases the held nets with a wire within a micron of
  it and routes the touched nets afresh. ``eco/splice_def.py`` puts the
  routed nets into the start DEF in place of their old entries and refuses
  any new wire above Metal3. A touched or released net that had wiring on
  Via3 and above loses it, and the patch log and the route table name each
  such net (``CHIP_HOLD=--hold-upper-layers`` refuses them instead).
- **Final stages.** The spliced DEF is read into
  ``build/eco-chip/flow/6_1_fill.odb`` and a second make runs the flow's
  final stage, extraction, final timing and GDS there, proves the final
  netlist against a copy of the RTL that carries the new value, and draws a
  close-up of the changed flops, the used spares and the new wires.

On release 1.3, the fifteen-bit case (version 0xC, manufacturer 0x70E, from
0x31CEF1E3 to 0xC1CEFE1D) took 23 spares in four clusters and routed 49
nets, the 47 that the patch touched and two held nets released by the
router's violations. One D net lost its wiring on Via3 and Metal4, so a
chip that asks for such a code changes those two masks as well. Every slack
stayed within 1 ps of 1.3's, and the final netlist was proved against the
changed RTL (runs/eco_chip_code_1_3.rst). On an earlier
layout of the same logic one short stayed at a spare's pins until the held
nets beside it were released. The route signs off nothing itself: a chip's
own code needs a sign-off configuration and run of its own, as release 1.2
had.

Hand-off views
--------------

The chip takes the routed block as a hard macro. ``make views`` writes its
views into ``views/`` beside the final stage (``flow/views.mk``), with the
same content stamps as the stages, and reads ``6_final.odb`` and the three
SPEF files of the final extraction without rebuilding them. It first holds
the final DEF, GDS content and netlist to the release's sums
(``make start-check``, ``eco/start_1_4.sha256``), so that the views are
those of the released layout. The make file is included by the Makefile
with ``include flow/views.mk``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Size in the release 1.4 build
   * - layout
     - ``icefish_gce.gds``
     - copy of ``6_final.gds``
     - 61.7 MB
   * - abstract
     - ``icefish_gce.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, slow corner session
     - 132 kB
   * - timing models
     - ``icefish_gce_MODE_CORNER.lib`` for ``func``, ``shift`` and
       ``capture`` at ``slow``, ``typ`` and ``fast``
     - ``write_timing_model``, a session of its own for each mode and
       corner, then ``flow/model_slews.tcl`` and ``.py`` (input wires),
       then ``flow/retype_resets.py`` in the test modes
     - 836 to 891 kB
   * - constraints
     - ``icefish_gce_MODE.sdc`` for ``func``, ``shift``, ``capture`` and
       ``mbist``
     - ``write_sdc`` after ``constraints/MODE.sdc``, slow corner session
     - 122 to 124 kB
   * - netlist
     - ``icefish_gce.v``
     - copy of ``6_final.v`` (no fillers, no supply pins)
     - 6.7 MB
   * - parasitics
     - ``icefish_gce.spef``
     - copy of ``6_final.spef`` (typical)
     - 48.4 MB
   * - scan chains
     - ``icefish_gce_scan_chains.csv``
     - copy of ``scan_chains.csv`` (``make scan-map``)
     - 576 kB

Every session of ``flow/views.tcl`` reads the final database, the SPEF of
one corner and the Liberty of that corner alone, the cells' and the bank's.
The abstract and the SDC files are written at the slow corner. With several
corners loaded, a timing model takes the slow corner's clock-to-output at
every corner. The constraints are read with ``clock_tree_built`` set and
propagated clocks, as in the final stage, so the port budgets keep their
reference pins on the routed tree.

Each mode's first session reads its sign-off constraints and writes them
flat. Its models read that SDC again without its ``set_driving_cell`` lines
(``views/work/model_MODE.sdc``), since the model would otherwise count the
input driver's delay into every arc from a clock port. Note that the
handed-off SDC files still hold those lines, which name ``sg13g2_buf_4``
from whatever library is loaded. The model sessions then read the views'
own constraints in ``constraints/views/``:

- ``resets.sdc`` for ``func`` and ``mbist`` puts a false path on the three
  reset pins, so the models carry no arc on them. The model writer ignores
  ``set_disable_timing`` on a port and wrote the arcs all the same.
- ``scan_enable.sdc`` for ``shift`` removes the case setting of ``scan_en``,
  which then stands at the 20 ns budget against ``tck`` that ``test.sdc``
  gives every input.

These files lie outside ``constraints/*.sdc``, which synthesis and every
layout stage stamp, so they change nothing that the flow reads. Sign-off
never reads them.

In ``shift`` and ``capture`` the writer types the reset pins' checks as
setup and hold. ``flow/retype_resets.py`` retypes them as recovery and
removal. It stops if a reset pin has another kind of arc, or no setup or
no hold to retype. The ``mbist`` models are written into ``views/work``
and compared with ``func``'s table by table (``make model-same``). They were
equal, so the chip uses ``func``'s, and only their SDC is handed off.

The writer keeps each input port's own wire delay at its zero-slew value in
every table. The same session, timing the block flat, lets the late delay
of that wire grow with the port's slew, by up to 40.0 ps at the slow corner
(``scan_in[0]``), while the early delay stays. The written setup tables of
release 1.3.1 were therefore optimistic at every slew above zero, which the
model check at the table corners found (``runs/model_check_tables.rst``).
Since release 1.3.2 a second session for each model
(``flow/model_slews.tcl``) reads, for each input and each slew of its
tables, the change of the late and early arrival at the loads of the
input's wire against zero slew: the largest late change and the smallest
early one, by edge, with the derates for checks and without them for delay
arcs. ``flow/model_slews.py`` adds the late change to the setup, recovery
and late delay tables, and takes the early change from the hold and
removal tables, row by row or column by column of the input's slew. The
zero-slew entries stay the writer's, so the check at the constraints' point
still compares the writer's own figures. The step runs before the reset
arcs are retyped. It stops on a table whose slew has no measured change and
on a single delay table that serves early and late with different changes.

The abstract has one obstruction over the whole die on each of Metal1 to
TopMetal1. Its pins carry the antenna areas of the routed nets. The supply
pins are the TopMetal1 taps of the power grid.

``make model-check`` (``checks/model_check.tcl`` and ``.py``) compares every
arc of each mode's three models with the block's own timing at that corner,
from the same database, SPEF, model constraints and views' own constraints,
at the ports' slews and the model pin's load. The block is timed against
every clock, with each port delay set to 0, and each path end keeps its own
check type, so recovery and removal stay apart from setup and hold. Clock to
output is timed with the inputs left without a delay, since an input timed
against a clock would otherwise start a path from that clock. Input to
output is timed with every port at 0, and the arrival at the output is the
arc's delay. The check then keeps, for each port, only the clocks that the
mode's constraints give it. A difference over 10 ps fails unless a clock to
output or combinational arc meets the block without derates. An unreadable
file, a port missing from either side, a model arc without a path, a timed
port without an arc, any arc on a reset pin in ``func`` or ``mbist``, and a
reset check in ``shift`` or ``capture`` that is not recovery or removal
fail as well.

Each table is compared again at the ends of its own index, its smallest and
largest input slew by its smallest and largest load, or related-pin slew for
a check (``checks/model_points.py``, and ``checks/model_check.tcl`` with
``CORNER_POINTS``). The block is timed in a session of its own at four
points, in which the clock ports, the data inputs and the outputs take the
low or high end of their own tables' indexes, so that the four points hold
every pair of ends of clock slew, data slew and load:

.. list-table::
   :header-rows: 1

   * - Point
     - Clock slew
     - Data slew
     - Load
   * - ``p1``
     - low
     - low
     - low
   * - ``p2``
     - low
     - high
     - high
   * - ``p3``
     - high
     - low
     - high
   * - ``p4``
     - high
     - high
     - low

An output's load is the table's capacitance less the model pin's own, so
the low end is no load on the port. Each table corner is compared with each
point whose slews and load match it within 0.00001 ns or pF, by the same
10 ps rule and with the same derates. A table corner that no point matches
fails. The block gives each output one late and one early slew, the worst
of its paths, so at each point the largest late and smallest early output
transition over the port's arcs are compared with them. At the
constraints' point each pin's capacitance is compared with the block's net,
an input's whole net and an output's wire alone, within 1 fF. The figures of the release 1.3.2 build are in the integration notes
(Timing models) and in ``runs/model_check_tables.rst``.

The layout tool warns that the models leave out path exceptions with
``-through`` or ``-to``, which here are the bounds and hold exceptions
between the three clocks. No arc of the model check differed beyond 7.8 ps,
so these exceptions change no port's arc by more than that.

``make model-read`` reads each of the twelve models (the ``mbist`` ones
included) in the open timer and fails on any warning or error, or on a file
that does not give the one cell ``icefish_gce``.

``make abstract-check`` (``checks/abstract_check.py``) holds the LEF to the
final DEF. Every signal pin must have its port's layer and rectangle, and
every supply pin exactly the TopMetal1 taps of the grid, each on a strap of
its net and with a sign-off supply source on it, within one DEF unit.

``make views`` runs these checks, each after its bad-input case, and ends
with a check of the views. Every file must exist and hold data, the LEF's
``SIZE`` must equal the final DEF's die, and the LEF's pins must be exactly
the DEF's ports (271 in the run, ``VDD`` and ``VSS`` included). Each check
first runs on its bad input, and the target stops unless it fails there:

- the start check on a DEF with one Metal2 wire moved and on a netlist with
  one cell resized, each failing on its own sum alone.
- the view check on a copy of the LEF without ``out_tvalid`` and on an
  empty view. It was also seen to fail on a LEF whose height was changed.
- the abstract check on a LEF with ``tdo`` moved to Metal3 and on one
  without a ``VSS`` tap, naming only that pin.
- the model check on seven bad models, each failing on its own arc or pin
  alone: a
  slow ``func`` model with a setup arc on ``rst_core_n`` copied from
  ``fill_tvalid``, a slow ``shift`` model whose recovery arc of
  ``rst_core_n`` is typed setup, a slow ``shift`` model whose late rising
  arc from ``scan_en`` to ``scan_out[0]`` is 100 ps slow, a typical
  ``func`` model whose rising setup of ``apb_psel`` is 100 ps late, and a
  slow ``func`` model whose late rising clock to ``out_tvalid`` is 100 ps
  late in the last entry of its table alone, at the largest clock slew and
  load, which must pass the check at the constraints' point
  (``--present-only``), and a slow ``func`` model whose late rising
  transition at ``out_tvalid`` is 100 ps slow at the largest load alone,
  and a slow ``func`` model whose ``apb_psel`` pin is 10 fF heavier.
- the model comparison on a copy of the slow ``mbist`` model with one table
  raised by 1 ps.
- the read check on a slow ``shift`` model with one arc related to a pin
  that does not exist.

The GDS is not checked against the LEF.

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
   * - ``views/resets.sdc``, ``views/scan_enable.sdc``
     - read by the timing models and their check alone (see Hand-off views)

Crossings between the three asynchronous clocks are bounded to the period of
the faster clock with ``set_max_delay -ignore_clock_latency`` and have no
hold check. The resets are bounded the same way to their synchronizers. The
port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off command's SDC helpers).

In memory test mode the ``A_BIST_EN`` and ``B_BIST_EN`` pins of the sixteen
banks are held at 1, so that only the BIST arcs of the banks are timed.

The flow reads ``flow.sdc``: the functional constraints with ``test_mode``
at 0 and ``scan_en`` left free. ``scan_en`` then reaches the scan flops and
clock gates on the core clock, so its budget is taken against that clock
(4.25 ns of input delay, half the period), and the placer builds its tree
like any other net's. Sign-off's own modes hold ``scan_en`` and
``test_mode`` by case analysis. Behind the clock tree the layout stages read
``shift.sdc`` and ``capture.sdc`` as well, each into a mode of its own, for
hold repair (see Timing repair).

From the clock tree on, the stages also read ``flow/scan_paths.sdc``, which
false-paths the ``scan_out`` ports in the flow alone. The flow leaves
``scan_en`` free, so that the chains get hold repair on their own clocks, and
the chains' last bits then reach ``scan_out`` from the core and APB trees as
paths between clocks. Those paths exist only in shift, which sign-off's shift
mode times against ``tck`` alone.

Checks
------

CI runs ``make ci-flow``, ``make floorplan-check`` and ``make equivalence``.
A proof that stays open runs to its budget (``EQUIV_BUDGET_S``, 30 minutes)
or gives up earlier:

- ``ci-flow`` runs the flow through global placement and reads the flow's
  constraints and those of each sign-off mode on the result. It fails on a
  constraint that matches nothing, an input or output without a delay, an
  unconstrained endpoint or an unclocked register in any of them (the spare
  flops aside, whose clock pins are tied), and on a macro that is not
  fixed, off the manufacturing grid, outside the core or overlapping
  another, a cell supply pin on no net, and a supply net that is not one
  piece. Its spoiled inputs are in runs/ci_checks.rst.
- ``ci-flow`` then runs ``signoff run --early`` on the placed DEF
  (``make early``, into ``build/signoff-early``). ``checks/early_verdict.py``
  reads its ``report.json`` and passes only a PARTIAL verdict whose failed
  items are all listed in ``signoff/pending``.
- ``floorplan-check`` holds the placed DEF and the settings to the
  floorplan and scan targets: outline and starting utilization, bank halos
  and blockages, bank orientation, pin edges, layers and listed places,
  routing and supply layers, the supply tap sites, every flip-flop but the
  spares a scan flop and every test enable reached from ``scan_en``. The
  chains are judged on the final DEF by ``checks/scan_check.py``. It first
  sees the check fail on a DEF with a fill pin on the west edge and off its
  listed place, bank (0, 0) flipped and one scan flop made plain.
- ``equivalence`` proves the netlist after global placement equal to the RTL,
  with ``scan_en`` at 0 and ``scan_out`` off both sides. Only exit 0 passes.

The routed design has five checks of its own. ``make signoff`` runs them
after ``make final``, ahead of the netlist simulations and the sign-off
command. Each first runs on a spoiled input and stops unless the check fails
there:

- ``scan-check`` traces the chains from the final DEF with
  ``flow/scan_map.py``, which also writes the chain map ``scan_chains.csv``,
  so it follows any buffer that repair put on a scan path. It fails unless
  every scan flop lies on exactly one of eight chains within 1% in length,
  every chain begins at a rising-edge TAP register and does not end on a
  synchronizer's first stage, a lockup latch clocked by its sender stands at
  each change of tree or from a falling to a rising edge and nowhere else, no
  data is inverted, and each ``scan_out`` is the chain's last bit gated with
  ``scan_en``. The spoiled DEF has a lockup latch bypassed and chain 0 cut
  short.
- ``clock-check`` (``checks/clock_tree.tcl``) times ``clk_core`` on the final
  database at each corner alone, with that corner's SPEF, under the
  functional constraints and without derates. It takes every rising-edge
  register and the banks' clock pins, leaves the clock gates out, and fails
  on an insertion delay over 3.0 ns or a skew over 0.6 ns. The spoiled
  design clocks bank (0, 0) 2 ns late.
- ``hold-check`` (``checks/hold_area.py``) adds up the area of the cells that
  the three hold repairs list and holds it against 3.5% of the logic cell
  area of the final DEF, fillers, decaps, diodes and spares left out. The
  spoiled list names every cell of the design. It also counts the spare and
  decap cells and their area.
- ``spare-check`` (``checks/spare_check.py``) holds the final DEF to the
  twenty clusters of the settings' mix, every spare input on a spare tie and
  every spare output open, and fails if a register lies more than 300 um from
  the nearest cluster's centre. It writes the clusters' boxes to
  ``reports/spare_clusters.csv``. The spoiled DEF has one spare NAND made a
  NOR and a spare flop's clock pin on a real clock net.
- ``equivalence-final`` proves ``6_final.v`` equal to the RTL with
  ``scan_en`` and ``test_mode`` at 0, so the proof covers the netlist that
  is handed over. In the spoiled netlist the output buffer of
  ``apb_pready`` is an inverter, and the proof must end with a difference
  (exit 1). The checker's no-answer verdict on it fails the check as well.

The results of these checks in the release build of 1.3 are listed in
runs/release_1_3.rst (Project checks).

Sign-off run
------------

``make signoff`` builds the layout through ``make final``, runs the routed
checks above and the netlist simulations on the final netlist and its chain
map, and then the whole sign-off on the final DEF. The release records under
``runs/`` hold its figures.

The flow's final timing reads what sign-off reads, because both take the
open extractor's parasitics (see Extraction) and the open timer on the final
DEF. In the release build of 1.3 its sixteen figures agreed with sign-off's
within 0.05 ps (runs/release_1_3.rst). ``flow/correlation.py`` makes the
same comparison for any build and sign-off run.

The sign-off configuration leaves the kit's extra DRC rules out, as a
release does for a block of this size. ``make drc-extra`` runs the drc group
alone on a copy of the configuration with them on, into a folder of its own.
It takes over an hour.

Not checked
-----------

- Flow against sign-off at the typical corner, where no check binds.
- A ``tck`` balance on routed latencies. The balance is set on placement
  estimates, and the routed core tree arrives last (see Clock tree).
- Test-mode setup in the repairs. No stage times shift or capture at the slow
  corner, so the ``trst_n`` recovery check at ``u_tap.tdo`` took what the
  repairs left it (+2.655 ns in release 1.3, runs/release_1_3.rst).
- Test-mode hold at the slow corner in the repairs, which time the test
  modes at the fast corner alone.
- A metal-only patch of a function other than the ``IDCODE``. The patch
  script derives only capture terms of constant register loads.
- The decap's effect on dynamic droop, which is estimated (see Decap) and
  not simulated.

The whole sign-off with the netlist simulations ran on the layout of the
current scripts in the recorded and the release build of 1.4
(runs/closure_1_4.rst, runs/release_1_4.rst), and the kit's extra DRC rules
ran once on it (runs/drc_extra_rules_1_4.rst).
