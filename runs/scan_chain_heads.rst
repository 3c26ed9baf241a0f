Scan chain heads
================

The first stitch cut the flops into eight stripes and ordered each chain by
clock tree as TAP, APB, core. Timed with the functional mode's constraints,
as sign-off reads them, that order left three kinds of path that only shift
needs:

- a chain head on the core or APB tree takes ``scan_in``, a ``tck`` input
  with a 20 ns budget, across a crossing bounded to 8.5 ns or, for the APB
  tree, between two clocks that no constraint relates;
- one chain began at the first stage of the APB reset synchronizer;
- a chain passing from the TAP tree straight into the APB tree makes a
  ``tck`` to ``apb_clk`` path, which the functional constraints leave
  unbounded, because no such path exists before stitching.

The heads on the core and APB trees missed by 11 to 13 ns.

Fix
---

Every chain now begins at a rising-edge TAP register, chosen from the
westmost TAP registers that are not synchronizer stages, and the other flops
follow by tree as TAP, core, APB. ``scan_in`` then reaches only registers on
its own clock, and a chain changes tree only between TAP and core or core
and APB, crossings that the constraints already bound. The chains stay
balanced because the heads are set aside before the stripes are cut. The
flow's own exception on ``scan_in`` is gone. The scan check now also fails a
chain that does not begin at a rising-edge TAP register.

This run also took the placement as committed at ``141bd74``, so the figures
below differ from ``first_routed_design.rst`` in the placement too.

.. list-table::
   :header-rows: 1

   * - Under the functional constraints, slow corner
     - Before
     - After
   * - chain heads on the TAP tree
     - 1 of 8
     - 8 of 8
   * - worst setup slack from ``scan_in``
     - -12.98 ns
     - 28.86 ns
   * - worst hold slack from ``scan_in``
     - not timed
     - 0.14 ns
   * - paths between ``tck`` and ``apb_clk``
     - present
     - none
   * - lockup latches
     - 7
     - 11

The "before" figures of the first two rows come from the same stitch script
on an earlier placement, timed with ideal clocks.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow
     - Hold WNS slow
     - Hold WNS fast
   * - 4_1_cts, tree only
     - -0.395
     - -0.620
     - -0.295
   * - 4_1_cts
     - 0.344
     - 0.205
     - 0.100
   * - 5_1_grt
     - 0.713
     - 0.215
     - 0.065
   * - 5_2_drt
     - 0.442
     - 0.136
     - 0.029
   * - 6_final
     - 0.442
     - 0.136
     - 0.029

TNS was 0 at both corners from the clock tree stage on. Global routing left
five gcell edges over the adjusted capacity, each with free tracks, and the
detailed router finished with no violation. The stages took 42 s (clock
tree), 31 s (global route), 34 s (detailed route) and 30 s (fill, final
views and GDS) with four threads.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan chains
     - 8 chains of 913 or 914 flops, 11 lockup latches
   * - clock tree, slow
     - insertion 2.116 ns, skew 0.237 ns
   * - clock tree, fast
     - insertion 0.932 ns, skew 0.114 ns
   * - hold-buffer area
     - 4,247 cells, 32,605 um2 of 828,488 um2 (3.9%)

In shift mode the clock reaches the core registers at 2.141 to 2.379 ns,
the APB registers at 2.184 to 2.243 ns and the TAP registers at 2.276 to
2.304 ns at the slow corner (derates off).

What was not checked
--------------------

- Sign-off was not run, and the rule deck was not run on this GDS.
- Hold at the fast corner ended at 0.029 ns after routing, under the 0.1 ns
  margin that repair aims for before routing. No repair runs after the
  detailed route.
- Shift and capture hold across the lockup latches is left to sign-off.
