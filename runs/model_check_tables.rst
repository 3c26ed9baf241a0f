Model check across each table
=============================

Until release 1.3.1 the model check compared each table of the timing
models at one point, the constraints' own zero input slew and 10 fF load.
A chip reads the tables at its own slews and loads, so the check now also
compares every delay and check table at the ends of its own index, against
the block timed at that slew and load under the same mode, corner and
parasitics, by the same 10 ps rule by arc type and with the same derates
(``2bfff81``). On the models of release 1.3.1 it failed, which made release
1.3.2 with corrected models (``45f54e4``). The figures below come from
``make views`` in the release 1.3.2 build (a clean clone of ``45f54e4``,
after ``make signoff``), where ``make start-check`` first passed on
release 1.3's DEF, GDS content and netlist, unless another run is named.

Points compared
---------------

Each table corner is a pair of index ends: smallest and largest input slew
by smallest and largest load for a delay table, and smallest and largest
related-pin slew by smallest and largest constrained-pin slew for a check.
A table with one variable has two corners. Every port's tables share their
ends, so ``checks/model_points.py`` writes each port's two ends from the
model, and one session per model times the block at four points:

.. list-table::
   :header-rows: 1

   * - Point
     - Clock ports
     - Data inputs
     - Outputs
   * - ``p1``
     - zero slew
     - zero slew
     - no load
   * - ``p2``
     - zero slew
     - largest slew
     - largest load
   * - ``p3``
     - largest slew
     - zero slew
     - largest load
   * - ``p4``
     - largest slew
     - largest slew
     - no load

The largest slew of a port is the last value of its own index, 2.33513 ns
(``scan_in[0]``) to 2.50729 ns (``tms``) at the slow corner (the writer ends a data input's index at the
pin's ``max_transition``). An output's load is the table's capacitance less
the model pin's own, so the smallest index is no load on the port and the
largest is 0.3 pF less the pin. A table's corner is compared with every
point whose slews and load match it within 0.00001, so a two-variable table
is compared once per corner and a one-variable table twice per end. The
constraints' own point is compared as before.

The output transition tables are compared at the same four points from
``c3ba4e4`` on. The block gives each output one late and one early slew,
the worst over its paths, so at each point the model's largest late
transition over the port's arcs is set against the block's late slew, and
its smallest early one against the early slew, by the same 10 ps rule.
From ``5a5f290`` on, the check also compares each model pin's capacitance,
at the constraints' point, with the block: an input's with the whole net of
the port, an output's with the net's wire alone (the constraints' 10 fF is
the chip's), within 1 fF.

Release 1.3.1's models
----------------------

The check of ``2bfff81`` run on the views of the release 1.3.1 build,
against the block times of the main build (whose final DEF, GDS content and
netlist passed ``make start-check``), passed the constraints' point and
failed 156 table corners in each mode, every one a setup table at the
largest slew of its constrained pin:

.. list-table::
   :header-rows: 1

   * - Mode
     - Largest setup difference, slow / typ / fast (ps)
     - Faults, slow / typ / fast
   * - ``func``, ``shift``, ``capture``, ``mbist``
     - 40.0 / 35.9 / 31.7
     - 56 / 56 / 44

.. code-block:: text

   FAIL func slow scan_in[7] tck setup_rise rise at related slew 0 slew 2.40126 (point p2) model -0.939 block -0.914 diff -0.025
   func slow corners: 3856 table corners of 964 arcs, 3856 comparisons at 4 points; largest difference by arc type:
     clock-to-output 5.6 ps, hold 5.8 ps, setup 40.0 ps; 56 faults; largest at scan_in[0] tck setup_rise rise at related slew 2.4848 slew 2.33513

The model was optimistic, its setup lower than the block's. Timing
``scan_in[7]`` against ``tck`` in a session of its own showed the cause.
The block's setup and the model's agree at zero slew and part from the
second index value on, by a difference that grows with the slew to 24.7 ps
and then stays. That is the change of the late delay of the port's own
wire, at its one load ``hold21644/A``:

.. list-table::
   :header-rows: 1

   * - Port slew (ns)
     - 0
     - 0.0966
     - 0.3294
     - 1.263
     - 2.40126
   * - block setup (ns)
     - -1.28730
     - -1.23768
     - -1.16236
     - -1.01674
     - -0.91425
   * - model setup (ns)
     - -1.2873
     - -1.25035
     - -1.1862
     - -1.04139
     - -0.93891
   * - late wire arrival at ``hold21644/A`` (ns)
     - 0.05570
     - 0.06838
     - 0.07954
     - 0.08036
     - 0.08036

The early arrival stayed at 0.0504 ns at every slew, and the hold tables
matched. The writer keeps the wire's zero-slew delay at every slew of the
table, where the block's late wire delay grows with the slew. The
``scan_in`` ports, whose pins carry 0.18 to 0.25 pF, differ most.

Fix
---

Release 1.3.2 keeps the writer's tables and adds that growth to them
(``flow/model_slews.tcl`` and ``.py``, layout flow note, Hand-off views):
for each input and each slew of its tables, a session of the model's mode
and corner reads the late and early arrival at the loads of the input's
wire against zero slew, with the derates for checks and without for delay
arcs. Setup, recovery and late delay tables take the largest late change,
and hold and removal tables lose the smallest early one. The entries at zero
slew are unchanged, so the constraints' point still compares the writer's
own figures. At each corner the step changed 304 tables of ``func`` and
``mbist``, 310 of ``capture`` and 330 of ``shift``, the largest by 40.0,
35.9 and 31.7 ps at the slow, typical and fast corners (``scan_in[0]``).

Release 1.3.2's models
----------------------

Every mode passed at both kinds of point. The largest differences, model
against block, at the table corners (ps; clock to output and combinational
without the derates where that is the closer, as the rule allows):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Recovery
     - Removal
     - Clock to output
     - Combinational
     - Faults
   * - ``func`` slow
     - 7.8
     - 5.8
     - 
     - 
     - 5.6
     - 
     - 0
   * - ``func`` typ
     - 6.8
     - 6.2
     - 
     - 
     - 2.1
     - 
     - 0
   * - ``func`` fast
     - 7.2
     - 4.7
     - 
     - 
     - 1.6
     - 
     - 0
   * - ``shift`` slow
     - 7.8
     - 5.8
     - 0.0
     - 0.0
     - 6.4
     - 3.6
     - 0
   * - ``shift`` typ
     - 6.9
     - 6.2
     - 0.0
     - 0.0
     - 3.4
     - 1.0
     - 0
   * - ``shift`` fast
     - 7.2
     - 4.7
     - 0.0
     - 0.0
     - 2.4
     - 1.0
     - 0
   * - ``capture`` slow
     - 7.8
     - 5.8
     - 0.0
     - 0.0
     - 5.8
     - 0.9
     - 0
   * - ``capture`` typ
     - 6.9
     - 6.2
     - 0.0
     - 0.0
     - 3.4
     - 0.5
     - 0
   * - ``capture`` fast
     - 7.2
     - 4.7
     - 0.0
     - 0.0
     - 2.4
     - 0.6
     - 0
   * - ``mbist`` slow, typ, fast
     - as ``func``
     - as ``func``
     - 
     - 
     - as ``func``
     - 
     - 0

Table corners per corner: 3,856 in ``func`` and ``mbist`` (964 arcs),
4,176 in ``shift`` (1,044 arcs) and 3,888 in ``capture`` (972 arcs), each
compared once. The largest setup difference in ``func`` at every corner is
``apb_paddr[11]`` against ``apb_clk`` at the largest clock slew and zero
data slew. At the
constraints' point the figures are those of release 1.3.1: 7.8 ps on checks
and 4.6 ps on delays without derates (``runs/release_1_3_1.rst``). The
``mbist`` models equal ``func``'s in every table (``make model-same``), and
the open timer reads all twelve without a warning.

``make views`` at ``c3ba4e4`` in the main build, where ``make start-check``
passed and the models were byte for byte those of the release 1.3.2 build,
gave the same figures and compared the output slews as well: 1,424 per
corner in ``func``, ``capture`` and ``mbist`` and 1,552 in ``shift``, every
one within 0.1 ps at every corner, with no fault. ``make views`` at
``5a5f290`` gave the same again, and every pin capacitance within 0.05 fF of
the block's net in every mode and corner.

Bad models
----------

Each bad model fails on its own fault alone. The first new one is a slow ``func``
model whose late rising clock to ``out_tvalid`` is 100 ps late in the last
entry of its table alone, at the largest clock slew and load:

.. code-block:: text

   make_bad: out_tvalid rising_edge cell_rise from clk_core raised by 0.1 ns at its last value in .../bad_corner_late.lib
   FAIL func slow out_tvalid clk_core max_rise rise at input slew 2.50726 load 0.3 (point p3) model 4.787 block 4.917 diff -0.129, without the derates block 4.682 diff +0.105
   FAIL func timing models against the block at the constraints' slews and loads and at each table's corners: 1 faults over 10 ps

and the same model at the constraints' point alone (``--present-only``):

.. code-block:: text

   PASS func timing models against the block at the constraints' slews and loads: 0 faults over 10 ps

The four earlier bad models now also fail at the table corners of their
arc, and nowhere else: the typical ``apb_psel`` setup 100 ps late at the
constraints' point and all four corners, the ``scan_en`` to ``scan_out[0]``
arc 100 ps slow at the point and all four corners (without derates +0.100
and +0.101), and the two reset models on their rules as before. From ``c3ba4e4`` a
seventh case, a slow ``func`` model whose late rising transition at
``out_tvalid`` is 100 ps slow in the last entry alone, at the largest load,
fails at the two points with that load and nowhere else:

.. code-block:: text

   FAIL func slow out_tvalid max_transition rise at point p2 model 1.975 block 1.875 diff +0.100
   FAIL func slow out_tvalid max_transition rise at point p3 model 1.975 block 1.875 diff +0.100

From ``5a5f290`` an eighth, a slow ``func`` model whose ``apb_psel`` pin is
10 fF heavier, fails on that pin alone:

.. code-block:: text

   FAIL func slow apb_psel capacitance model 0.0184 block 0.0084 diff +0.0100 pF

Not compared
------------

- The tables inside their indexes, other than at the constraints' point.
  Every index value of an input's slew was timed at the loads of its wire
  for the fix, but the whole arcs there were not.
- The clock arcs (minimum period and pulse width).
- An output transition table that is not the worst of its port's arcs at a
  point, since the block gives each output one slew by side.
- The derates of the delay arcs, which the models leave to the chip, as
  before.
- A point where a data input's slew and a clock's slew are both away from
  their ends.
