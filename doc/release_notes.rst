Release notes
=============

Icefish-GCE has had seven releases of ``icefish_gce``. Release 1.0 was the
first released layout, 1.1 laid out the same RTL again with decap and
spare cells, 1.2 changed the ``IDCODE`` in metal alone, 1.3 laid out 1.1's
logic again with fewer hold cells and less power, 1.3.1 adds hand-off
views for every mode to 1.3's layout, 1.3.2 corrects those views' timing
models, and 1.4 lays out RTL with repairs around the reset of one domain.

The RTL was frozen at ``8910bac``. Its changes since are the ``IDCODE``
version of release 1.3 (``b884c55``) and the reset repairs and version 4 of
release 1.4, each from a failing test or the crossing structure. A later
RTL change needs a reason from a report, a review or a failing test.

Release 1.4
-----------

Release 1.4 is a new layout in release 1.1's outline and pins. Its RTL
mends four faults, each around the reset of one domain
(``runs/reset_repairs.rst``):

- An APB transfer whose setup phase was sampled at the edge that releases
  ``apb_rst_n`` completed at once with 0 and no error. It now gets one wait
  state and the right data and error.
- A core reset inside a March element changed ``BIST_EN`` of every bank
  with its BIST port enabled. ``BIST_EN`` now falls two edges after
  ``BIST_MEN``.
- The held configuration, W1C and snapshot words were cleared by the
  sending domain's reset while the other domain might be loading them. They
  now have no reset, and each toggle pair is reset by one domain on both
  sides. A TAP capture of ``MBIST_LOG`` that meets a core reset can mix the
  old log and 0, as the interface specification now states.
- ``latency_bound`` fired after a legal core reset in mid-tile. It now
  looks only at coordinates whose twelve edges passed out of reset.

The ``IDCODE`` reads 0x41CEF1E3 (version 4). The ``resets`` and
``mbist_pass`` runs gained the checks that failed before the repairs. The
routed repair now pads hold to 0.13 ns, since 0.11 ns ended 7.5 ps under the
hold target on the first layout (``runs/closure_1_4.rst``). Against release
1.3, setup is +0.722 ns (+0.689), hold +0.105 ns (+0.108), power 83.96 mW
(83.74), and hold cells take 3.3% of the cell area (2.4%). The interface
specification, the integration notes and the views describe the new
layout, and ``make chip-code`` starts from it (``eco/start_1_4.sha256``).
A chip must take every view of release 1.4 anew.

From a clean checkout and an empty build folder,
``make signoff SIGNOFF_ARGS="--release -j 8"`` ended
``SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt,
levels, faults`` with the record group at 18 of 18 against the recorded run
of ``30d90b4`` in 22.5 minutes, and ``make views`` then wrote and checked
every view in the same build (``runs/release_1_4.rst``). It builds at the
head:

.. code-block:: text

   make signoff SIGNOFF_ARGS="--release -j 8"
   make views

Release 1.3.2
-------------

Release 1.3.2 is commit ``45f54e4``. It is release 1.3's layout, unchanged,
with the views of release 1.3.1 and corrected timing models. The model
check now also compares every table at the ends of its own index, and it
found the setup tables of 1.3.1 up to 40.0 ps optimistic at large input
slews (``runs/model_check_tables.rst``):

- The model writer keeps an input port's own wire delay at its zero-slew
  value in every table, while the block's late delay of that wire grows
  with the port's slew (``scan_in[0]`` at the slow corner: 40.0 ps). Hold,
  clock slew and load dependence were within 10 ps.
- Since 1.3.2 a second session for each model measures that growth at every
  slew of the tables, and the tables take it (layout flow note, Hand-off
  views). The entries at zero slew are the writer's, as before.
- The check fails on a fifth bad model, one table late by 100 ps at its
  largest clock slew and load alone, which the check at the constraints'
  point passes.
- After the release run the check also compares the output transition
  tables at the same points (``c3ba4e4``) and the pin capacitances
  (``5a5f290``), and the 1.3.2 models met the block within 0.1 ps and
  0.05 fF.

A chip that timed the block with the 1.3.1 models must time it again with
those of 1.3.2. The GDS, abstract, netlist, parasitics, constraints and scan
chain map are byte for byte those of 1.3.1 (the GDS and SPEF apart from
their dates), and the ``IDCODE`` still reads 0x31CEF1E3.

From a clean checkout and an empty build folder,
``make signoff SIGNOFF_ARGS="--release -j 8"`` ended
``SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt,
levels, faults`` with the record group at 18 of 18 against 1.3's figures
in 22 minutes, and ``make views`` then wrote and checked every view in the
same build in 15 minutes (``runs/release_1_3_2.rst``). It builds at
``45f54e4`` with the same two commands.

Release 1.3.1
-------------

Release 1.3.1 is commit ``75978ca``. It is release 1.3's layout, unchanged,
with hand-off views for the chip's test modes as well as its function
(integration notes, Views and Timing models; layout flow note, Hand-off
views):

- Liberty models at the slow, typical and fast corners for ``func``,
  ``shift`` and ``capture``, each written from its sign-off mode's
  constraints and a small file of the views' own in ``constraints/views/``,
  which nothing in the flow or sign-off reads. The ``mbist`` models equal
  ``func``'s table for table, so the chip uses ``func``'s.
- Flat constraints for each of the four modes, ``icefish_gce_MODE.sdc``.
- No arc on the reset pins in ``func`` and ``mbist``, where each reset is
  asserted asynchronously and released through its synchronizer, and
  recovery and removal to ``tck`` in ``shift`` and ``capture``, where the
  synchronizers are bypassed.
- ``scan_en`` free in the ``shift`` models, with its setup and hold to
  ``tck`` and its arcs to ``scan_out[7:0]``. The flow times its transition
  against ``clk_core``.
- A model check that compares every arc by type, combinational arcs
  included, under the port's own clocks, lets no exception excuse a check,
  and fails on four bad models. It compared each table at one point
  (zero input slew and 10 fF), where the corrections of 1.3.2 change
  nothing.

``make views`` writes the GDS, the abstract LEF, the Liberty models, the flat
SDC, the netlist, the SPEF and the scan chain map to ``build/flow/views``.
It first holds the layout to release 1.3's sums (``make start-check``), then
checks the abstract against the final DEF, each timing model against the
block's own timing (``make model-check``), the ``mbist`` models against
``func``'s (``make model-same``) and each model in the open timer
(``make model-read``).

The sums of release 1.3's layout (``eco/start_1_3.sha256``) gained the final
netlist's line. The final netlist's proof now fails its bad case with a
difference, where it ended in the checker's no-answer verdict in 1.3.
Timing ``scan_en`` against ``tck`` in sign-off's shift mode would change the
flow's hold scenes and so the layout, so it waits for the next layout (plan
review, Release 1.3.1 review).

From a clean checkout and an empty build folder,
``make signoff SIGNOFF_ARGS="--release -j 8"`` took 28 minutes, with the
record group compared against 1.3's figures, and ``make views`` then wrote
and checked every view in the same build in 4 minutes
(``runs/release_1_3_1.rst``). The build's final DEF, GDS content and netlist
equal those of release 1.3's release run (``runs/release_1_3.rst``) and of
the recorded run before it. It builds from its own commit:

.. code-block:: text

   git checkout 75978ca
   make signoff SIGNOFF_ARGS="--release -j 8"
   make views

``make signoff`` runs the project's scan, clock-tree, hold-area and
spare-cell checks, the final netlist's proof and the netlist simulations on
the final netlist (``make gls``, with ``make gls-power``) before the whole
sign-off. The release run gave these figures besides those of the targets
table. Its worst setup is in ``func`` and ``mbist`` at the slow corner, and
its worst hold is the same in every mode at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Check
   * - setup, ``shift`` and ``capture``, slow corner
     - +2.655 ns
     - sign-off
   * - setup at the fast corner, ``func`` and ``mbist`` / ``shift`` and
       ``capture``
     - +2.686 / +3.868 ns
     - sign-off
   * - hold at the slow corner, ``func`` and ``mbist`` / ``shift`` and
       ``capture``
     - +0.248 / +0.234 ns
     - sign-off
   * - ``clk_core`` latest register and spread at the fast corner, bank
       clock pins counted
     - 1.05 and 0.18 ns
     - ``make clock-check``
   * - ``clk_core`` mean arrival and ``clock_skew_ns``
     - 2.20 ns, 0.36 ns
     - sign-off
   * - core
     - 2,466.24 x 1,644.30 um; die, core, banks, supply taps and every pin
       as in 1.1
     - ``make floorplan-check``; layout flow note, Outline and Pins
   * - logic cells routed
     - 29,746
     - sign-off
   * - leakage, decap and spares included
     - 0.035 mW
     - sign-off
   * - workload against all-macro BIST in the netlist power comparison
     - 79.5 against 61.3 mW
     - ``make gls-power``
   * - static IR drop at the workload's power, ``VDD`` and ``VSS``
     - 0.462% and 0.410% at 83.7 mW
     - sign-off
   * - power of the scaled IR drop figures
     - 104.7 mW
     - sign-off, scaled by 1.25
   * - decap
     - 29,648 cells, 360,539 um2, 22 uW leakage
     - ``make breakdown``
   * - spare cells, in clusters over the logic
     - clusters of 26 cells and 8 ties, 9,580 um2 in all, none used
     - ``make spare-check``
   * - scan chains
     - 11 lockup latches, shift run on the final netlist
     - ``make scan-check``, ``make gls``
   * - final netlist's proof
     - ``scan_en`` and ``test_mode`` at 0, no point left to random cycles
     - ``make equivalence-final``

Release 1.3
-----------

Release 1.3 is commit ``e7d9b74``. It lays out the logic of release 1.1
again, in the same outline and with the same locked limits, with the TAP's
``IDCODE`` at version 3 (interface specification, Test access port), the
only RTL change. It removes hold cells and power at their cause
(``runs/hold_power_breakdown_1_1.rst``, ``runs/hold_recovery_1_3.rst``,
layout flow note, Hold cells and Power):

- Hold repair may use the kit's delay cells, which synthesis and setup
  repair still keep out, and chooses its cells at the fast corner endpoint
  by endpoint.
- The routed repair pads only the endpoints below its margin.
- Setup repair's own hold cells are listed with the stage's, so the
  hold-buffer check counts every hold cell.
- The clock tree aims at 0.15 ns of slew at the register clock pins at the
  slow corner, where the tree builder's own aim took more buffers and power.
- The floorplan fixes release 1.1's core, which sizing from the netlist
  would have cut by a row and eleven sites, and places every port where
  release 1.1 has it, where the pin placer had moved 164 of 269.

The pin stage reads the ports' places from ``flow/pins_1_1.csv``, which
``make pin-list PIN_LIST_DEF=...`` writes from release 1.1's final DEF.
That DEF was built again at ``98545b6`` with ``make final`` and equals that
of 1.1's release build (``de118b54...``).

Release 1.3 brought the release bars that stand in the targets table:
setup and hold margins in every mode at both corners, a lower bar on the
hold-buffer area, a power goal and release 1.1's outline. The power goal
lies 0.40 mW below release 1.1's 86.16 mW (layout flow note, Power).
Release 1.1's figures, where the targets are set against them, come from
its release run (``runs/release_1_1.rst``). Against it the hold cells fell
from 6,912 (6.1% of cell area) to the targets table's count, and their
power with their nets from 0.796 to 0.337 mW (``make breakdown``), a figure
that is reported with no bar. Test-mode setup at the slow corner was 3.19 ns in release 1.1.

The clock trees of release 1.3 were built anew. In the sign-off of the
recorded run at ``a90b73a``, against release 1.1's release run (whose tree
release 1.2 kept), the mean ``clk_core`` arrival is 10 ps later at the slow
corner (2.194 to 2.204 ns), 7 ps later at the typical corner and unchanged
within 0.1 ps at the fast one. The latest register moved from 2.327 to
2.387 ns and the skew from 0.233 to 0.278 ns at the slow corner, and from
1.038 to 1.052 ns and 0.140 to 0.181 ns at the fast corner. The mean ``tck``
arrival in shift and capture is 34 ps later at the slow corner, and the other
mean arrivals moved by less than 0.05 ns.

The recorded run at ``a90b73a`` passed before the release on the same final
DEF (``runs/closure_1_3.rst``). The whole sign-off passed on the layout that
``make signoff`` built from an empty build folder, in ``func``, ``shift``,
``capture`` and ``mbist``, at the slow, typical and fast corners, with the
outline and power goals in the configuration. From a clean checkout and an
empty build folder, ``make signoff SIGNOFF_ARGS="--release -j 8"`` ended

.. code-block:: text

   SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 32 minutes, and ``make views`` then wrote and checked the hand-off views
in the same build (``runs/release_1_3.rst``, which sets 1.3 against 1.1
group by group). The kit's extra DRC rules ran once on the same layout,
decap included, with the main and extra decks
(``runs/drc_extra_rules_1_3.rst``).

The head builds the same layout, with release 1.3.1's views. Release 1.3's
own views, functional alone, build from its commit:

.. code-block:: text

   git checkout e7d9b74
   make signoff SIGNOFF_ARGS="--release -j 8"
   make views

Release 1.2
-----------

Release 1.2 is commit ``98545b6``. It is the routed layout of release 1.1
with the TAP's ``IDCODE`` version raised from 1 to 2 (0x11CEF1E3 to
0x21CEF1E3) in metal alone, and at that commit the route is a scripted,
signed-off part of the flow:

- The start is release 1.1's final DEF and GDS, rebuilt by make and checked
  against the sums of the 1.1 release build (``eco/start_1_1.sha256``).
- The change stands as patches under ``eco/`` to copies of the TAP and of
  the testbench package in ``build/eco``.
- ``eco/idcode_patch.py`` derives the gates of each changed capture bit
  from the netlist and maps them onto spare cells, here two nor2 and two
  inverters of cluster ``w12``.
- Only the nine touched nets are routed, on Metal1 to Metal3, with every
  other net held (``flow/eco_route.tcl``, ``eco/splice_def.py``).
- ``signoff/icefish_gce_rev2.toml`` signs it off with the locked
  ``icefish_gce_rev2.limits.toml`` and a ``[frozen]`` table against the 1.1
  DEF (no cell added, removed, moved or resized, Via3 and above unchanged).

From a clean checkout and an empty build folder,
``make signoff-rev2 SIGNOFF_ARGS="--release -j 8"`` ended

.. code-block:: text

   SIGNOFF PASS icefish_gce_rev2: 31 passed; not applicable: rebuilt, levels, faults

in 39 minutes, and ``make views-rev2`` then wrote and checked the hand-off
views of 1.2 in ``build/eco/flow/views`` (``runs/release_1_2.rst``, which
sets 1.2 against 1.1). The recorded run before it is
``runs/closure_1_2.rst``. The kit's extra DRC rules ran on their own on
the 1.2 layout (``runs/drc_extra_rules_1_2.rst``).

.. figure:: eco_closeup.png
   :width: 480
   :alt: Release 1.2 close-up

   Release 1.2 close-up: TAP cells in blue, the two changed dr_shift flops
   in magenta, spare cluster w12 in yellow with its four used spares in red,
   new wires on Metal2 in green and Metal3 in orange

Release 1.2 builds from its own commit. ``make signoff-rev2`` builds release
1.1's layout first, in the same build folder, and starts from it:

.. code-block:: text

   git checkout 98545b6
   make signoff-rev2 SIGNOFF_ARGS="--release -j 8"
   make views-rev2

At that commit ``make chip-code`` took the same route from release 1.2 to a
chip's own manufacturer code (``runs/eco_chip_code.rst``). The head takes it
from its own layout (integration notes, Metal-only changes).

Release 1.1
-----------

Release 1.1 is commit ``0c7259b``. It lays out the same frozen RTL in the
same outline as release 1.0, with the same locked limits, and adds what a
chip team expects inside a hard macro:

- 1.0 nF of decap, placed before detailed routing where the static drop is
  highest (layout flow note, Decap).
- Twenty clusters of spare gates and flip-flops for metal-only fixes, named
  ``spare_*`` (layout flow note, Spare cells; integration notes, Spare
  cells).
- A complete equivalence proof of the final netlist against the RTL in
  ``make signoff``.
- The final timing in the open timer, the same timer as sign-off, which now
  reads every figure as sign-off does (``runs/tdo_budget_correlation.rst``).
- Routed repair margins of 0.6 ns setup and 0.11 ns hold, which won back
  the slack that the spares' legalization had cost
  (``runs/closure_1_1.rst``).

Releases 1.0 to 1.2 held the hold-buffer area to at most 10% of cell area,
a bar that release 1.3 replaced.

Each spare cluster is placed at the centre of the registers of its tile. In
the build of ``e0112b5`` the tiles were about 290 by 410 um in the west strip
and 280 by 330 um in the channels, so no register lay far from a cluster.

The placed-design check in ``make ci-flow`` lets the spare flops' tied clock
pins pass as the only unclocked pins. With that exemption it still failed on
the placed database of ``868386c`` with the clock pin of ``u_tap.tdo`` cut,
on 81 unclocked pins (``u_tap.tdo`` among them) and three unconstrained
endpoints.

From a clean checkout and an empty build folder,
``make signoff SIGNOFF_ARGS="--release -j 8"`` ended

.. code-block:: text

   SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

and ``make views`` then wrote and checked the hand-off views in the same
build (``runs/release_1_1.rst``, which sets 1.1 against 1.0). The
integration notes describe the views for the chip. The kit's extra DRC
rules ran on their own on the 1.1 layout (``runs/drc_extra_rules_1_1.rst``).

Release 1.1 builds and signs off from the commit of release 1.2:

.. code-block:: text

   git checkout 98545b6
   make signoff SIGNOFF_ARGS="--release -j 8"
   make views

In 1.2's release build that sign-off ended ``SIGNOFF PASS icefish_gce: 30
passed; not applicable: frozen, rebuilt, levels, faults``, with the record
at 18 of 18, in 34 minutes on the layout already built.

Release 1.0
-----------

Release 1.0 is commit ``a624050`` and builds from that commit
(``runs/release_1_0.rst``). Its layout holds no decap and no spare cells.

.. code-block:: text

   git checkout a624050
   make signoff
   make views

Before it, the whole sign-off passed at ``50fd252``, after a first pass at
``187d1dd`` (``runs/signoff_pass.rst``). Between that pass and the release,
the flow came to time the routed stages with sign-off's own extraction, with
a routed repair stage that closes the last setup and hold misses on it
(``runs/flow_signoff_correlation.rst``), and to pad the test clock trees at
their own inputs (``runs/test_clock_balance.rst``).

Builds before release 1.0
-------------------------

Most figures of the flow's stages before release 1.0 come from two full
builds. The stages through routing were measured on the scripts at
``89f89c7``, built with ``make final scan-check clock-check hold-check
FLOW_DIR=build/flow_b``. The routed repair, the extraction, the final timing
by mode and the routed checks came later and were measured on a full build
of the scripts at ``9617cfc``. Neither is a released layout, and other
layouts are named where they appear. Several figures of ``9617cfc`` equal
those that other run records give for ``5ff299f``, ``0741e54`` and
release 1.0.

Scan
~~~~

After global placement each scan data pin got a tie cell of its own next to
it, which the stitching removed. The build of ``89f89c7`` placed about 7,300
``sg13g2_tielo`` for this, 53,000 um2 in all.

Scan stitching
~~~~~~~~~~~~~~

In the build of ``89f89c7`` the stitch stage moved 11 synchronizer first
stages to the place right before their second stages. It put in 11 lockup
latches, eight from the TAP into the core tree, two from the core into the
APB tree and one after ``tdo``. Ties whose loads were all stitched were
removed with their nets (7,307 in the build). The ``scan_en`` tree of that
build then held 1,421 buffers with at most eight loads on a net.

Clock tree
~~~~~~~~~~

In the build of ``89f89c7`` the west tap of ``clk_core`` took 1,028 loads,
the north tap 698 and the south tap 272. No clock load lay in the east strip,
so it had no tap. Eight nets carried the rule of double width and double
spacing that the trunk, the hub's net and the branches to the taps have.

``make clock-check`` reads more with the open extractor's corner files than
it did with the router's own extraction, which it read at every corner as
nominal. On the layout of ``50fd252`` the slow corner went from 2.189 ns of
insertion and 0.175 ns of skew to 2.311 and 0.219 ns, and the fast corner
from 0.952 and 0.085 ns to 1.019 and 0.115 ns. The build of ``9617cfc``
read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ns)
     - Skew (ns)
     - Bank clock pins (ns)
     - Margin to 3.0 / 0.6 ns
   * - slow
     - 2.317
     - 0.216
     - 2.151 to 2.242
     - 0.68 / 0.38
   * - fast
     - 1.037
     - 0.127
     - 0.947 to 0.983
     - 1.96 / 0.47

Routing
~~~~~~~

In the build of ``89f89c7`` global routing took 45,939 nets over 3.50 m, and
its most crowded area reached 90% of what the detailed router can fill. After
the last incremental route eight gcell edges stood one track over the
adjusted capacity, each with free tracks.

The antenna repair on the global routes of that build put 21 diodes on 28
nets, and five nets still broke a ratio on their global routes. The detailed
router mended 143 nets, with jumpers through a higher layer and eight more
diodes. The antenna check after detailed routing found no violation, and the
design held 29 diodes.

Detailed routing of ``89f89c7`` ended with no violation. Its first pass
left 17,018 violations, most of them Metal2 shorts, which the first repair
pass cleared.
The routes were 2.58 m long (Metal1 84 mm, Metal2 624 mm, Metal3 973 mm,
Metal4 485 mm, Metal5 415 mm) with 329,597 vias.

Setup slack moves between the global routes and the routed layout. In the
build of ``9617cfc`` it fell at the slow corner from 0.381 ns on the global
routes to 0.211 ns routed. The routed repair of that build then rerouted
2,046 nets, mended two antenna violations with jumpers and left the routes
at 2.59 m with 335,741 vias, without a violation.

Extraction
~~~~~~~~~~

In the build of ``9617cfc`` the extraction took 46,579 nets at 5_2 drt and
47,688 at 6_final (RCX-0045).

Fill and GDS
~~~~~~~~~~~~

The fill stage of ``9617cfc`` placed 123,362 plain filler cells
(``sg13g2_fill_8`` to ``sg13g2_fill_1``) in the sites left free, before the
decap came into the flow. The build of ``89f89c7`` wrote a GDS of
``icefish_gce`` with 248 cells.

Final timing
~~~~~~~~~~~~

The final timing of the build of ``9617cfc`` read no failing endpoint:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Hold slow (ns)
     - Setup fast (ns)
     - Hold fast (ns)
   * - ``func``, ``mbist``
     - 0.5423
     - 0.2923
     - 2.6156
     - 0.0875
   * - ``shift``, ``capture``
     - 3.4046
     - 0.2923
     - 4.1926
     - 0.1038

Checks
~~~~~~

At ``06b80f1`` the CI targets (``make ci-flow``, ``make floorplan-check`` and
the equivalence proof of the placed netlist) took about 2 minutes on 8
threads from a clean build folder, half of it in the early sign-off run, when
the equivalence proof closed.

Each routed check first runs on a spoiled input and stops unless the check
fails there. On the layout of ``9617cfc`` and on their spoiled inputs they
gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Layout of ``9617cfc``
     - On the spoiled input
   * - ``scan-check``
     - pass, 8 chains of 913 or 914 flops, 11 lockup latches
     - fails at ``89f89c7``: 100 flops on no chain, lengths 813 to 914,
       chain 0 from TAP to core through no lockup latch
   * - ``clock-check``
     - pass (see Clock tree above)
     - fails in the build of ``9617cfc``: slow insertion 3.862 ns, skew
       1.761 ns
   * - ``hold-check``
     - pass, 5,295 cells, 4.8%
     - fails at ``dfa48c4``: 100%

Hold lists
~~~~~~~~~~

The hold lists of these builds left out the hold buffers that setup repair
puts in by itself, 56 at the clock tree stage and up to 37 at global route in
the build of ``9617cfc``. The hold-buffer area that ``hold-check`` measured
was therefore low by at most 93 cells, about 0.1% of cell area. The fault was
mended for release 1.3, whose stages list the hold cells of both repair
calls (``runs/hold_recovery_1_3.rst``).
