Release 1.1 layout: recorded sign-off run
=========================================

Release 1.1 lays out the frozen RTL of release 1.0 (``8910bac``) in the same
outline with decap and spare cells, and proves the final netlist against the
RTL. From a fresh clone of ``e0112b5`` and an empty build folder,
``make signoff SIGNOFF_ARGS="--record -j 8"`` built the layout, ran the
project's checks and netlist simulations and the whole sign-off, and wrote
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS icefish_gce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 38 minutes on 8 threads. Its final DEF equals, byte for byte,
that of the build in which the margins below were set, and ``strmcmp``
finds no difference between the two GDS files.

What changed from release 1.0
-----------------------------

- Twenty spare clusters of 26 cells and eight ties each are placed after
  global placement (layout flow note, Spare cells).
- 1.0 nF of decap is placed before detailed routing (layout flow note,
  Decap).
- ``make signoff`` proves ``6_final.v`` equal to the RTL with ``scan_en`` and
  ``test_mode`` at 0 (``make equivalence-final``).
- The final timing runs in OpenROAD on the DEF (run record Test port budget
  correlation).
- The routed repair margins rose from 0.37 to 0.6 ns for setup and from
  0.06 to 0.11 ns for hold.

Margins won back
----------------

The first build with spares and decap (``2587d83``, margins 0.37 and 0.06 ns)
ended at +0.4928 ns setup and +0.0684 ns hold in every mode, against +0.543,
+0.089 and +0.104 ns in release 1.0. Global placement is the same as in 1.0,
spares aside. Detailed placement then legalized the twenty clusters among the
registers of their tiles and moved 13,024 of 44,421 cells, 1,378 of them by
more than 5 um and none by more than 15.7 um. From there the tree and the
repairs took other choices.

The new worst setup path ran from ``u_grid_in.read_started`` to
``u_grid_in.cur_fp_line_max[14]``. In release 1.0 the repair at the tree
stage had given it ``inv_2`` and ``inv_4`` drivers and it kept 0.909 ns.
Here it kept ``inv_1`` drivers at fanouts of five to eight, and the launch
clock came 0.19 ns after the capture clock:

.. code-block:: text

                 release 1.0     first 1.1 build
   launch clock  2.3044          2.2435
   data arrival  9.2605          9.6502
   capture clock 2.0787          2.0579
   slack         0.9095          0.4928

Five endpoints lay below 0.55 ns and eleven below 0.6 ns. Hold moved the same
way: six functional endpoints were under 0.09 ns at the fast corner, where
release 1.0 had one. The routed repair reaches such endpoints where their
slack is known, so its margins were raised to 0.6 and 0.11 ns. The eco stage
then put in 2,313 hold cells (490 at the old margin) and changed 3,501 cells,
routed 5,813 nets again and left no router violation.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First 1.1 build (flow)
     - This run
   * - setup, ``func`` and ``mbist``, slow (ns)
     - +0.5428
     - +0.4928
     - +0.6209
   * - hold, ``func`` and ``mbist``, fast (ns)
     - +0.0892
     - +0.0684
     - +0.1132
   * - setup, ``shift`` and ``capture``, slow (ns)
     - +3.4692
     - +3.1966
     - +3.1944
   * - hold, ``shift`` and ``capture``, fast (ns)
     - +0.1036
     - +0.0684
     - +0.1095
   * - hold-buffer area
     - 4.8%
     - 4.6%
     - 6.1%

The test-mode setup figure is the ``trst_n`` recovery check at the
falling-edge ``u_tap.tdo`` register, with half a ``tck`` period. Its data
path is 0.24 ns longer than in release 1.0, because the first buffer behind
the ``trst_n`` port stayed an ``sg13g2_buf_1`` where 1.0's repair had sized it
to ``sg13g2_buf_16``. No repair times the test modes for setup, and 3.19 ns
remain of the 25 ns half period.

The flow's final timing now equals sign-off's on all sixteen figures
(``flow/correlation.py``: largest difference 0.0 ps).

The project's checks in the run:

.. code-block:: text

   PASS 8 chains of 913, 913, 914, 913, 913, 914, 913, 914 flops (7307 in all), 12 lockup latches, each scan_out gated with scan_en
   PASS slow insertion 2.327 ns, skew 0.233 ns
   PASS fast insertion 1.038 ns, skew 0.140 ns
   PASS hold cells 6912 of 6912 named, 52409 um2 of 856417 um2 cell area (6.1%, limit 10%)
   FIGURE spare_cells 680 spare_area_um2 9580
   FIGURE decap_cells 29650 decap_area_um2 360527
   PASS spare cells: 20 clusters, 680 cells with their ties, farthest register u_row0.g_bank\[3\].data_q\[13\]$_DFF_P_ 228 um from a cluster centre
   Verdict: EQUIVALENT (exit 0) ... inputs held at constants: scan_en=0, test_mode=0 ... instances dropped: 0 in the golden, 29650 in the candidate
   worse run: workload, 81.8 mW against mbist_pass 63.1 mW (1.30 times)

The instances that the proof drops are the decap cells, which have no
signal pins. The chains have one lockup latch more than in release 1.0,
where the stitch met another tree order.

Not run or not checked
----------------------

- The kit's extra DRC rules are not part of this run. They ran once on the
  same layout (``drc_extra_rules_1_1.rst``).
- Sign-off's ``rtl`` check leaves 143 of 24,956 compare points on 20,000
  random cycles. The project's proof of the final netlist is complete.
- The test-mode setup figure was not repaired back to release 1.0's.
