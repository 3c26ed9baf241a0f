Release 1.2 layout: recorded sign-off run
=========================================

Release 1.2 raises the ``IDCODE`` version from 1 to 2 on the routed layout
of release 1.1, in metal alone. Its sign-off configuration
(``signoff/icefish_gce_rev2.toml``) is new, so ``record`` had no row to
compare with, and the first whole run was recorded.

From a fresh clone of ``138bbd4`` and an empty build folder,

.. code-block:: text

   make signoff-rev2 SIGNOFF_ARGS="--record -j 8"

rebuilt release 1.1 to its final DEF and GDS, checked them against the 1.1
release build's sums, patched and routed the revision, ran the project's
checks of it and the flow's final stages, checks, proofs and netlist
simulations in ``build/eco``, and then the whole sign-off. It ended:

.. code-block:: text

   SIGNOFF PASS icefish_gce_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

and wrote the sixteen ``icefish_gce_rev2`` rows of ``runs/signoff.csv``. The
wall time was 36 minutes on 8 threads, of it about 5 for the release 1.1
layout and 20 for sign-off.

Start and patch
---------------

.. code-block:: text

   start check fails the changed DEF as it should
   PASS start def de118b5423a46b1164075ba98ece668af9210041447826cc878710d0b385ecc0
   PASS start gds-content a9bf8676093479ea5c5f2d24806fa765b84bd7739cf631fdf49a0214e986b63b
   idcode patch: present 0x11CEF1E3, target 0x21CEF1E3, 2 bits change
   idcode patch: capture term on _20385_
   idcode patch: 4 spares in clusters w12, 9 nets touched, largest net span 282 um
   patch check fails the bad patch as it should

The rebuilt DEF equals the 1.1 release build's byte for byte, and its GDS
equals it but for the writing dates. Routing the nine touched nets took 5 s
with no violation, and no held net had to be released.

Frozen figures
--------------

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``,
``base_layers`` and ``clock_tree`` are unchanged, and so is every shape on
Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. A
first try in the main build had used both mux2 cells of ``w12``. Their tie
net had a Metal4 jog, which the reroute removed, and ``frozen`` failed on
Via3 and Metal4 (``spare_w12_low_5 (Via3_XY gone from 436.32 883.68)``).
The patch now leaves every spare whose tie net is wired above Metal3.

Slack against release 1.1
-------------------------

Every sign-off slack is within 0.06 ps of the 1.1 release run's, and the
clock arrivals within 0.01 ps. The largest changes are on ``tck`` paths of
the TAP:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Release 1.1
     - Release 1.2
   * - setup, ``func`` and ``mbist``, slow
     - 0.620917
     - 0.620917
   * - hold, ``func`` and ``mbist``, fast
     - 0.113181
     - 0.113174
   * - setup, ``shift`` and ``capture``, slow
     - 3.194355
     - 3.194296
   * - hold, ``shift`` and ``capture``, fast
     - 0.109492
     - 0.109492
   * - power at the workload (mW)
     - 86.16182
     - 86.16188

The 1,408 um of new wire add 0.24 pF at the slow corner. In the earlier try
with the two mux2 cells, the flow's final timing had the clock of
``u_tap.tdo`` 5 ps later, with a slower edge at its pin (37 to 44 ps), so
test-mode slow setup rose by 6.2 ps and the ``tdo`` output budget fell by
15.8 ps. That is the mark of capacitance added to its leaf net by a new wire
nearby, which we did not trace further. The nor2 and inverter route leaves
that clock as it was.

Project checks
--------------

.. code-block:: text

   cross runs: every one fails on the IDCODE
   pass idcode/release: fails the bad input as it should (3 s)
   pass idcode/revision (3 s)
   the restored copy is equivalent to release 1.1
   UNDECIDED 2 points differ as expected, and 1 more may differ
   the undecided points are settled by the restored copy
   used spare_w12_nor2_1_0 (sg13g2_nor2_1, cluster w12): A=eco_idcode_28_n B=_20385_ Y=eco_idcode_28
   spares: 20 clusters, 520 spares, 4 used, 516 unused, 160 ties
   PASS 8 chains of 913, 913, 914, 913, 913, 914, 913, 914 flops (7307 in all), 12 lockup latches, each scan_out gated with scan_en
   PASS slow insertion 2.327 ns, skew 0.233 ns
   PASS fast insertion 1.038 ns, skew 0.140 ns
   PASS hold cells 6912 of 6912 named, 52409 um2 of 856417 um2 cell area (6.1%, limit 10%)
   Verdict: EQUIVALENT (exit 0) ... inputs held at constants: scan_en=0, test_mode=0 ...

The bench passed its twelve runs on the patched RTL. Each release's RTL
failed the ``IDCODE`` reads with the other's package, and each release's
final netlist failed them with the other's expected value. The revision's
final netlist differs from release 1.1's RTL at exactly ``u_tap.dr_shift[28]``
and ``[29]``, and the proof against its own RTL is complete. The eight
chains shifted with 0 wrong bits, and the five MBIST fault cases read the
same logs as on release 1.1 (macro 9 address 300 bit 5 stuck at 1, for
example, gave ``0x0015964b``).

Not run
-------

- ``record`` had no earlier row of this name.
- The kit's extra DRC rules and the density rules, as for release 1.1.
- ``rebuilt``, ``levels`` and ``faults`` have nothing to judge.
