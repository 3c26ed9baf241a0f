Integration notes
=================

Icefish-GCE is handed to the chip as one flat hard macro, ``icefish_gce``, in
IHP SG13G2. Its signals are routed on Metal1 to Metal5 and its supply straps
on Metal5 and TopMetal1, so TopMetal2 above it is left to the chip. The block
runs on one supply (``VDD``, ``VSS``) and three mutually asynchronous clocks,
holds sixteen two-port SRAM banks, and carries its own production test: eight
scan chains, a March C- memory BIST and an IEEE 1149.1 TAP.

The current release is 1.2. It is the layout of release 1.1 with the
``IDCODE`` version raised from 1 to 2 in metal alone: four spare cells of
cluster ``w12`` are connected, nine nets are routed again on Metal1 to
Metal3, and no cell, base layer or wire on Via3 and above has changed (see
Metal-only changes). Its release run (``runs/release_1_2.rst``) gave every
timing, clock, power and drop figure of release 1.1 within 0.1 ps and 0.1
uW. Unless another source is named, the figures therefore come from the
release run of release 1.1 at ``0c7259b`` (``runs/release_1_1.rst`` and the
run's report), from the project's checks in it, and from the views that
``make views`` wrote and checked in the same build. Figures named as those
of the sign-off run at ``50fd252`` come from the first layout that passed.

Views
-----

It reads the final database and its parasitics without rebuilding them. Before it lists the
views it runs the abstract check, which compares the abstract's pins with the
final DEF, and the timing model check (see Timing models). It ends with a
check that each view holds data, that the abstract's size is the final die
and that its pins are the ports of the final DEF. The layout flow note
(Hand-off views) describes how each view is made.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``icefish_gce.gds``
     - routed block with the kit's cell and bank layouts, filler cells, no
       metal fill
   * - abstract
     - ``icefish_gce.lef``
     - outline, pins with antenna data, obstructions
   * - timing, slow corner (1.08 V, 125 C)
     - ``icefish_gce_slow.lib``
     - Liberty model of the ports, functional mode
   * - timing, typical corner (1.20 V, 25 C)
     - ``icefish_gce_typ.lib``
     - the same
   * - timing, fast corner (1.32 V, -40 C)
     - ``icefish_gce_fast.lib``
     - the same
   * - netlist
     - ``icefish_gce.v``
     - final netlist, without filler cells and supply pins
   * - parasitics
     - ``icefish_gce.spef``
     - nominal extraction of the final layout
   * - constraints
     - ``icefish_gce.sdc``
     - the functional constraints written out flat
   * - scan chains
     - ``icefish_gce_scan_chains.csv``
     - chain map, made by ``make scan-map``

The flow extracts the final DEF with the same open extractor and rules that
sign-off runs. It writes the nominal parasitics and, from them, a slow and a
fast file with the wire capacitance scaled by 1.12 and 0.88, as sign-off
does. The SPEF view is the nominal file. A chip-level timer that reads it
must scale the block's capacitance in the same way at the slow and fast
corners, or extract the block again at each corner.

Each timing model is written in a session that loads the Liberty and the
parasitics of its own corner alone (the nominal file for the typical model),
from the functional constraints without the driving cells of the inputs. The
written SDC still holds those lines (``sg13g2_buf_4`` on each input), and the
chip replaces them with its own drivers. The netlist view has no supply pins.
The final stage also writes one with them (``6_final.powered.v``), which the
views leave out, so a chip-level LVS that descends into the block takes it
from the flow's build folder.

Outline and pins
----------------

The die is 2,496.96 x 1,674.54 um and the core 2,466.24 x 1,644.30 um. The
core is inset by 15.36 um (32 sites) at the west and east edges and by
15.12 um (four rows) at the north and south edges. The die is a whole number
of sites (5,202 of 0.48 um) and rows (443 of 3.78 um), so the block can sit
on the chip's row grid.

The 269 signal pins are 0.72 x 0.20 um shapes on the die edge, grouped by
interface. The stretches below are read from the final DEF, with x and y from
the die's lower left corner:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch (um)
     - Layers
     - Pins
   * - ``req_*``
     - north
     - x 318.72 to 603.84
     - Metal2, Metal4
     - 34
   * - ``fill_*``
     - north
     - x 604.80 to 1,641.60
     - Metal2, Metal4
     - 70
   * - ``grid_*``
     - west
     - y 871.92 to 894.60
     - Metal3, Metal5
     - 35
   * - ``apb_*``, with ``apb_clk`` and ``apb_rst_n``
     - west
     - y 136.08 to 844.20
     - Metal3, Metal5
     - 83
   * - ``out_*``
     - east
     - y 1,134.00 to 1,255.80
     - Metal3
     - 22
   * - ``clk_core``, ``rst_core_n``
     - south
     - x 31.68 and 59.52
     - Metal2
     - 2
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
       ``scan_*``
     - south
     - x 91.20 to 1,296.00
     - Metal2, Metal4
     - 23

The grid port is the densest stretch, with 35 pins in 22.7 um. Ten inputs
drive nothing inside (``apb_paddr[1:0]`` and ``apb_pwdata[31:24]``), and
``req_data[31:30]`` are constant 0, as the sign-off configuration lists them.
The other inputs carry their gate area and partial metal areas in the
abstract, and each output its diffusion area.

The abstract has one obstruction over the whole die on each of Metal1 to
TopMetal1, so the chip routes nothing over the block below TopMetal2. The
chip's TopMetal2 may cross the block anywhere, signals included, and meets
the block from above only at the supply pins (see Supply).

Keep-out
~~~~~~~~

The chip keeps its cells, filler and decap cells included, at least 15.36 um
from the west and east edges of the block and 15.12 um from the north and
south edges. In that ring it uses Metal1 to TopMetal1 only for routes to the
block's pins. The ring is as wide as the block's own margin between its pins
and its rows, for these reasons:

- The block's signal wires come to within 0.9 um of the die edge on
  Metal1 to Metal3 at all four edges, on Metal4 at the west, north and
  south edges and on Metal5 at the west and north edges (final DEF). Only
  the east edge on Metal4 and Metal5 (142 um) and the south edge on Metal5
  (13.4 um) keep clear. The abstract shows them only as the full
  obstruction.
- The pins can be reached only from outside the die, on their own layer. The
  ring gives the chip's routes the room to fan out that the block's routes
  had on the inside, where they were routed without a violation.
- The kit's decap cells break the Metal1 spacing rule M1.b next to routed
  wires (layout flow note, Decap), so none may stand against the block's
  edge wiring.

Supply
------

The block has one supply domain. The banks' ``VDD!`` and ``VDDARRAY!`` pins
are tied to ``VDD`` and their ``VSS!`` to ``VSS`` inside. Each rail is fed at
five tap sites, which the floorplan puts at the core centre and at the four
points a quarter of the core's width and height in from its corners. At each
site the grid places a pin of 5 x 10 um on the nearest TopMetal1 strap of the
net (5 um wide, 60 um pitch). The chip feeds all ten pins from its TopMetal2
grid through TopVia2. Sign-off feeds each rail at the centres of its five
pins, each as an ideal supply. The centres, from the abstract and the final
DEF, are:

.. list-table::
   :header-rows: 1

   * - Site
     - ``VDD`` pin centre and feed point (um)
     - ``VSS`` pin centre and feed point (um)
   * - centre
     - 1,260.36, 837.27
     - 1,230.36, 837.27
   * - southwest
     - 660.36, 426.19
     - 630.36, 426.19
   * - southeast
     - 1,860.36, 426.19
     - 1,890.36, 426.19
   * - northwest
     - 660.36, 1,248.34
     - 630.36, 1,248.34
   * - northeast
     - 1,860.36, 1,248.34
     - 1,890.36, 1,248.34

IR drop
~~~~~~~

The requirement is a static drop of at most 2% of the supply on each rail at
1.25 times the power of the worse of sustained resampling and all-macro BIST.
The workload is the worse, 81.8 against 63.1 mW in the netlist power
comparison of the release run. Sign-off therefore computes the drop at the
workload's own power, 86.2 mW at the typical corner, and holds it to 1.6%
(sign-off limits). That is the same bar, since 2% at 1.25 times the power is
1.6% at the power itself. Static drop is linear in current, so we scale each
rail's figure from the release run by 1.25:

.. list-table::
   :header-rows: 1

   * - Rail
     - Release run, 86.2 mW
     - 1.25 times, 107.7 mW
     - Left to the chip of 2% (24 mV)
   * - ``VDD``
     - 0.475% (5.70 mV)
     - 0.594% (7.13 mV)
     - 1.406% (16.9 mV)
   * - ``VSS``
     - 0.411% (4.93 mV)
     - 0.513% (6.16 mV)
     - 1.487% (17.8 mV)

The last column is what the chip's grid may drop on each rail from its supply
down to the block's tap pins. The block draws about 72 mA on each rail at the
workload (86.2 mW at 1.20 V) and about 90 mA at 1.25 times. The split assumes
that the five pins of a rail sit at about the same voltage, as sign-off's
ideal sources did.

Decoupling
~~~~~~~~~~

The block holds its own decap, 1.0 nF at the typical corner (0.95 nF slow,
1.04 nF fast) in 26,701 ``sg13g2_decap_8`` and 2,949 ``sg13g2_decap_4``
cells, 360,527 um2 in all. They stand in the standard-cell rows where the
static drop of ``VDD`` is highest, more than half of them in the west strip,
and were placed before detailed routing, so that the router
kept its wires clear of them. At the workload the block draws about 610 pC
a ``clk_core`` cycle. If the decap alone supplied a tenth of that charge,
the local droop would be 61 mV (5.1% of the supply). The capacitance per
cell is an estimate from the kit's transistor netlist and models (layout flow
note, Decap). The decap leaks 22 uW at the typical corner and 83 uW at the
fast one.

The chip has no sites inside the block and needs to add no decap over it.
The kit's decap cells break rule M1.b when they are placed next to routed
wires, so the chip's own decap must keep the distance of the keep-out ring
from the block's edges (see Keep-out). The block holds no metal fill, and
the density rules were not run at its sign-off, so fill and density over its
area are left to the chip.

Spare cells
~~~~~~~~~~~

Twenty clusters of spare cells are spread over the logic areas for
metal-only fixes. Each holds four ``sg13g2_nand2_1``, four ``sg13g2_nor2_1``,
four ``sg13g2_inv_2``, two each of ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1`` and ``sg13g2_buf_4``, and four
``sg13g2_dfrbp_1``, 26 cells and 421 um2. Every input, clock and reset pins
included, is tied low through the cluster's eight ``sg13g2_tielo`` cells, and
every output is open. The cells are named ``spare_CLUSTER_CELL_INDEX``, for
example ``spare_w01_nand2_1_3``, and the ties ``spare_CLUSTER_tie_INDEX``
on nets ``spare_CLUSTER_low_INDEX``. The spare flops are on no scan chain and
no clock tree. A fix takes a cell's inputs off its tie net, connects them and
its output in metal, and leaves the base layers as they are.

The clusters cover these boxes in the final DEF (um). Cluster names start
with ``w`` in the west strip, ``n`` in the north channel between bank rows 0
and 1 and ``s`` in the south channel between bank rows 2 and 3. No register
is more than 228 um from a cluster's centre (``make spare-check``).

.. list-table::
   :header-rows: 1

   * - Cluster
     - x (um)
     - y (um)
   * - ``w00``
     - 155.0 to 208.3
     - 230.6 to 253.3
   * - ``w01``
     - 124.8 to 182.9
     - 533.0 to 551.9
   * - ``w02``
     - 137.8 to 190.1
     - 877.0 to 899.6
   * - ``w03``
     - 164.2 to 214.6
     - 1,156.7 to 1,175.6
   * - ``w10``
     - 430.6 to 479.0
     - 211.7 to 230.6
   * - ``w11``
     - 444.0 to 496.3
     - 533.0 to 551.9
   * - ``w12``
     - 402.2 to 454.6
     - 873.2 to 895.9
   * - ``w13``
     - 439.2 to 492.0
     - 1,186.9 to 1,213.4
   * - ``n00``
     - 726.2 to 782.9
     - 1,202.0 to 1,224.7
   * - ``n10``
     - 1,011.8 to 1,057.4
     - 1,247.4 to 1,262.5
   * - ``n20``
     - 1,306.1 to 1,350.2
     - 1,217.2 to 1,232.3
   * - ``n30``
     - 1,553.8 to 1,604.2
     - 1,243.6 to 1,262.5
   * - ``n40``
     - 1,838.4 to 1,883.5
     - 1,243.6 to 1,262.5
   * - ``n50``
     - 2,126.9 to 2,176.3
     - 1,202.0 to 1,224.7
   * - ``s00``
     - 731.5 to 785.3
     - 434.7 to 461.2
   * - ``s10``
     - 1,006.1 to 1,067.5
     - 442.3 to 468.7
   * - ``s20``
     - 1,314.2 to 1,358.4
     - 480.1 to 495.2
   * - ``s30``
     - 1,558.6 to 1,616.2
     - 457.4 to 487.6
   * - ``s40``
     - 1,811.0 to 1,864.8
     - 457.4 to 480.1
   * - ``s50``
     - 2,174.4 to 2,218.6
     - 446.0 to 461.2

``build/flow/reports/spare_clusters.csv`` gives the same boxes for a build.

Release 1.2 uses four spares of ``w12``: ``spare_w12_nor2_1_0``,
``spare_w12_nor2_1_1``, ``spare_w12_inv_2_0`` and ``spare_w12_inv_2_1``
(``make spare-check`` lists them as used). Eight tie nets were routed with a
Metal4 jog, so a spare on one of them can be used only with a change on Via3
and Metal4. The metal-only patch leaves these spares alone:

.. list-table::
   :header-rows: 1

   * - Tie net
     - Spares on it
   * - ``spare_n30_low_1``, ``_2``, ``_3``, ``_5``
     - every nor2, inverter, a21oi, a22oi, buf_4 and mux2 of ``n30``
   * - ``spare_n50_low_6``
     - ``spare_n50_dfrbp_1_0`` to ``_2``
   * - ``spare_w11_low_2``
     - the inverters and a21oi cells of ``w11``
   * - ``spare_w12_low_5``
     - the buf_4 and mux2 cells of ``w12``
   * - ``spare_w12_low_6``
     - ``spare_w12_dfrbp_1_0`` to ``_2``

Clocks
------

The three clocks are ``clk_core`` (8.5 ns, 118 MHz), ``apb_clk`` (20 ns) and
``tck`` (50 ns), with the resets ``rst_core_n``, ``apb_rst_n`` and
``trst_n`` (interface specification, Clocks and resets). They are mutually
asynchronous, and the chip must assume no phase or frequency relation between
them. Every crossing is synchronized inside the block, by a two-stage
synchronizer or as a held word qualified by a synchronized toggle, so the
chip needs no synchronizer of its own for the block's sake. The block was
signed off at these periods with 0.25 ns of setup and 0.05 ns of hold
uncertainty. A clock may run slower, but none was timed faster.

``clk_core`` enters at the southwest corner, where its tree starts at the
core test clock mux (layout flow note, Clock tree). ``apb_clk`` enters on
the west edge at y = 136.08 um and ``tck`` on the south edge at
x = 599.04 um. The chip's clock tree must balance the block's insertion delay
with its own registers on the same clock. The port budgets count from the
mean clock arrival at the block's registers, so that arrival is the insertion
delay to balance:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Source
   * - ``clk_core``, mean arrival
     - 2.19
     - 1.40
     - 0.96
     - sign-off, release run
   * - ``clk_core``, earliest to latest register
     - 2.095 to 2.327
     -
     - 0.898 to 1.038
     - ``make clock-check``, release run
   * - ``clk_core``, skew
     - 0.233
     -
     - 0.140
     - ``make clock-check``, release run
   * - ``clk_core``, bank clock pins
     - 2.128 to 2.259
     -
     - 0.930 to 1.003
     - ``make clock-check``, release run
   * - ``apb_clk``, mean arrival
     - 0.87
     - 0.56
     - 0.38
     - sign-off, release run
   * - ``tck`` in function and memory test, mean arrival
     - 2.22
     - 1.42
     - 0.98
     - sign-off, release run
   * - ``tck`` in shift and capture, mean arrival
     - 2.31
     - 1.47
     - 1.00
     - sign-off, release run
   * - ``tck`` in shift and capture, mean arrival at the TAP, core and APB
       registers
     - 2.334, 2.432, 2.315
     -
     - 1.029, 1.052, 1.000
     - ``make test-clocks`` in the release run's build

The clock check reads each corner's own parasitics. On the layout of
``50fd252`` it reads a latest register of 2.311 ns and a skew of 0.219 ns at
the slow corner, and 1.019 ns and 0.115 ns at the fast one, so the two
layouts' trees agree within 25 ps.

The registers on port paths lie close to the mean. At the slow corner of the
sign-off run at ``50fd252`` the widest spread from it was 0.064 ns for ``clk_core`` (178 port registers),
0.032 ns for ``tck`` in function and 0.006 ns for ``apb_clk``. The
``clk_core`` insertion falls to less than half from the slow to the fast
corner, so a chip tree that matches it at one corner must be checked at the
other, or the difference comes out of the port budgets.

In shift and capture ``tck`` reaches every register through the two test
clock muxes. These are plain multiplexers (``sg13g2_mux2_2``, architecture
note, Units), so ``test_mode`` must change only while all three clocks are
held low. Each test clock tree is padded at its own input. In the release
run the clock tree stage brought ``tck`` to the TAP, core and APB trees
within 9 ps of each other on its placement estimates at the slow corner
(2.373 to 2.382 ns). Routed, they lie within 0.12 ns of each other at the
slow corner and 0.05 ns at the fast one (``make test-clocks``, run after
``make views`` in the release run's build). Every chain link from one tree
to the next passes through a lockup latch and keeps over 25 ns of hold. The
worst hold on the other paths between trees in shift and capture is
0.114 ns, from the APB to the core registers at the fast corner, and no
hold path of shift and capture has less than 0.109 ns (see Port timing).

Port timing
-----------

The block was closed to the budgets below, which the functional constraints
give by interface. An input budget is the time the chip may take from the
clock edge at the block's registers to valid data at the pin, and the data
must not change before that edge (minimum input delay 0). An output budget
is the time left to the chip after the pin. The block's output is then valid
no later than the period, less the budget and 0.25 ns of setup uncertainty,
after that edge, and it does not change before the edge. The block was timed
with a ``sg13g2_buf_4`` driving each input, 10 fF on each output and 5%
derates on cells and nets (early 0.95, late 1.05).

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Chip's share, in and out
   * - tile request and fill
     - ``fill_tdata``, ``fill_tvalid``, ``fill_tlast``, ``fill_tid``,
       ``req_ready``
     - ``fill_tready``, ``req_data``, ``req_valid``
     - ``clk_core``
     - 3.4 ns (40%)
   * - grid nodes
     - ``grid_tdata``, ``grid_tvalid``, ``grid_tlast``
     - ``grid_tready``
     - ``clk_core``
     - 4.3 ns (51%)
   * - output pixels
     - ``out_tready``
     - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tuser``,
       ``out_tdest``
     - ``clk_core``
     - 4.6 ns (54%)
   * - APB
     - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     - 9.0 ns (45%)
   * - TAP and scan
     - ``tms``, ``tdi``, ``test_mode``, ``scan_en``, ``scan_in``
     - ``tdo``, ``scan_out``
     - ``tck``
     - 20.0 ns (40%)
   * - resets
     - ``rst_core_n``, ``apb_rst_n``, ``trst_n``
     -
     - own clock
     - see Timing models
   * - shift and capture, every port
     - all
     - all
     - ``tck``
     - 20.0 ns (40%)

``tdo`` is launched on the falling edge of ``tck`` and still meets its budget
to the next rising edge. Hold margins at the inputs are small. In the
release run the worst hold slack at an input is 0.116 ns at the fast corner,
on ``grid_tdata[10]`` against ``clk_core`` in function, and 0.109 ns on the
same input against ``tck`` in shift and capture, the worst of the test
modes. At ``50fd252`` it was 0.028 ns on ``fill_tdata[40]`` in the test
modes. The chip logic that drives the block's inputs in test should
therefore be clocked by ``tck`` and balanced to the shift-mode arrival
above. The flow's final timing now runs in the same timer as sign-off and
equals it on every setup and hold figure (``runs/closure_1_1.rst``):

.. list-table::
   :header-rows: 1

   * - Worst slack
     - Sign-off run at ``50fd252`` (ns)
     - Sign-off, release run (ns)
     - Flow's final timing, release run (ns)
   * - setup, function, slow
     - 0.343
     - 0.6209
     - 0.6209
   * - hold, function, fast
     - 0.045
     - 0.1132
     - 0.1132
   * - hold, shift and capture, fast
     - 0.028
     - 0.1095
     - 0.1095

Timing models
-------------

The three Liberty models hold the same checks at their corners:

- setup and hold of each synchronous input to its clock (the grid, fill and
  output ports and ``req_ready`` to ``clk_core``, the APB inputs to
  ``apb_clk``, and ``tms``, ``tdi`` and ``scan_in`` to ``tck``)
- clock to output of each output on the rising edge of its clock, and of
  ``tdo`` on the falling edge of ``tck``
- minimum period and pulse width of the three clocks
- setup alone from each reset pin (``rst_core_n`` to ``clk_core`` and
  ``tck``, ``apb_rst_n`` to ``apb_clk``, ``trst_n`` to ``tck``)

The arcs start at the block's clock pins, so they contain the insertion delay
above. ``test_mode``, ``scan_en`` and ``scan_out`` have no arcs, because the
functional constraints hold ``test_mode`` and ``scan_en`` at 0 and
``scan_out`` is then constant. Nor have the inputs that drive nothing and the
constant outputs.

``make model-check`` compares every arc of the three models with the block's
own timing of the same path at that corner, with the corner's parasitics and
the constraints that the models were written from. A difference over 10 ps
fails unless the derates or a port's exception account for it. In the release
run (``make views``) the check passed with no fault among the 968
arcs of each corner:

.. list-table::
   :header-rows: 1

   * - Arcs of each corner
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - 608 setup and hold arcs of the synchronous inputs, largest difference
       between model and block
     - 0.009
     - 0.008
     - 0.008
   * - 356 clock to output arcs, largest difference (``fill_tready``
       rising), model / block
     - 3.389 / 3.556
     - 2.126 / 2.233
     - 1.402 / 1.472
   * - clock to output, ``out_tvalid`` rising, model / block
     - 2.881 / 3.023
     - 1.831 / 1.921
     - 1.230 / 1.291
   * - setup, ``rst_core_n`` to ``clk_core``, model / block
     - -0.475 / 1.532
     - -0.329 / 0.937
     - -0.231 / 0.623
   * - setup, ``rst_core_n`` to ``tck``, model / block
     - -0.448 / 43.034
     - -0.334 / 42.438
     - -0.268 / 42.123
   * - setup, ``apb_rst_n`` to ``apb_clk``, model / block
     - 0.084 / 0.861
     - 0.029 / 0.531
     - 0.010 / 0.356
   * - setup, ``trst_n`` to ``tck``, model / block
     - -0.975 / 31.005
     - -0.653 / 30.619
     - -0.487 / 30.407

The block's figure for a clock to output arc is its late one. The check found
neither an arc nor a path at 22 ports, which are those named above:
``apb_paddr[1:0]``, ``apb_pwdata[31:24]``, ``req_data[31:30]``,
``scan_out[7:0]``, ``scan_en`` and ``test_mode``. It compares each table at
one point, at zero input slew and the 10 fF load of the constraints. Before
each run it must fail on a typical model whose rising setup of ``apb_psel``
is 100 ps late, and there it failed on that arc alone.

The setup and hold arcs can be taken as they stand. The clock to output arcs
leave out the derates that the block's own sign-off applies, 5% early and
late on cells and nets, so each reads about 5% below the block's late delay
and 5% above its early one. The chip's timer must apply its own 5% early and
late derates to these arcs.

The arcs on the reset pins do not carry the block's bounds. The block's
constraints bound each reset from its port to the synchronizers with
``set_max_delay -ignore_clock_latency`` (8.5 ns for ``rst_core_n``, 20 ns for
``apb_rst_n`` and ``trst_n``), and the model writer leaves these out. The
model's arcs therefore come from the 0 ns input delay alone and have no hold
arc beside them. The block's constraints time ``rst_core_n`` against
``clk_core``, so its arc to ``tck`` has no matching bound in the block. The
chip must do one of these:

- Bound its own paths from its reset sources to the pins with
  ``set_max_delay -ignore_clock_latency``, 8.5 ns to ``rst_core_n`` and
  20 ns to ``apb_rst_n`` and ``trst_n``, as the block's constraints do
  inside.
- Treat the resets as asynchronous and false-path its reset sources to the
  pins. Each reset pin must then be driven from a source free of glitches.

The model writer leaves out every path exception with ``-through`` or
``-to`` (layout flow note, Hand-off views), and the models carry no relation
between the clocks. The block's constraints set these exceptions and case
settings between clocks and on the reset and test ports:

.. list-table::
   :header-rows: 1

   * - Constraint
     - From
     - To
     - Bound
     - Modes
   * - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``
     - ``clk_core``
     - ``apb_clk``, ``tck``
     - 8.5 ns
     - function, memory test
   * - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``
     - ``apb_clk``, ``tck``
     - ``clk_core``
     - 8.5 ns
     - function, memory test
   * - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``
     - ``rst_core_n``
     - its synchronizers
     - 8.5 ns
     - function, memory test
   * - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``
     - ``apb_rst_n``, ``trst_n``
     - their synchronizers
     - 20 ns
     - function, memory test
   * - ``set_case_analysis 0``
     - ``test_mode``, ``scan_en``
     -
     -
     - function, memory test
   * - ``set_case_analysis 1``
     - ``test_mode``
     -
     -
     - shift, capture
   * - ``set_case_analysis``, 1 in shift and 0 in capture
     - ``scan_en``
     -
     -
     - shift, capture

No constraint sets clock groups. No exception is set between ``apb_clk`` and
``tck`` either, because no path joins them. The crossing report of the
sign-off run lists crossings of ``clk_core`` with each of the other two, and
of the resets, alone. The crossings inside are closed with bounds that ignore
clock latency, so they do not depend on the chip's clocks. The flow's own
false path to ``scan_out`` serves its repair alone and is part of neither the
views nor sign-off. The chip must constrain these itself:

- The three clocks as asynchronous to each other, since the models give the
  chip's timer no relation.
- ``test_mode`` and ``scan_en`` as 0 in function, by case analysis, driven
  from a static source, because the models do not time them. ``scan_in`` is
  best held at 0 in function too, although its arcs to ``tck`` are timed.
- The resets, in one of the two ways above.
- Shift and capture, which the models do not cover. Chip-level test timing
  takes the netlist and SPEF views with every port at 20 ns against ``tck``,
  and the SPEF view's capacitance scaled at each corner (see Views).

Resets
------

The rules are those of the interface specification, sections Clocks and
resets, Test access port and Resets of one domain:

- At power-on all three resets must be asserted together. They may then be
  released in any order. Each is released through a two-stage synchronizer,
  so a domain leaves reset on the second rising edge of its clock after its
  pin rises.
- The TAP has no power-on reset of its own. A core released before the TAP
  has been reset can take an unknown TAP state as a start request and run
  MBIST once. The netlist reset check keeps this order as a listed miss (test
  structure note, Reset order).
- After power-on each reset may be applied alone. ``rst_core_n`` clears the
  core's traffic, slots, status, MBIST log and any MBIST request or run, and
  the fetch DMA must be reset with it. ``apb_rst_n`` returns the registers to
  their reset values without disturbing the core. ``trst_n`` puts the TAP in
  Test-Logic-Reset with ``IDCODE`` selected, and a started MBIST run goes on.
- After ``trst_n`` rises, the host holds ``tms`` at 1 for at least two rising
  edges of ``tck``. Five edges with ``tms`` at 1 also reach Test-Logic-Reset
  without ``trst_n``.
- While ``test_mode`` is 1 the synchronizers are bypassed and the reset pins
  reach the registers directly, so a tester changes them only while ``tck``
  is held low.

After a scan test the registers, the TAP's included, hold pattern data, so
the chip returns to function as from power-on, with all three resets
asserted together.

Production test
---------------

Scan
~~~~

Each of the 7,307 flip-flops is a scan flop in one of eight chains. A tester
or ATPG sets the test ports as follows:

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Capture
     - Function and memory test
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``tck``
     - 50 ns clock (20 MHz)
     - 50 ns clock
     - TAP clock
   * - ``scan_in[k]``
     - data of chain k
     - any
     - 0
   * - ``scan_out[k]``
     - last bit of chain k
     - 0
     - 0
   * - resets
     - held high
     - held high, changed only with ``tck`` low
     - functional

While ``test_mode`` is 1 the test clock muxes take ``tck`` to every register,
so ``clk_core`` and ``apb_clk`` are ignored and may keep running. The test
enable of each clock gate is ``scan_en``, and ``scan_out[k]`` is the last bit
of chain k gated with ``scan_en``. A chain takes one ``tck`` cycle per flop
from ``scan_in`` to ``scan_out`` (test structure note, Test clocking).

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
   * - 0, 1, 3
     - 913 each
     - 2 each
   * - 2
     - 914
     - 2
   * - 4, 6
     - 913 each
     - 1 each
   * - 5, 7
     - 914 each
     - 1 each

The lengths and the 12 lockup latches are those of the chain check in the
release run, and its chain map gives the latches of each chain. Each chain
begins at a rising-edge TAP register and runs through the TAP tree, then the
core tree and, in chains 0, 1 and 2, last the APB tree. Chain 2 ends in a
single APB register behind its second lockup latch. The lockup latches
(``sg13g2_dllrq_1``) stand where a chain changes tree and after the
falling-edge ``tdo`` register (test structure note, Scan chains).

``icefish_gce_scan_chains.csv`` lists the elements of each chain in shift
order, with the columns ``chain``, ``bit``, ``instance``, ``cell``,
``tree``, ``edge``, ``inverted`` and ``reset_driver``. Bit 0 is the head next
to ``scan_in``, and the lockup latches have no bit number. ``make scan-map``
traces the map from the final DEF, so it follows any buffer that timing
repair put on a scan path, and ``make views`` copies it. No data is inverted
along a chain.

The SRAM banks take no part in scan. While ``test_mode`` is 1 their ``MEN``
and ``BIST_MEN`` pins are held at 0, and in capture the read data registers
take the bank's own address and data inputs, so the logic in front of the
banks is observed and no unknown value is captured. ATPG treats the banks as
black boxes, and the memory BIST alone tests them.

The chains and the chain map of release 1.2 are those of 1.1, but in capture
the ``IDCODE`` bits 28 and 29 of ``u_tap.dr_shift`` load through the new
spare gates, so patterns made from the 1.1 netlist fail on 1.2.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- on all sixteen banks at once, at speed on
``clk_core`` in function (``test_mode`` and ``scan_en`` at 0). It is started
and read through the TAP at up to 20 MHz:

1. Assert all three resets together and release them, with ``clk_core`` and
   ``tck`` running, and hold ``tms`` at 1 for at least two rising edges of
   ``tck`` after ``trst_n`` rises.
2. Shift ``MBIST_START`` (0x8) into the instruction register, then 1 into its
   one-bit data register. Update-DR issues the start request.
3. Shift ``MBIST_LOG`` (0x9) into the instruction register and read the
   32-bit log by Capture-DR and Shift-DR until ``BUSY`` (bit 2) is 0 and
   ``DONE`` (bit 0) is 1. While a run is pending or active the log reads
   0x00000004.
4. ``FAIL`` (bit 1) at 0 is a pass, so a passing log reads 0x00000001. A
   failing log gives the first failing macro, address, bit and march element.

The instructions and the log's fields are given in the interface
specification, section Test access port, and the start sequence with its
drain of the traffic in section Memory BIST. The same log can be read over
APB at ``MBIST_LOG`` (0x01C). A run takes 5,673 ``clk_core`` cycles from the
hold to the end, 48 us at 118 MHz (architecture note, Memory BIST), against
the 8,000 cycles that the specification allows. A second run in the same
core reset starts with ``DONE`` already 1, so the host should see ``BUSY`` at
1 before it takes a log as final. A run leaves every slot FREE and
``STORE_CLEARED`` set.

Metal-only changes
------------------

Release 1.2 starts from the final DEF of release 1.1, which make rebuilds
from the same RTL and flow and which must match the SHA-256 sums of the 1.1
release build (``eco/start_1_1.sha256``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
   * - ``IDCODE``
     - 0x21CEF1E3 (1.1: 0x11CEF1E3)
   * - Captured bits changed
     - 28 (1 to 0), 29 (0 to 1)
   * - Spares used
     - ``w12``: two ``sg13g2_nor2_1``, two ``sg13g2_inv_2``
   * - Nets routed
     - 9, of them 4 new, 1,408 um of wire on Metal1 to Metal3
   * - Masks changed
     - Metal1, Via1, Metal2, Via2, Metal3
   * - Cells added, removed, moved or resized
     - none
   * - Sign-off
     - ``signoff/icefish_gce_rev2.toml``, ``[frozen]`` against the 1.1 DEF

The chip's own ``IDCODE`` follows the same route (see Left to the chip).

Left to the chip
----------------

- The chip's own ``IDCODE``. Release 1.2 reads 0x21CEF1E3, with version 2,
  part number 0x1CEF and the placeholder manufacturer code 0x0F1. The chip
  gives its code in metal, on the release 1.2 build, with

      make chip-code CHIP_MANUFACTURER=0xNNN CHIP_VERSION=3

  where ``CHIP_MANUFACTURER`` is the 11-bit manufacturer identity of
  ``IDCODE`` bits 11 to 1 and the version counts the layout revision. The
  command patches spare cells of the nearest clusters, routes the changed
  nets on Metal1 to Metal3 with every other wire held, and runs the flow's
  final timing and a proof against a copy of the RTL that carries the new
  value, in ``build/eco-chip``. The masks that change are Metal1, Via1,
  Metal2, Via2 and Metal3. A touched net that had a Metal4 jog loses it,
  which changes Via3 and Metal4 there too, and the patch log names each
  such net. The worst case, all fifteen version and code bits changed, took
  24 spares in four clusters, a longest new net of 1,141 um, one net with a
  Metal4 jog, and 10.5 minutes, with every slack within 2.1 ps of 1.2
  (``runs/eco_chip_code.rst``). The result is a new layout revision, which
  needs its own sign-off configuration and run as release 1.2 had, and scan
  patterns generated again from its netlist.
- Boundary scan. The block has no boundary-scan register, and ``EXTEST`` and
  ``SAMPLE/PRELOAD`` select bypass, so the chip treats it as having none.
- Metal fill and density on each layer over the block's area, on the merged
  GDS, since the block holds no fill and its sign-off left the density rules
  out.
- Antenna protection of the chip's nets into the block's inputs. The abstract
  gives each input's gate area and the metal inside, and the chip places any
  diode on its own side.
- ESD and pads. Each port is a core-level signal without protection, and a
  port that reaches a pad, such as the TAP and scan ports, takes the chip's
  pad cells.
- Static test control. ``test_mode`` and ``scan_en`` must be held at 0 in
  function by the chip's test controller or pads.
- The derates on the models' clock to output arcs, and the bounds or false
  paths on the reset pins (see Timing models).
- The reset of the fetch DMA with ``rst_core_n``, and the grid node spacing
  limit of the interface specification (section Grid packets) in the
  software that writes the grid.

Not checked
-----------

- Dynamic supply drop and current density at the tap pins. Sign-off computed
  the static drop alone, with ideal sources.
- The models away from the point that the model check compares, that is at
  input slews other than zero and loads other than 10 fF.
- The GDS against the abstract.
- The density rules on the block's GDS, and ATPG patterns and their fault
  coverage. The kit's extra DRC rules are not part of the release run, and
  ran once on the same layout with no marker
  (``runs/drc_extra_rules_1_1.rst``).
