Release 1.4
===========

Release 1.4 is a new layout of the RTL with the reset repairs
(``reset_repairs.rst``) in release 1.1's outline and pins, with ``IDCODE``
version 4 and the routed hold margin of 0.13 ns (``closure_1_4.rst``). From
a fresh clone of ``35f47d7`` and an empty build folder,
``make signoff SIGNOFF_ARGS="--release -j 8"`` synthesized the RTL, laid out
the block and ran the project's checks and the whole sign-off, and
``make views`` then wrote and checked the views in the same build:

.. code-block:: text

   PASS 8 chains of 914, 915, 914, 916, 914, 915, 915, 915 flops (7318 in all), 12 lockup latches, each scan_out gated with scan_en
   PASS slow insertion 2.473 ns, skew 0.331 ns
   PASS hold cells 2732 of 2732 named, 27147 um2 of 824826 um2 cell area (3.3%, limit 3.5%)
   equivalence fails the netlist with a fault on apb_pready as it should: a difference
   Verdict: EQUIVALENT (exit 0)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 195 s
   PASS  mutants      2 of 2 items passed, 708 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=83.961 ... setup_slack_ns=0.72186 hold_slack_ns=0.10454 ...
   SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

Wall time on 8 threads: 22.5 minutes for ``make signoff``, beside a
metal-only route and a DRC run in the main build, and 12 minutes
for ``make views``. ``signoff/pending`` does not exist, so nothing
was open. The goal of one pixel per cycle with the tiles resident read
``bench_resident_mpixel_s: 117.65 (at least 117.6)``.

The release build's final DEF and netlist are byte for byte those of the
recorded build of ``30d90b4`` in the main folder, and every recorded figure
of sign-off equals the recorded run's (record 18 of 18).

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Setup, worst mode and corner
     - +0.689 ns
     - +0.722 ns
   * - Hold, worst mode and corner
     - +0.108 ns
     - +0.105 ns
   * - ``power_mw``
     - 83.74
     - 83.96
   * - Static drop at the workload, ``VDD`` / ``VSS``
     - 0.462% / 0.410%
     - 0.477% / 0.410%
   * - Hold cells
     - 1,808, 2.4%
     - 2,732, 3.3%
   * - Cells after synthesis
     - 31,145
     - 31,213
   * - Cell area (sign-off)
     - 828,776 um2
     - 834,575 um2
   * - ``clk_core`` insertion, skew, slow
     - 2.387 ns, 0.278 ns
     - 2.473 ns, 0.331 ns
   * - Mutants caught, all and control
     - 30 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - ``IDCODE``
     - 0x31CEF1E3
     - 0x41CEF1E3

Sign-off's RTL check proved the final netlist against the RTL but for 143
of 24,989 compare points, which rest on 20,000 random cycles, as in 1.3
(``u_row0.inner_sum_q[10]`` and 142 more).

The flow's final timing meets sign-off's within 0.05 ps on all sixteen
figures (setup and hold of four modes at two corners; the flow prints four
decimals), compared from ``build/flow/reports/6_final_*.rpt`` and the
sign-off report of the recorded run.

Views
-----

``make views`` held the build to ``eco/start_1_4.sha256`` before writing
anything, and then checked every view:

.. code-block:: text

   start check fails the changed DEF as it should
   PASS start def 9ef179238ef7ef9c0ad2795bc1de8ba40d23245cfc545c525e7d8e166d348daf
   PASS start gds-content 8622a749a2a3ca6fb0cc063ac38210e6f5f66d933fe2f2e4c32d6df2700db759
   PASS start netlist 5b80e26aa83acb02ae3c1c356ba85549e300eb76f6c8c2d5bd85ba27a11e2387
   PASS abstract 269 signal pins with 269 shapes and 2 supply pins with 10 TopMetal1 taps on 82 straps ...
   PASS models equal by every table: 0 faults
   PASS func timing models against the block at the constraints' slews and loads and at each table's corners: 0 faults over 10 ps
   PASS shift timing models ... 0 faults over 10 ps
   PASS capture timing models ... 0 faults over 10 ps
   PASS mbist timing models ... 0 faults over 10 ps
   PASS LEF 2496.960 x 1674.540 um with all 271 ports

Every bad view, LEF and model failed its check first, as each must. By
``cmp`` the views of the release build equal those of the main build of
``30d90b4``, but for the GDS and SPEF, whose writers stamp the date.

The model check of the views in the main build of the same layout found no
fault in any mode. At the constraints' point the largest differences were
5.9 ps on checks and 4.8 ps on delays, and at the table corners 5.9 ps on
setup, 5.6 ps on hold, 6.8 ps on clock to output, 1.3 ps on combinational
arcs, 0.1 ps on recovery and removal and on output slews, and 0.05 fF on
pin capacitances.

The kit's extra DRC rules ran outside sign-off on the same GDS, 862 rules
with no marker (``drc_extra_rules_1_4.rst``).

Not run
-------

- A full sign-off of releases 1.1 to 1.3.2 at their commits, which build
  their own layouts.
