Release 1.2
===========

Release 1.2 of ``icefish_gce`` is commit ``98545b6``. It is the routed
layout of release 1.1 (``0c7259b``) with the TAP's ``IDCODE`` version raised
from 1 to 2 in metal alone, signed off with its own configuration
(``signoff/icefish_gce_rev2.toml``), the locked
``icefish_gce_rev2.limits.toml`` and a ``[frozen]`` table against the 1.1
final DEF. The recorded run had passed at ``138bbd4`` (``closure_1_2.rst``),
and nothing was pending. From a fresh clone and an empty build folder,

.. code-block:: text

   make signoff-rev2 SIGNOFF_ARGS="--release -j 8"

rebuilt release 1.1, checked it against the 1.1 release build's sums,
patched, routed and checked the revision, and ran the whole sign-off with
the release bars. It ended:

.. code-block:: text

   SIGNOFF PASS icefish_gce_rev2: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` group compared the run's figures with the recorded run's
rows of ``icefish_gce_rev2`` and passed 18 of 18, and ``frozen`` passed all
15 items with no cell added, removed, resized or moved and 9 nets rerouted.
``make views-rev2`` then wrote and checked the hand-off views of 1.2, and
``make test-clocks`` in the revision's folder reported the ``tck`` arrivals.
In the same build, ``make signoff SIGNOFF_ARGS="--release -j 8"`` signed off
release 1.1 again from the same commit:

.. code-block:: text

   SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

Wall time on 8 threads: 39 minutes for ``make signoff-rev2``, 2 minutes for
the views, and 34 minutes for the 1.1 sign-off on the layout already built.
The revision's final DEF equals the recorded run's byte for byte.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``IDCODE``
     - 0x11CEF1E3
     - 0x21CEF1E3
   * - frozen figures: cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 9, 4 of them new, 1,408 um on Metal1 to Metal3
   * - spares used
     - none
     - ``spare_w12_nor2_1_0``, ``_1_1``, ``spare_w12_inv_2_0``, ``_2_1``
   * - masks changed
     - 
     - Metal1, Via1, Metal2, Via2, Metal3; Via3 and above held
   * - wire length, sign-off (um)
     - 2,646,114
     - 2,647,336
   * - vias, sign-off
     - 351,685
     - 351,713

.. image:: ../doc/eco_closeup.png
   :width: 600

The close-up (``make doc/eco_closeup.png``, 190 x 135 um at x 400 um, y
855 um) shows the TAP's cells outlined in blue, the two changed ``dr_shift``
flops in magenta, cluster ``w12`` in yellow with its four used spares in red,
and the nine routed nets on Metal2 (green) and Metal3 (orange) with their
vias in white.

Release 1.2 against release 1.1
-------------------------------

Both columns come from release runs, 1.1 at ``0c7259b``
(``release_1_1.rst``) and 1.2 here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, ``func`` and ``mbist``, slow / typical / fast (ns)
     - +0.620917 / +2.102627 / +2.655939
     - +0.620917 / +2.102627 / +2.655939
   * - hold, ``func`` and ``mbist``, slow / typical / fast (ns)
     - +0.333295 / +0.193444 / +0.113181
     - +0.333295 / +0.193444 / +0.113174
   * - setup, ``shift`` and ``capture``, slow / typical / fast (ns)
     - +3.194355 / +3.817089 / +4.135815
     - +3.194296 / +3.817052 / +4.135787
   * - hold, ``shift`` and ``capture``, slow / typical / fast (ns)
     - +0.309604 / +0.183432 / +0.109492
     - +0.309604 / +0.183432 / +0.109492
   * - ``clk_core`` latest register and spread, slow / fast
       (``make clock-check``)
     - 2.327, 0.233 / 1.038, 0.140 ns
     - 2.327, 0.233 / 1.038, 0.140 ns
   * - ``clk_core`` mean arrival, slow / typical / fast, and skew (sign-off)
     - 2.193981 / 1.402876 / 0.956394 ns, 0.253 ns
     - 2.193981 / 1.402877 / 0.956394 ns, 0.253 ns
   * - ``tck`` mean arrival in test modes, slow / fast (sign-off)
     - 2.313726 / 0.999652 ns
     - 2.313727 / 0.999652 ns
   * - ``tck`` at the TAP, core and APB trees, slow (``make test-clocks``)
     - 2.3335, 2.4318, 2.3154 ns
     - 2.3335, 2.4318, 2.3154 ns
   * - worst hold between ``tck`` trees, fast
     - 0.1139 ns (APB to core)
     - 0.1139 ns (APB to core)
   * - static IR drop at 1.25 times the workload, ``VDD`` / ``VSS``
     - 0.594% / 0.513%
     - 0.594% / 0.513% (sign-off 0.47533% and 0.41058% at 86.2 mW)
   * - power at the workload, typical corner
     - 86.16182 mW
     - 86.16188 mW
   * - of it leakage
     - 0.035895 mW
     - 0.035896 mW
   * - wire capacitance, slow corner
     - 445.90 pF
     - 446.14 pF
   * - hold-buffer area (``make hold-check``)
     - 6,912 cells, 52,409 um2, 6.1%
     - the same
   * - DRC (main rules), router violations
     - 0, 0
     - 0, 0
   * - LVS
     - clean, 171,460 instances
     - clean, 171,460 instances
   * - final netlist proved against its RTL
     - proved
     - proved against the patched RTL
   * - scan shift on the final netlist
     - 8 chains, 0 wrong bits, 12 lockup latches
     - the same, with the same chain map
   * - MBIST with injected faults on the final netlist
     - five cases, each log as expected
     - the same five cases and logs

Every slack outside the TAP is exactly 1.1's. The changes of up to 0.06 ps
are on ``tck`` paths: the new gates and wires load the capture net
``_20385_`` and the old D nets, and the core-to-TAP hold in the test clock
report rose from 0.5972 to 0.5975 ns at the slow corner.

Project checks
--------------

All passed in the same build, each after failing its bad input:

.. code-block:: text

   start check fails the changed DEF as it should
   PASS start def de118b5423a46b1164075ba98ece668af9210041447826cc878710d0b385ecc0
   PASS start gds-content a9bf8676093479ea5c5f2d24806fa765b84bd7739cf631fdf49a0214e986b63b
   idcode patch: 4 spares in clusters w12, 9 nets touched, largest net span 282 um
   patch check fails the bad patch as it should
   cross runs: every one fails on the IDCODE
   pass idcode/release: fails the bad input as it should (3 s)
   pass idcode/revision (3 s)
   the restored copy is equivalent to release 1.1
   UNDECIDED 2 points differ as expected, and 19 more may differ
   the undecided points are settled by the restored copy
   spares: 20 clusters, 520 spares, 4 used, 516 unused, 160 ties
   PASS 8 chains of 913, 913, 914, 913, 913, 914, 913, 914 flops (7307 in all), 12 lockup latches, each scan_out gated with scan_en
   PASS slow insertion 2.327 ns, skew 0.233 ns
   PASS fast insertion 1.038 ns, skew 0.140 ns
   PASS hold cells 6912 of 6912 named, 52409 um2 of 856417 um2 cell area (6.1%, limit 10%)
   PASS spare cells: 20 clusters, 680 cells with their ties, farthest register u_row0.g_bank\[3\].data_q\[13\]$_DFF_P_ 228 um from a cluster centre
   Verdict: EQUIVALENT (exit 0) ... inputs held at constants: scan_en=0, test_mode=0 ...
   chain 0: latency 913, 915 bits checked, 0 wrong     (chains 1 to 7 likewise, 0 wrong)
   worse run: workload, 81.8 mW against mbist_pass 63.1 mW (1.30 times)
   PASS abstract 269 signal pins with 269 shapes and 2 supply pins with 10 TopMetal1 taps on 82 straps match the DEF within 1 unit of 1/1000 um, 10 supply sources lie on the taps
   PASS timing models against the block: 0 faults over 10 ps
   PASS LEF 2496.960 x 1674.540 um with all 271 ports

The proof of the revision's netlist against release 1.1's RTL decided the two
changed registers, with the values 1 and 0 for bit 28 and 0 and 1 for bit
29, and left 19 points undecided in this run (1 in the recorded run). The
proof of the copy with both registers put back on their 1.1 data nets is
complete, so those points do not differ. The MBIST runs on the final netlist
read the same five logs as in release 1.1, and the reset check keeps its
listed miss. The chain map equals release 1.1's.

Not run, and why
----------------

- The kit's extra DRC rules: a release of over 10,000 cells leaves them
  out. They ran afterwards on this build's GDS, 862 rules with no marker in
  62 minutes (``drc_extra_rules_1_2.rst``).
- The density rules: fill and density are left to the chip.
- Dynamic IR drop and electromigration: no requirement asks for them.
- ``rebuilt``, ``levels`` and ``faults`` were not applicable: no committed
  view is compared, no macro is a hardened block of the project's, and no
  fault is planted.
- New ATPG patterns: the project has no ATPG. The integration notes ask the
  chip to generate patterns again from the 1.2 netlist.
