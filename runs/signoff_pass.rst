Whole sign-off run on the routed layout
=======================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` rebuilt the layout in
``build/flow`` from the committed scripts (stitching to GDS), ran the
project's scan, clock-tree and hold-area checks and the netlist simulations
on the final netlist, and then the whole sign-off run. It passed first at
``187d1dd``, with 2 ps of hold in the test modes, and again at ``50fd252``
after the hold repair learnt the test-mode scenes (``test_mode_hold.rst``).
Each took 24 minutes on 8 threads and ended:

.. code-block:: text

   SIGNOFF PASS icefish_gce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every group of the four modes passed. The figures below are from the
``report.json`` of both runs, and those of ``50fd252`` are recorded in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - ``187d1dd``
     - ``50fd252``
   * - setup slack, worst mode and corner (``func``, slow)
     - 0 or more
     - +0.319 ns
     - +0.343 ns
   * - hold slack, worst mode and corner (``shift`` and ``capture``, fast)
     - 0 or more
     - +0.002 ns
     - +0.028 ns
   * - hold slack in ``func``, fast corner
     - 0 or more
     - +0.033 ns
     - +0.045 ns
   * - ``clk_core`` latency at the slow corner
     - 3.0 ns
     - 2.19 ns
     - 2.18 ns
   * - clock skew (sign-off's figure, every clock)
     - 0.6 ns
     - 0.31 ns
     - 0.30 ns
   * - clock pin slew at the typical corner
     - 150 ps
     - 64 ps
     - 65 ps
   * - IR drop, fed at the five tap sites of each rail
     - 1.6%
     - 0.48% (5.8 mV)
     - 0.48% (5.8 mV)
   * - power of the sustained workload
     - reported
     - 86.0 mW
     - 86.0 mW, of which banks 41.9 mW and clock 10.4 mW
   * - DRC markers (main rules), router violations, LVS
     - none
     - 0, 0, clean
     - 0, 0, clean
   * - cells (logic, without fill and taps)
     - 64,000
     - 29,738
     - 29,738
   * - cell area
     -
     - 830,239 um2
     - 833,114 um2
   * - sustained and resident throughput
     - 67.2 and 117 Mpixel/s
     - 117.01 and 117.65 Mpixel/s
     - 117.01 and 117.65 Mpixel/s
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - line and branch coverage
     - 90%
     - 100%, 99.8%
     - 100%, 99.8%
   * - die and core
     -
     - 2,496.96 x 1,674.54 um, core 2,466.24 x 1,644.30 um
     - the same

What the run notes and leaves out
---------------------------------

- The kit's extra DRC rules did not run (``decks.extra_rules = false``, as at
  a release for a block of over 10,000 cells), and neither did the density
  rules. In the first whole run the extra decks 1 to 5 had written their
  reports with no marker before it was stopped (``signoff_first_full.rst``).
- The RTL comparison is a full proof except for 143 of 24,956 compare points
  in the bank rows' filter sums, which rest on 20,000 random cycles.
- Power leaves out glitches, since the activity comes from a run without
  cell delays.
- The reset crossings in ``shift`` and ``capture`` are taken on their written
  reason (scheme ``other``) and not verified.
- Three control mutants survive, each listed with its reason in the
  verification note: a status snapshot taken a few cycles early, a flag that
  the first edge in reset clears anyway, and a configuration word sent one
  hand-over early.

The project's own checks in the same target at ``50fd252``:

.. code-block:: text

   PASS 8 chains of 913, 913, 914, 913, 913, 914, 913, 914 flops (7307 in all), 11 lockup latches, each scan_out gated with scan_en
   PASS slow insertion 2.189 ns, skew 0.175 ns
   PASS fast insertion 0.952 ns, skew 0.085 ns
   PASS hold cells 4372 of 4372 named, 33617 um2 of 832995 um2 cell area (4.0%, limit 10%)
   listed miss: the core reset before any TAP reset leaves grid_tready and fill_tready unknown
   worse run: workload, 81.9 mW against mbist_pass 63.3 mW (1.29 times)

The worst hold slack is now 28 ps, on the input ``fill_tdata[40]`` in the
test modes at the fast corner. The flow's own timer reads hold about 19 ps
higher than sign-off in every mode, so a margin in the flow of 0.1 ns leaves
about 30 ps at sign-off. Test-mode hold at the slow corner is not repaired
by the flow, and sign-off reads it at 0.178 ns or more.
