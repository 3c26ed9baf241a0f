Closure of release 1.4
======================

Release 1.4 lays out the RTL with the reset repairs (runs/reset_repairs.rst)
in release 1.1's outline and pins, with the flow of release 1.3. The first
layout, of the repaired RTL with ``IDCODE`` version 4 and the flow as it
stood, met setup but not the 0.10 ns hold target at the fast corner.

First layout, routed hold margin 0.11 ns
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``, ``mbist`` slow
     - 0.759
     - 0.284
   * - ``func``, ``mbist`` fast
     - 2.665
     - 0.0925
   * - ``shift``, ``capture`` slow
     - 1.949
     - 0.246
   * - ``shift``, ``capture`` fast
     - 3.585
     - 0.103

The routed repair (5_3 eco) had padded every hold endpoint to 0.110 ns on
the parasitics of 5_2, put in 281 hold cells and routed 1,074 nets again.
The worst path then read 0.0925 ns with the final parasitics:

.. code-block:: text

   u_row3.collar_ren_b_q/Q -> rebuffer2654 (inv_1) -> rebuffer2655 (inv_16)
     -> hold23559 (buf_1) -> u_row3.u_bank1.u_macro/B_BIST_REN
   library hold time 0.1960, slack 0.0925

Its net was one of those routed again, and the repair's estimate of the new
wiring was 17.5 ps short. The same loss on any other routed net can take
an endpoint below 0.10 ns, so the margin must cover it.

Margin 0.13 ns
--------------

With ``eco_hold_margin`` at 0.13 ns (``18810ba``) the stage found 1,186
endpoints below the margin, put in 919 hold cells, resized 266 cells and
routed 3,054 nets again. Global route left no overflow and detailed routing
no DRC marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 0.11 ns
     - Margin 0.13 ns
   * - Setup, ``func`` slow (ns)
     - 0.759
     - 0.761
   * - Hold, ``func`` fast (ns)
     - 0.0925
     - 0.116
   * - Hold, ``shift`` and ``capture`` fast (ns)
     - 0.103
     - 0.104
   * - Hold cells, share of cell area (``make hold-check``)
     - 2.45%
     - 3.09% (2,525 cells, 25,476 um2)
   * - Cells, cell area (um2)
     - 41,123, 818,721
     - 41,761, 824,251
   * - ``power_mw`` at the workload
     - not run
     - 84.45

The test modes' worst hold is an input port (``fill_tdata[52]`` against
``tck``), whose net lost 26 ps against the repair's estimate, so it gained
only 1.6 ps from the wider margin. It stays above the target. Power rose by
0.71 mW over release 1.3, within the goal of 85.76 mW, and the hold cells
stay under the project's 3.5%.

The flow is deterministic at eight threads: a build of the same commit in
the main folder gave the same final DEF as this trial, byte for byte.

Recorded layout
---------------

The project's four-state reset check then failed on the repaired RTL (see
runs/reset_repairs.rst), and the fix in ``f570811`` changed the register
file, so the block was laid out again. ``make signoff
SIGNOFF_ARGS="--record -j 8"`` at ``30d90b4`` synthesized, laid out and
checked it and ran the whole sign-off, which wrote the new figures to
runs/signoff.csv:

.. code-block:: text

   eco: 3556 cells new, resized or moved, 1198 of them hold cells, 4379 nets routed again
   PASS 8 chains of 914, 915, 914, 916, 914, 915, 915, 915 flops (7318 in all), 12 lockup latches
   PASS slow insertion 2.473 ns, skew 0.331 ns
   PASS hold cells 2732 of 2732 named, 27147 um2 of 824826 um2 cell area (3.3%, limit 3.5%)
   Verdict: EQUIVALENT (exit 0)
   PASS  slack        84 of 84 items passed, 197 s
   PASS  mutants      2 of 2 items passed, 638 s
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=83.961 ... setup_slack_ns=0.72186 hold_slack_ns=0.10454 ...
   SIGNOFF PASS icefish_gce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4, recorded
   * - Setup, worst mode and corner (ns)
     - 0.689
     - 0.722
   * - Hold, worst mode and corner (ns)
     - 0.108
     - 0.105 (``shift``, ``capture`` fast; ``func`` fast 0.110)
   * - ``power_mw``
     - 83.74
     - 83.96
   * - Hold cells, share of cell area
     - 2.4% (1,808)
     - 3.3% (2,732)
   * - Cells after synthesis
     - 31,145
     - 31,213
   * - ``clk_core`` insertion, skew, slow (ns)
     - 2.387, 0.278
     - 2.473, 0.331
   * - Static drop at the workload, ``VDD``, ``VSS``
     - 0.462%, 0.410%
     - 0.477%, 0.410%

Global route left no overflow after its rerouting passes, and routing no
DRC marker. The routed repair found 1,431 hold endpoints below 0.13 ns and
ended at 0.130 ns on its own figures, and sign-off read 0.1045 ns on an
input port in the test modes, 25 ps lower, as in the trial. The hold cells
are 0.2 points under the project's 3.5% limit, which leaves little room
for a wider margin.
