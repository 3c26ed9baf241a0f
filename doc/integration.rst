Integration notes
=================

Icefish-GCE is handed to the chip as one flat hard macro, ``icefish_gce``, in
IHP SG13G2. Its signals are routed on Metal1 to Metal5 and its supply straps
on Metal5 and TopMetal1, so TopMetal2 above it is left to the chip. The block
runs on one supply (``VDD``, ``VSS``) and three mutually asynchronous clocks,
holds sixteen two-port SRAM banks, and carries its own production test: eight
scan chains, a March C- memory BIST and an IEEE 1149.1 TAP.

The block as released is release 1.4 (``35f47d7``,
``runs/release_1_4.rst``), and its ``IDCODE`` reads 0x41CEF1E3. It is a new
layout of RTL that mends four faults around the reset of one domain (release
notes, Release 1.4), in the outline of releases 1.1 to 1.3. Its views are of
the same kinds as those of release 1.3.2, with timing models and flat
constraints for each mode. Its pins and supply taps lie exactly where
releases 1.1 to 1.3 have them, so the chip's routes to the block stay as
they are. Every cell and wire inside is new, so every view must be taken
from release 1.4.

Unless another source is named, the figures were read from the build of the
recorded run at ``30d90b4`` (``runs/closure_1_4.rst``), from its sign-off
report, the project's checks and the views that ``make views`` wrote there.
The run's RTL and flow are those of the release, and its final DEF
(``9ef17923...``), GDS and netlist are release 1.4's, whose sums
``eco/start_1_4.sha256`` holds. The test clock arrivals, the breakdown of
power and hold cells and the decap's capacitance come from
``make test-clocks``, ``make breakdown`` and ``make decap-capacitance`` on
the same build.

Views
-----

``make views`` writes the views below from the final database and its
parasitics without rebuilding them. It first holds the final DEF, GDS and
netlist to release 1.4's sums (``make start-check``). Before it lists the
views it runs the abstract check, which compares the abstract's pins with
the final DEF, and the timing model checks (see Timing models). It ends with
a check that each view holds data, that the abstract's size is the final die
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
   * - timing models
     - ``icefish_gce_MODE_CORNER.lib``
     - Liberty model of the ports for ``func``, ``shift`` and ``capture`` at
       ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) and ``fast``
       (1.32 V, -40 C), nine files. ``mbist`` uses the ``func`` files
   * - constraints
     - ``icefish_gce_MODE.sdc``
     - each sign-off mode's constraints written out flat, for ``func``,
       ``shift``, ``capture`` and ``mbist``
   * - netlist
     - ``icefish_gce.v``
     - final netlist, without filler cells and supply pins
   * - parasitics
     - ``icefish_gce.spef``
     - nominal extraction of the final layout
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
from its mode's constraints without the driving cells of the inputs and with
a small file of the views' own (see Timing models). The written SDC still
holds the driving cells (see Port timing), and the chip replaces them with
its own drivers. The netlist view has no supply pins. The final stage also
writes one with them (``6_final.powered.v``), which the views leave out, so
a chip-level LVS that descends into the block takes it from the flow's
build folder.

Outline and pins
----------------

The die is 2,496.96 x 1,674.54 um and the core 2,466.24 x 1,644.30 um,
centred in it with the margins given under Keep-out. The die is a whole
number of sites (5,202 of 0.48 um) and rows (443 of 3.78 um), so the block
can sit on the chip's row grid.

The 269 signal pins are 0.72 x 0.20 um shapes on the die edge, grouped by
interface. The pin stage places every port where release 1.1's final DEF
has it (layout flow note, Pins), and all 271 pins of the final DEF, the
supply pins included, equal those of release 1.1 in layer and position. The
stretches below are read from the final DEF, with x and y from the die's
lower left corner:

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

The grid port is the densest stretch, with 35 pins in 22.7 um, its 32 data
pins set in pairs on Metal3 and Metal5 every 0.84 um. Ten inputs drive
nothing inside (``apb_paddr[1:0]`` and ``apb_pwdata[31:24]``), and
``req_data[31:30]`` are constant 0, as the sign-off configuration lists
them. The other inputs carry their gate area and partial metal areas in the
abstract, and each output its diffusion area.

The abstract has one obstruction over the whole die on each of Metal1 to
TopMetal1, so the chip routes nothing over the block below TopMetal2. The
chip's TopMetal2 may cross the block anywhere, signals included, and meets
the block from above only at the supply pins (see Supply).

Keep-out
~~~~~~~~

The chip keeps its cells, filler and decap cells included, at least 15.36 um
(32 sites) from the west and east edges of the block and 15.12 um (four
rows) from the north and south edges. In that ring it uses Metal1 to
TopMetal1 only for routes to the block's pins. The ring is as wide as the
block's own margin between its pins and its rows, for these reasons:

- The block's signal wires come to within 0.9 um of the die edge on
  Metal1 to Metal3 at all four edges and on Metal4 and Metal5 at the west,
  north and south edges (final DEF). Only the east edge keeps clear on
  Metal4 and Metal5, by 141 um. The abstract shows them only as the full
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

Power
~~~~~

Sign-off computes the block's power from the activity of the workload run
(sustained resampling) on the final netlist, in function at the typical
corner, and holds it to the goal of its configuration (layout flow note,
Power). The workload is the worse of the two cases that the requirements
name, as the netlist power comparison of ``make gls-power`` in the last row
shows:

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
   * - power at the workload (``power_mw``)
     - 83.96
   * - clock network (``clock_power_mw``)
     - 8.678
   * - banks (``macro_power_mw``)
     - 41.905
   * - leakage, of it decap (``make breakdown``)
     - 0.035, 0.022
   * - netlist comparison, workload against all-macro BIST
     - 79.7, 61.4

Release 1.4 draws 0.22 mW more than release 1.3 (83.74 mW), most of it in
the registers and logic, so a supply budget set from 1.3 must be raised to
this figure. Every sign-off power figure of 1.4 stays below that of release
1.1 (86.16 mW), whose layout release 1.2 kept, so a budget set from either
of those still covers the block (``runs/release_1_3.rst`` gives the figures
of 1.1 and 1.3).

IR drop
~~~~~~~

The requirement is a static drop of at most 2% of the supply on each rail at
1.25 times the power of the worse of sustained resampling and all-macro BIST.
Sign-off computes the drop at the workload's own power (see Power) and holds
it to 1.6% (sign-off limits). That is the same bar, since 2% at 1.25 times
the power is 1.6% at the power itself. Static drop is linear in current, so
we scale each rail's sign-off figure from the recorded run by 1.25:

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off, at the workload
     - 1.25 times, 105.0 mW
     - Left to the chip of 2% (24 mV)
   * - ``VDD``
     - 0.4765% (5.72 mV)
     - 0.596% (7.15 mV)
     - 1.404% (16.9 mV)
   * - ``VSS``
     - 0.4100% (4.92 mV)
     - 0.513% (6.15 mV)
     - 1.487% (17.8 mV)

The last column is what the chip's grid may drop on each rail from its supply
down to the block's tap pins. The block draws about 70 mA on each rail at the
workload (at 1.20 V) and about 87 mA at 1.25 times. The split assumes that
the five pins of a rail sit at about the same voltage, as sign-off's ideal
sources did.

Decoupling
~~~~~~~~~~

The block holds its own decap, 1.0 nF at the typical corner (0.95 nF slow,
1.04 nF fast) in 26,643 ``sg13g2_decap_8`` and 3,061 ``sg13g2_decap_4``
cells, 29,704 cells and 360,603 um2 in all (final DEF and
``make hold-check``). They stand in the standard-cell rows where the static
drop of ``VDD`` is highest, 59% of them in the west strip, and were placed
before detailed routing, so that the router kept its wires clear of them.
At the workload the block draws about 595 pC a ``clk_core`` cycle (the
workload's power times 8.5 ns over 1.2 V). If the decap alone supplied a
tenth of that charge, the local droop would be 59.5 mV (5.0% of the
supply). The capacitance per cell is an estimate from the kit's transistor
netlist and models (``make decap-capacitance``, layout flow note, Decap),
taken here times the cells of the final DEF. The decap's leakage at the
typical corner is given under Power, and at the fast corner it is 83 uW.

The chip has no sites inside the block and needs to add no decap over it.
The chip's own decap stays out of the keep-out ring, for the reason given
under Keep-out. The block holds no metal fill, and the density rules were
not run at its sign-off, so fill and density over its area are left to the
chip.

Clocks
------

The three clocks ``clk_core``, ``apb_clk`` and ``tck``, their periods and
their resets are those of the interface specification (Clocks and resets).
They are mutually asynchronous, and the chip must assume no phase or
frequency relation between them. Every crossing is synchronized inside the
block, by a two-stage synchronizer or as a held word qualified by a
synchronized toggle, so the chip needs no synchronizer of its own for the
block's sake. Each toggle pair of the register file is reset by one domain
on both sides, through two reset synchronizers that carry ``rst_core_n``
into ``apb_clk`` and ``apb_rst_n`` into ``clk_core``, so a reset of one
domain never changes a word that the other may be loading. The block was
signed off at the specified periods with 0.25 ns of setup and 0.05 ns of
hold uncertainty. A clock may run slower, but none was timed faster.

A slower ``clk_core`` has one bound: its period must not exceed four
``tck`` periods (interface specification, Clocks and resets). Two MBIST
start requests can come five ``tck`` periods apart, and the core's
two-stage synchronizer must take the start level between them. That needs
one ``clk_core`` period plus the flops' setup and hold, so four ``tck``
periods leave one ``tck`` period of margin. The configuration and status
crossings hold each level until the other side has acknowledged it, so
``apb_clk`` sets no bound.

``clk_core`` enters at the southwest corner, where its tree starts at the
core test clock mux (layout flow note, Clock tree). ``apb_clk`` enters on
the west edge at y = 136.08 um and ``tck`` on the south edge
at x = 599.04 um. The chip's clock tree must balance the block's insertion
delay with its own registers on the same clock. The port budgets count from
the mean clock arrival at the block's registers, so that arrival is the
insertion delay to balance:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
     - Source
   * - ``clk_core``, mean arrival
     - 2.27
     - 1.45
     - 0.98
     - sign-off, recorded run
   * - ``clk_core``, earliest to latest register
     - 2.142 to 2.473
     -
     - 0.899 to 1.077
     - ``make clock-check``, recorded run
   * - ``clk_core``, skew
     - 0.331
     -
     - 0.178
     - ``make clock-check``, recorded run
   * - ``clk_core``, bank clock pins
     - 2.171 to 2.372
     -
     - 0.941 to 1.024
     - ``make clock-check``, recorded run
   * - ``apb_clk``, mean arrival
     - 0.85
     - 0.55
     - 0.38
     - sign-off, recorded run
   * - ``tck`` in function and memory test, mean arrival
     - 2.29
     - 1.46
     - 0.99
     - sign-off, recorded run
   * - ``tck`` in shift and capture, mean arrival
     - 2.42
     - 1.54
     - 1.04
     - sign-off, recorded run
   * - ``tck`` in shift and capture, mean arrival at the TAP, core and APB
       registers
     - 2.410, 2.542, 2.525
     -
     - 1.044, 1.090, 1.090
     - ``make test-clocks`` on the release 1.4 layout

The clock check reads each corner's own parasitics. Release 1.4's clock
trees were built anew, so a chip tree balanced to the insertion of release
1.3 or 1.3.2 must be checked again against these figures. Release 1.3's
mean ``clk_core`` arrival was 2.20, 1.41 and 0.96 ns at slow, typical and
fast, so it is now 0.07 ns later at the slow corner and 0.03 ns later at
the fast one. The mean ``tck`` arrival in shift and capture is 0.07 ns
later at slow (2.35 ns in 1.3). ``runs/release_1_3.rst`` gives the figures
of 1.3.

The registers on port paths lie close to the mean. At the slow corner of the
recorded run the widest spread from it was 0.098 ns for ``clk_core`` (178
port registers), 0.012 ns for ``tck`` in function (12) and 0.008 ns for
``apb_clk`` (105), by sign-off's clock checks. The ``clk_core`` insertion
falls to less than half from the slow to the fast corner, so a chip tree
that matches it at one corner must be checked at the other, or the
difference comes out of the port budgets.

In shift and capture ``tck`` reaches every register through the two test
clock muxes. These are plain multiplexers (``sg13g2_mux2_2``, architecture
note, Units), so ``test_mode`` must change only while all three clocks are
held low. Each test clock tree is padded at its own input (layout flow note,
Clock tree). Routed, the three trees lie within 0.132 ns of each other at
the slow corner, the core tree last, and within 0.046 ns at the fast one,
where the core and APB trees are level (``make test-clocks`` on the release
1.4 layout). Every chain link from one tree to the next passes through a
lockup latch and keeps over 25 ns of hold. The worst hold on the other
paths between trees in shift and capture is 0.128 ns, from the core to the
APB registers at the fast corner, and the worst hold path of shift and
capture keeps 0.1045 ns (see Port timing).

Port timing
-----------

The block was closed to the budgets below, which the functional constraints
give by interface. An input budget is the time the chip may take from the
clock edge at the block's registers to valid data at the pin, and the data
must not change before that edge (minimum input delay 0). An output budget
is the time left to the chip after the pin. The block's output is then valid
no later than the period, less the budget and the setup uncertainty (see
Clocks), after that edge, and it does not change before the edge. The block
was timed with a ``sg13g2_buf_4`` driving each input, 10 fF on each output
and 5% derates on cells and nets (early 0.95, late 1.05).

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
to the next rising edge. Sign-off's worst slacks in the recorded run are
0.7219 ns of setup in function at the slow corner, and 0.1102 ns of hold in
function and 0.1045 ns in shift and capture, both at the fast corner. Hold
margins at the inputs are the smallest of the block. Both worst hold paths
run from an input, ``fill_tid[2]``, to its register, against ``clk_core`` in
function and against ``tck`` in shift and capture. The chip logic that
drives the block's inputs in test should therefore be clocked by ``tck``
and balanced to the shift-mode arrival (see Clocks).

Hold cells
~~~~~~~~~~

The routed repair of release 1.4 pads hold to 0.13 ns
(``runs/closure_1_4.rst``), and the block holds 2,732 hold cells, 27,147 um2
or 3.3% of the cell area (``make hold-check``). The bank inputs, whose
address hold at the fast corner is longer than a flop's clock to output
(layout flow note, Hold cells), take 1,210 of them and 0.337 mW of their
0.388 mW. Test-mode paths take 1,443, of which 1,196 are ``sg13g2_buf_1``.
Hold repair may use the kit's delay cells ``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1`` beside buffers.
``make breakdown`` on the release 1.4 layout counts the hold cells by step,
master and endpoint class.

The delay cells are plain cells of the kit's standard-cell library, with
their Liberty, LEF, GDS, CDL and Verilog views in the kit, and the kit's
Liberty files do not mark them ``dont_use``. The netlist view instantiates
897 of them (585 ``sd3_1``, 196 ``sd2_1`` and 116 ``sd1_1``): 820 of the
2,732 hold cells, two pads of the APB test clock tree, and 75 port buffers
and other repair cells that the repairs changed into delay cells. Our flow
keeps them ``dont_use`` outside hold repair (``DONT_USE_CELLS`` in the
Makefile), and a chip flow may do the same for its own logic, because
``dont_use`` only limits what an optimizer puts in. Every chip step that
reads the block's netlist, such as test timing on the netlist and SPEF
views, netlist simulation or LVS into the block, must load the kit's views
of these cells as of any other cell, and no chip step may resize or remove
them.

Timing models
-------------

The chip times each mode of the block with that mode's library. Every file
holds one cell, ``icefish_gce``, in a library of the file's name
(``icefish_gce_func_slow`` and so on), so the chip swaps libraries by mode
and keeps its netlist. Each model is written from the sign-off mode's own
constraints and a small file of the views' own, which the model and check
sessions read after them and sign-off never reads:

.. list-table::
   :header-rows: 1

   * - Mode
     - Models
     - Views' own constraints
     - Arcs at each corner
   * - ``func``
     - ``icefish_gce_func_*``
     - false path from ``rst_core_n``, ``apb_rst_n`` and ``trst_n``
     - 304 setup, 304 hold, 356 clock to output
   * - ``mbist``
     - ``icefish_gce_func_*``
     - as ``func``
     - the ``func`` arcs, table for table
   * - ``shift``
     - ``icefish_gce_shift_*``
     - ``scan_en`` free, at its port budget against ``tck``
     - 308 setup, 308 hold, 4 recovery, 4 removal, 388 clock to output,
       32 combinational
   * - ``capture``
     - ``icefish_gce_capture_*``
     - none
     - 304 setup, 304 hold, 4 recovery, 4 removal, 356 clock to output

In ``func`` the synchronous inputs have setup and hold to their own clock
(the grid, fill and output ports and ``req_ready`` to ``clk_core``, the APB
inputs to ``apb_clk``, and ``tms``, ``tdi`` and ``scan_in`` to ``tck``), and
each output has its clock to output on the rising edge of its clock, ``tdo``
on the falling edge of ``tck``. In ``shift`` and ``capture`` every port is
timed against ``tck``. The arcs start at the block's clock pins, so they
contain the insertion delay. Every model also holds the minimum period and
pulse width of its clocks.

We write ``mbist`` models too, and ``make model-same`` compares them with the
``func`` models table by table at each corner. They were equal to the last
printed digit (1,347 tables at each corner), so the memory test's case
settings on the banks' ``BIST_EN`` pins change no arc at a port. ``mbist``
therefore has no models of its own. The chip uses ``func``'s, with
``icefish_gce_mbist.sdc`` as the mode's constraints.

Some ports have no arc in a mode. ``test_mode`` has none in any mode, and
``scan_en`` none in ``func`` and ``capture``, because sign-off holds them by
case analysis. ``scan_out[7:0]`` is then constant at 0 (``func``,
``capture``). The unused inputs ``apb_paddr[1:0]`` and ``apb_pwdata[31:24]``
and the constant outputs ``req_data[31:30]`` have none in any mode, nor do
``clk_core`` and ``apb_clk`` in the test modes, where the test clock muxes
select ``tck``.

Model check
~~~~~~~~~~~

``make model-check`` compares every arc of every model (checks, clock to
output and combinational) with the block's own timing of the same path
under the same constraints, at the model's corner with its parasitics. The
block is timed by arc type, so a recovery arc is compared with the
recovery check of the block and never with a setup. An arc fails when it
differs by more than 10 ps. A clock to output or combinational arc may
instead meet the block's timing without the derates, which the chip applies
(see Derates). No exception excuses a check arc. The check also fails on a
model arc that the mode's constraints do not time (a port against a clock
that its port delay does not name), on a port that the mode times without
an arc in the model, on any arc of a reset pin in ``func`` and ``mbist``,
and on a reset pin in ``shift`` or ``capture`` whose checks are not
recovery and removal. Each model must also read in the open timer without a
warning (``make model-read``).

Each table is compared at two kinds of point:

- the constraints' own, zero input slew and the 10 fF load of every output,
  where the table is interpolated;
- the ends of the table's own index, that is its smallest and largest input
  slew by its smallest and largest load, or for a check its smallest and
  largest related-pin slew by its smallest and largest slew of the
  constrained pin. The block is timed at four points that hold every pair of
  ends of clock slew, data slew and load, and each table corner is compared
  with the point that matches it. The smallest load of a table is the model
  pin's own capacitance, so the block's port then carries no load. At the
  same points the largest and smallest output transition over a port's
  arcs are compared with the block's late and early slew at the port.

Each pin's capacitance must also be within 1 fF of the block's: an input's
that of its whole net, an output's that of the net's wire alone.

Run by ``make views`` on the release 1.4 layout, every mode passed with no
fault at either kind of point. The largest differences, model against
block, at the table corners were (ps; clock to output and combinational
without derates where that is the closer):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Recovery, removal
     - Clock to output
     - Combinational
   * - ``func``
     - slow, typ, fast
     - 5.9, 5.3, 4.1
     - 5.6, 4.9, 3.5
     - none
     - 5.3, 1.9, 1.7
     - none
   * - ``shift``
     - slow, typ, fast
     - 5.9, 5.3, 4.1
     - 5.6, 4.9, 3.5
     - 0.0, 0.0, 0.1
     - 6.8, 3.7, 2.5
     - 1.3, 1.1, 1.0
   * - ``capture``
     - slow, typ, fast
     - 5.9, 5.3, 4.1
     - 5.6, 4.9, 3.5
     - 0.0, 0.0, 0.1
     - 5.8, 3.5, 2.4
     - none

At the constraints' point the largest differences were 5.9 ps on checks
and 4.8 ps on delays without derates. The output slews were within 0.1 ps
in every mode and corner (1,424 to 1,552 per corner), and the pin
capacitances within 0.05 fF. The log of ``make views`` gives every figure
by mode and corner.

The model writer keeps an input's own wire delay at its zero-slew value at
every slew, while the block's late wire delay grows with the slew (layout
flow note, Hand-off views). Every table whose variable is an input's slew
therefore holds that growth, as the block times it. In release 1.4 the
correction reaches 24.2 ps at the slow corner (setup of ``scan_in[2]``).
Without it the setup tables would be optimistic by that much at the
largest slew.

Before each run the check must fail on seven bad models, each on its own
fault alone: a ``func`` model that keeps a setup arc on ``rst_core_n``, a
``shift`` model whose recovery arc of ``rst_core_n`` is typed setup, a
``shift`` model with the late rising arc from ``scan_en`` to ``scan_out[0]``
100 ps slow, a typical ``func`` model whose rising setup of ``apb_psel``
is 100 ps late, a slow ``func`` model whose late rising clock to
``out_tvalid`` is 100 ps late at the largest clock slew and load alone,
which must pass the comparison at the constraints' point, and a slow
``func`` model whose rising transition at ``out_tvalid`` is 100 ps slow at
the largest load alone, and a ``func`` model whose ``apb_psel`` pin is
10 fF heavier than its net. The comparison of
``mbist`` with ``func`` must fail on a table raised by 1 ps, and the read
check on a model with an arc from a pin that does not exist.

Resets in function
~~~~~~~~~~~~~~~~~~

In ``func`` and ``mbist`` each reset is asserted asynchronously and released
through a two-stage synchronizer in each clock domain that it resets, so the
chip times nothing to the pin, and the models carry no arc on
``rst_core_n``, ``apb_rst_n`` or ``trst_n``. Timing from the pins is cut in
the model and check sessions alone, by a false path, since the model writer
ignores ``set_disable_timing`` on a port. Sign-off keeps its bounds. The
chip must provide the following:

- A source free of glitches for each reset pin, since any low pulse resets
  the domain.
- The assertion length of the interface specification (Clocks and resets).
- Nothing for the paths inside. Sign-off bounds each pin to its synchronizers
  with ``set_max_delay -ignore_clock_latency`` and no hold check (see
  Exceptions and case settings), and times the synchronizers' outputs to
  every register as ordinary paths of their clocks.

``apb_pready`` is the output of the register ``access_ready``, which the
synchronized APB reset clears at once, so ``apb_pready`` falls as soon as
``apb_rst_n`` is asserted. The ``func`` model has no arc for this either,
and the chip's APB fabric must not sample ``apb_pready`` while ``apb_rst_n``
is low. A transfer whose setup phase the block samples at the edge that
releases its APB domain gets one wait state, and one begun earlier in reset
completes at the second rising edge after that edge (interface
specification, APB registers).

Resets in test
~~~~~~~~~~~~~~

In ``shift`` and ``capture`` the synchronizers are bypassed and each reset
pin reaches its registers directly, so it carries recovery and removal to
``tck``. The model writer types every check as setup or hold, so a project
script (``flow/retype_resets.py``) retypes the reset pins' arcs after
writing, and the check compares them with the block's own recovery and
removal. The arcs are equal in the two modes:

.. list-table::
   :header-rows: 1

   * - Reset pin, arc to ``tck`` (ns)
     - Slow
     - Typical
     - Fast
   * - ``rst_core_n`` recovery, rising edge
     - 5.244
     - 3.085
     - 1.920
   * - ``rst_core_n`` removal, rising edge
     - 1.248
     - 0.811
     - 0.565
   * - ``apb_rst_n`` recovery, rising edge
     - 0.189
     - 0.026
     - -0.069
   * - ``apb_rst_n`` removal, rising edge
     - 1.772
     - 1.124
     - 0.760
   * - ``trst_n`` recovery, rising edge
     - -0.426
     - -0.319
     - -0.250
   * - ``trst_n`` removal, rising edge
     - 1.174
     - 0.786
     - 0.565
   * - ``trst_n`` recovery, falling edge
     - -0.480
     - -0.367
     - -0.276
   * - ``trst_n`` removal, falling edge
     - 0.857
     - 0.608
     - 0.437

Through the bypass ``apb_rst_n`` clears ``access_ready`` and so
``apb_pready``. The block's timing does not pass through a register's clear,
so the test models carry no arc from ``apb_rst_n`` to ``apb_pready``, where
release 1.3's carried a combinational one, and ``apb_pready`` has clock to
output arcs from ``tck`` instead. A tester changes the resets only while
``tck`` is held low, as the interface specification asks, which meets these
arcs with a wide margin at the ``tck`` period.

Scan enable
~~~~~~~~~~~

The ``shift`` models are written with ``scan_en`` free against ``tck`` at
the scan pins' budget (see Port timing), so they carry its setup and hold to
``tck`` and its combinational arcs to ``scan_out[7:0]``, since each scan
output is the chain's last bit gated with ``scan_en``:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` arc (ns)
     - Slow
     - Typical
     - Fast
   * - setup to ``tck`` rising, worse edge of the data
     - 0.838
     - 0.489
     - 0.296
   * - hold to ``tck`` rising, worse edge of the data
     - 1.541
     - 0.989
     - 0.680
   * - setup to ``tck`` falling (the ``tdo`` register)
     - -0.869
     - -0.550
     - -0.360
   * - hold to ``tck`` falling
     - 1.302
     - 0.833
     - 0.544
   * - to ``scan_out[7:0]``, shortest and longest
     - 1.049 to 2.488
     - 0.598 to 1.462
     - 0.370 to 0.880

The chip takes ``scan_en``'s transitions between shift and capture from the
``shift`` models. The ``capture`` models hold it at 0, as sign-off does.
Sign-off's own modes keep ``scan_en`` constant, and the flow times its
transition against ``clk_core`` (4.25 ns in ``flow.sdc``, layout flow note,
Constraints), so the block's timing of it against ``tck`` rests on these
models and their check alone. The flat ``shift`` constraints hold
``scan_en`` at 1, as sign-off did.

Derates
~~~~~~~

The check arcs carry the derates that the block's own sign-off applies (see
Port timing) and match the block within the figures of Model check. The
clock to output and combinational arcs leave them out, so each reads below
the block's late delay and above its early one by the derate (for example
``apb_pready`` rising at slow, 1.708 ns in the model against 1.793 ns in
the block). The chip's timer must apply the same early and late derates to
these arcs.

Exceptions and case settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
     - shift, capture (free in the ``shift`` models)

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
  from a static source, because the ``func`` models do not time them.
  ``scan_in`` is best held at 0 in function too, although its arcs to
  ``tck`` are timed.
- The resets, as above.
- ``test_mode`` as 1 in shift and capture, and ``scan_en`` as 0 in capture.

Resets
------

The reset rules are those of the interface specification (Clocks and
resets, Test access port, and Resets of one domain). For the chip they come
to the following:

- At power-on all three resets are asserted together, and they may then be
  released in any order. The TAP has no power-on reset of its own, and a
  core released before the TAP has been reset can take an unknown TAP state
  as a start request and run MBIST once. The netlist reset check keeps this
  order as a listed miss (test structure note, Reset order).
- After power-on each reset may be applied alone. The fetch DMA must be
  reset with ``rst_core_n``, and a started MBIST run goes on through a
  ``trst_n``.
- The APB fabric must follow ``apb_pready`` also right after ``apb_rst_n``
  rises, since a transfer that meets the release waits for it (see Resets
  in function).
- After ``trst_n`` rises, the host holds ``tms`` at 1 for the ``tck`` edges
  that the specification asks (Test access port).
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

Each of the 7,318 flip-flops is a scan flop in one of eight chains. A tester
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
     - clock
     - clock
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

The test modes were timed with ``tck`` at its period in the interface
specification (Clocks and resets). While ``test_mode`` is 1 the test clock
muxes take ``tck`` to every register, so ``clk_core`` and ``apb_clk`` are
ignored and may keep running. The test enable of each clock gate is
``scan_en``, and ``scan_out[k]`` is the last bit of chain k gated with
``scan_en``. A chain takes one ``tck`` cycle per flop from ``scan_in`` to
``scan_out`` (test structure note, Test clocking).

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
   * - 0, 2, 4
     - 914 each
     - 2 each
   * - 1
     - 915
     - 2
   * - 3
     - 916
     - 1
   * - 5, 6, 7
     - 915 each
     - 1 each

The lengths and the 12 lockup latches are those of the chain check in the
recorded run, and its chain map gives the latches of each chain. Each chain
begins at a rising-edge TAP register and runs through the TAP tree, then the
core tree and, in chains 0 to 2, last the APB tree. Chain 4 holds the
falling-edge ``tdo`` register as its second bit. The lockup latches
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

Release 1.4 was placed and stitched anew, so its chains and its chain map
come from its own netlist and differ from those of every earlier release.
Patterns made from an earlier netlist do not apply to it, and ATPG must take
the netlist view and chain map of release 1.4.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- on all sixteen banks at once, at speed on
``clk_core`` in function (``test_mode`` and ``scan_en`` at 0). It is started
and read through the TAP:

1. Assert all three resets together and release them, with ``clk_core`` and
   ``tck`` running, and hold ``tms`` at 1 after ``trst_n`` rises (see
   Resets).
2. Shift ``MBIST_START`` into the instruction register, then 1 into its
   one-bit data register. Update-DR issues the start request.
3. Shift ``MBIST_LOG`` into the instruction register and read the 32-bit log
   by Capture-DR and Shift-DR until ``BUSY`` is 0 and ``DONE`` is 1. The
   first Capture-DR must come at least four ``clk_core`` periods plus four
   ``tck`` periods after the rising edge that leaves the Update-DR of step 2.
   Going from that Update-DR straight through the instruction scan takes
   eleven ``tck`` periods, enough while the ``clk_core`` period is at most
   1.75 ``tck`` periods. With a slower ``clk_core``, stay in Run-Test/Idle
   after the Update-DR; nine ``tck`` cycles there cover the slowest
   ``clk_core`` allowed, four ``tck`` periods.
4. ``FAIL`` at 0 is a pass, so a passing log reads 0x00000001. A failing log
   gives the first failing macro, address, bit and march element.

The instructions and the log's fields are given in the interface
specification, section Test access port, and the start sequence with its
drain of the traffic and the bound on a run's length in section Memory
BIST. The same log can be read over APB at ``MBIST_LOG`` (section APB
registers). The architecture note (Memory BIST) derives a run's length in
``clk_core`` cycles. A second run in the same core reset starts with
``DONE`` already 1, so the host should see ``BUSY`` at 1 before it takes a
log as final. A run leaves every slot FREE and ``STORE_CLEARED`` set.

A core reset ends a run at any point. The banks' ``BIST_MEN`` falls at
once and their ``BIST_EN`` two ``clk_core`` edges later, so a reset in the
middle of a March element never changes ``BIST_EN`` while a port is
enabled. The reset also clears the log, and a TAP capture of
``MBIST_LOG`` that meets its assertion can return a mix of the old log and
0. The copy read over APB is always one consistent snapshot (interface
specification, Test access port).

Spare cells
-----------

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
is more than 243 um from a cluster's centre (``make spare-check``).

.. list-table::
   :header-rows: 1

   * - Cluster
     - x (um)
     - y (um)
   * - ``w00``
     - 157.9 to 217.4
     - 223.0 to 245.7
   * - ``w01``
     - 134.9 to 188.6
     - 533.0 to 555.7
   * - ``w02``
     - 137.8 to 186.2
     - 869.4 to 892.1
   * - ``w03``
     - 163.2 to 211.7
     - 1,164.2 to 1,179.4
   * - ``w10``
     - 421.9 to 478.1
     - 204.1 to 230.6
   * - ``w11``
     - 441.6 to 497.3
     - 533.0 to 555.7
   * - ``w12``
     - 406.6 to 458.4
     - 873.2 to 895.9
   * - ``w13``
     - 445.9 to 497.3
     - 1,183.1 to 1,205.8
   * - ``n00``
     - 728.6 to 772.8
     - 1,205.8 to 1,228.5
   * - ``n10``
     - 1,026.2 to 1,070.4
     - 1,243.6 to 1,258.7
   * - ``n20``
     - 1,328.6 to 1,372.8
     - 1,224.7 to 1,239.8
   * - ``n30``
     - 1,586.4 to 1,636.8
     - 1,251.2 to 1,270.1
   * - ``n40``
     - 1,852.3 to 1,905.1
     - 1,236.1 to 1,258.7
   * - ``n50``
     - 2,139.8 to 2,193.1
     - 1,194.5 to 1,217.2
   * - ``s00``
     - 736.8 to 787.7
     - 442.3 to 464.9
   * - ``s10``
     - 1,004.6 to 1,060.8
     - 446.0 to 468.7
   * - ``s20``
     - 1,291.7 to 1,336.3
     - 472.5 to 491.4
   * - ``s30``
     - 1,551.4 to 1,601.3
     - 468.7 to 491.4
   * - ``s40``
     - 1,814.4 to 1,865.8
     - 461.2 to 480.1
   * - ``s50``
     - 2,166.7 to 2,210.9
     - 480.1 to 495.2

``build/flow/reports/spare_clusters.csv`` gives the same boxes for a build.

Release 1.4 uses no spare cell (``make spare-check``), so every cluster is
complete. Fifteen tie nets were routed with a Metal4 jog (Via3 and Metal4
wiring in the final DEF), so a spare on one of them can be used only with a
change on Via3 and Metal4. The metal-only patch of ``make chip-code`` leaves
these spares alone:

.. list-table::
   :header-rows: 1

   * - Tie net
     - Spares on it
   * - ``spare_n30_low_1``
     - the nor2 cells of ``n30``
   * - ``spare_n30_low_2``, ``_3``
     - the inverter, a21oi and a22oi cells of ``n30``
   * - ``spare_n30_low_5``
     - the mux2 and buf_4 cells of ``n30``
   * - ``spare_n40_low_2``, ``_3``
     - the inverter, a21oi and a22oi cells of ``n40``
   * - ``spare_s00_low_6``
     - ``spare_s00_dfrbp_1_0`` to ``_2``
   * - ``spare_s30_low_3``
     - the a22oi cells of ``s30`` and ``spare_s30_a21oi_1_1``
   * - ``spare_w02_low_3``
     - the a22oi cells of ``w02`` and ``spare_w02_a21oi_1_1``
   * - ``spare_w11_low_0``
     - the nand2 cells of ``w11``
   * - ``spare_w11_low_2``, ``_3``
     - the inverter, a21oi and a22oi cells of ``w11``
   * - ``spare_w12_low_0``
     - the nand2 cells of ``w12``
   * - ``spare_w12_low_5``
     - the mux2 and buf_4 cells of ``w12``
   * - ``spare_w13_low_3``
     - the a22oi cells of ``w13`` and ``spare_w13_a21oi_1_1``

Metal-only changes
------------------

Release 1.4 is not a metal-only revision. Its ``IDCODE`` constant is set in
the RTL, and every mask of the block is new. Release 1.2 was the metal-only
revision of release 1.1, which connected four spares of ``w12`` to raise the
``IDCODE`` version. The chip receives the layout of release 1.4, which
contains none of 1.2's metal changes. The ``IDCODE`` of each release is
listed in the interface specification (Test access port).

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
   * - 1.0, 1.1
     - ``a624050``, ``0c7259b``
     - laid out from the RTL
   * - 1.2
     - ``98545b6``
     - 1.1 with four spares of ``w12`` connected in metal
   * - 1.3, 1.3.1, 1.3.2
     - ``e7d9b74``, ``75978ca``, ``45f54e4``
     - new layout of 1.1's logic in 1.1's outline and pins
   * - 1.4
     - ``35f47d7``
     - new layout of the RTL with the reset repairs in 1.1's outline and
       pins

The chip's own code
~~~~~~~~~~~~~~~~~~~

The chip gives its own manufacturer code in metal, on the build of the
head, whose final DEF, GDS and netlist are release 1.4's, with

    make chip-code CHIP_MANUFACTURER=0xNNN

where ``CHIP_MANUFACTURER`` is the 11-bit manufacturer identity of
``IDCODE`` bits 11 to 1, in place of the placeholder of the interface
specification (Test access port). The version counts the layout revision
and stays 4 unless ``CHIP_VERSION`` asks for another. The command refuses a
code that release 1.0, 1.1, 1.2 or 1.3 reads (0x31CEF1E3 for 1.3), or that
the start already reads, and it starts only from release 1.4's final DEF,
GDS content and netlist, which must match the sums in
``eco/start_1_4.sha256`` (``9ef17923...``, ``8622a749...`` and
``5b80e26a...``). It patches spare cells of the nearest clusters, routes the
changed nets on Metal1 to Metal3 with every other wire held, and runs the
flow's final timing and a proof against a copy of the RTL that carries the
new value, in ``build/eco-chip`` (layout flow note, Metal-only revision).
The masks that change are Metal1, Via1, Metal2, Via2 and Metal3, and Via3
and Metal4 where a rerouted net had wiring there, since it loses that
wiring. The patch log and the route table name each such net, and
``CHIP_HOLD=--hold-upper-layers`` refuses such a patch instead.

The worst case, all fifteen version and code bits changed
(``CHIP_VERSION=0xB CHIP_MANUFACTURER=0x70E``, to 0xB1CEFE1D), was run once
on release 1.4's layout (``runs/eco_chip_code_1_4.rst``). It took 26
spares in clusters ``w13``, ``n00`` and ``w12`` and routed 55 nets on Metal1
to Metal3 alone, with five held nets released near the first route's one
violation, and the last route ended with no violation and no antenna fault.
The capture term ``net3683`` lost its Via3 and Metal4 wiring, so such a
code changes the Via3 and Metal4 masks too. Every slack stayed within
0.3 ps of 1.4's, and the final netlist was proved
equivalent to the changed RTL copy. The result is a new layout revision,
which needs its own sign-off configuration and run, and scan patterns
generated again from its netlist.

Left to the chip
----------------

- The chip's own ``IDCODE``, given in metal (see The chip's own code).
- Boundary scan. The block has no boundary-scan register, and ``EXTEST`` and
  ``SAMPLE/PRELOAD`` select bypass, so the chip treats it as having none.
- Metal fill and density on each layer over the block's area, on the merged
  GDS (see Decoupling).
- Antenna protection of the chip's nets into the block's inputs. The abstract
  gives each input's gate area and the metal inside, and the chip places any
  diode on its own side.
- ESD and pads. Each port is a core-level signal without protection, and a
  port that reaches a pad, such as the TAP and scan ports, takes the chip's
  pad cells.
- Static test control. ``test_mode`` and ``scan_en`` must be held at 0 in
  function by the chip's test controller or pads.
- The derates on the models' clock to output and combinational arcs, the
  resets' sources and lengths, and the choice of model by mode (see Timing
  models).
- The reset of the fetch DMA with ``rst_core_n``, and the grid node spacing
  limit of the interface specification (Grid packets) in the software that
  writes the grid.
- The order of the output tiles. The sustained rate of 67.2 Mpixel/s needs
  the tiles of one band in order along a tile row, and bands interleaved
  tile by tile over the same ground can fall below it (interface
  specification, Output stream and pixel value).
- The ``clk_core`` period bound of four ``tck`` periods (see Clocks), and
  the line-tile range of the grids between store flushes (interface
  specification, Source tiles and the tile request).

Not checked
-----------

- Dynamic supply drop and current density at the tap pins. Sign-off computed
  the static drop alone, with ideal sources.
- The models' tables inside their indexes, away from the constraints'
  point and the table corners that the model check compares, and their
  clock arcs (see Model check).
- The GDS against the abstract.
- The density rules on the block's GDS, and ATPG patterns and their fault
  coverage.
- The kit's extra DRC rules within the release run. They ran on their own
  on the release 1.4 GDS, 862 rules with no marker
  (``runs/drc_extra_rules_1_4.rst``).
