Release 1.3
===========

Release 1.3 of ``icefish_gce`` is commit ``e7d9b74``. It lays out release
1.1's logic again, in release 1.1's outline and with the same locked limits,
with the ``IDCODE`` at version 3 (0x31CEF1E3). Hold repair may use the kit's
delay cells, the routed repair pads only the endpoints below its margin, the
clock tree aims at 0.15 ns of slew at the register clock pins, and the
floorplan fixes release 1.1's core and pins (run record Hold cells and
clock power of release 1.3). The recorded run at ``a90b73a`` passed before
it on the same final DEF (``closure_1_3.rst``), and nothing was pending.
From a fresh clone of ``e7d9b74`` and an empty build folder,
``make signoff SIGNOFF_ARGS="--release -j 8"`` synthesized the RTL, laid out
the block to GDS, ran the project's checks, the final netlist's proof and
the netlist simulations on the final netlist and chain map, and then the
whole sign-off with the release bars. It ended:

.. code-block:: text

   SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views`` then wrote and checked the hand-off views in the same build.
The ``record`` group compared the run's figures with the recorded run's
(``runs/signoff.csv``) and passed on 18 of 18 items.

Wall time on 8 threads: 32 minutes for ``make signoff``, beside a DRC run
and a CI run, and 2 minutes for ``make views``, 34 minutes in all (release
1.1: 44 and 2). The final DEF (``d777a1dc...``) equals the
recorded run's byte for byte, and its DEF and GDS match the metal-only
route's start sums (``eco/start_1_3.sha256``). Every one of its 271 pins
lies where release 1.1's final DEF has it.

A release run of ``584b672`` had passed before, with 30 groups, on the
layout of ``4a91242``, whose pins the pin placer had put elsewhere within
their stretches than in release 1.1. That layout is not the release.

Release 1.3 against release 1.1
-------------------------------

The 1.1 column comes from release runs of release 1.1 (``release_1_1.rst``,
``release_1_2.rst``, which signed 1.1 off again at ``98545b6`` with the same
figures) and from the breakdown of that layout (``hold_power_breakdown_1_1.rst``).
The 1.3 column comes from this release run and its build, the breakdown from
``make breakdown`` on the recorded run's build, whose final DEF and sign-off
figures are the same.

Slack and clocks
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - setup, ``func`` and ``mbist``, slow / typical / fast (ns)
     - +0.620917 / +2.102627 / +2.655939
     - +0.689164 / +2.144950 / +2.686117
   * - hold, ``func`` and ``mbist``, slow / typical / fast (ns)
     - +0.333295 / +0.193444 / +0.113181
     - +0.248404 / +0.166399 / +0.108037
   * - setup, ``shift`` and ``capture``, slow / typical / fast (ns)
     - +3.194355 / +3.817089 / +4.135815
     - +2.655133 / +3.452080 / +3.867646
   * - hold, ``shift`` and ``capture``, slow / typical / fast (ns)
     - +0.309604 / +0.183432 / +0.109492
     - +0.234024 / +0.147912 / +0.108037
   * - ``clk_core`` latest register and spread, slow / fast
       (``make clock-check``, bank clock pins counted)
     - 2.327, 0.233 / 1.038, 0.140 ns
     - 2.387, 0.278 / 1.052, 0.181 ns
   * - ``clk_core`` mean arrival, slow / typical / fast (sign-off)
     - 2.193981 / 1.402876 / 0.956394 ns
     - 2.203624 / 1.409949 / 0.956309 ns
   * - sign-off's ``clock_skew_ns``
     - 0.253 ns
     - 0.359 ns
   * - ``tck`` mean arrival in test modes, slow / fast (sign-off)
     - 2.313726 / 0.999652 ns
     - 2.347815 / 1.007648 ns
   * - ``tck`` at the TAP, core and APB trees, slow (``make test-clocks``)
     - 2.3335, 2.4318, 2.3154 ns
     - 2.3081, 2.4720, 2.3221 ns
   * - worst hold between ``tck`` trees, fast
     - 0.1139 ns (APB to core)
     - 0.1100 ns (APB to core)
   * - flow's final timing against sign-off, sixteen figures
     - 0.0 ps
     - within 0.05 ps (the flow prints four decimals)

Every mode meets release 1.3's +0.60 ns of setup and +0.10 ns of hold at
both corners. Setup in ``func`` and ``mbist`` rose by 68 ps. Hold at the
fast corner fell by 5 ps in ``func`` and 1 ps in the test modes, where the
routed repair now pads only the endpoints below its margin, and hold at the
slow corner fell by 85 ps in ``func`` and 76 ps in the test modes, to
+0.234 ns at least. Test-mode setup at the slow corner fell by 0.54 ns. Its
worst path is still the ``trst_n`` recovery check at the falling-edge
``u_tap.tdo`` register, which no repair times for setup. The tree's looser
slew aim spread the ``clk_core`` arrivals from 0.233 to 0.278 ns at the
slow corner, and the test clock trees now lie within 0.164 ns (0.116 ns in
1.1), the core tree last, inside sign-off's 1.0 ns window for shift.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Sign-off figure (mW)
     - Release 1.1
     - Release 1.3
   * - ``power_mw`` (goal at most 85.76)
     - 86.162
     - 83.740
   * - ``clock_power_mw``
     - 10.351
     - 8.673
   * - ``sequential_power_mw``
     - 27.390
     - 27.018
   * - ``combinational_power_mw``
     - 6.513
     - 6.139
   * - ``macro_power_mw``
     - 41.907
     - 41.909
   * - ``leakage_power_mw``
     - 0.036
     - 0.035
   * - ``internal_power_mw``
     - 74.615
     - 72.701
   * - ``switching_power_mw``
     - 11.511
     - 11.004

.. list-table::
   :header-rows: 1

   * - Part (``make breakdown``)
     - Release 1.1: cells, mW
     - Release 1.3: cells, mW
   * - clock tree
     - 1,306, 10.138
     - 1,430, 8.476
   * - clock gates
     - 45, 0.205
     - 45, 0.189
   * - hold cells with their nets
     - 6,912, 0.796
     - 1,808, 0.337
   * - other repair cells
     - 7,109, 1.255
     - 6,945, 1.271
   * - banks
     - 16, 41.907
     - 16, 41.909
   * - logic without a unit name
     - 22,058, 4.393
     - 22,148, 4.447
   * - decap
     - 29,650, 0.022
     - 29,648, 0.022
   * - spares
     - 680, 0.000
     - 680, 0.000

The parts add up to ``power_mw`` within 0.001% in both builds. The netlist
power comparison of ``make gls-power`` read the workload at 79.5 mW against 61.3 mW
for all-macro BIST (81.8 against 63.1 mW in 1.1), so the workload still
sets the power figure.

Hold cells by step
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.1: cells, um2, mW with nets
     - Release 1.3: cells, um2, mW with nets
     - Release 1.3 masters
   * - clock tree stage (4_1_cts)
     - 4,269, 33,044, 0.607
     - 1,290, 15,878, 0.293
     - dlygate4sd3_1 549, buf_1 522, dlygate4sd2_1 110, dlygate4sd1_1 90,
       buf_2 10, buf_4 9
   * - global route (5_1_grt)
     - 330, 2,442, 0.017
     - 111, 907, 0.014
     - buf_1 97, dlygate4sd2_1 6, dlygate4sd1_1 6, buf_4 2
   * - routed repair (5_3_eco)
     - 2,313, 16,923, 0.173
     - 407, 3,063, 0.030
     - buf_1 386, dlygate4sd1_1 9, buf_2 8, buf_4 4
   * - total (``make hold-check``)
     - 6,912, 52,409, 0.796; 6.1% of 856,417 um2
     - 1,808, 19,848, 0.337; 2.4% of 819,066 um2
     - buf_1 1005, dlygate4sd3_1 549, dlygate4sd2_1 116, dlygate4sd1_1
       105, buf_2 18, buf_4 15
   * - test clock padding (outside the total)
     - 3, 42, 0.002
     - 4, 51, 0.003
     - dlygate4sd3_1 2, buf_2 2

Hold cells by endpoint class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1: ends, cells, um2, mW
     - Release 1.3: ends, cells, um2, mW
     - Release 1.3 need without hold cells, worst at slow / fast (ns)
   * - input ports
     - 115, 215, 1,615, 0.042
     - 1,771, 66, 533, 0.009
     - 0.000 / 0.027
   * - bank BIST inputs
     - 550, 483, 3,732, 0.000
     - 562, 141, 1,696, 0.000
     - 0.529 / 0.247
   * - bank functional inputs
     - 556, 3,828, 29,524, 0.677
     - 546, 1,035, 12,528, 0.317
     - 0.576 / 0.235
   * - test-mode paths
     - 1,576, 2,254, 16,565, 0.065
     - 568, 550, 4,928, 0.011
     - 0.000 / 0.047
   * - register to register
     - 87, 132, 973, 0.012
     - 17, 16, 161, 0.000
     - 0.027 / 0.060
   * - total
     - 2,884, 6,912, 52,409, 0.796
     - 3,464, 1,808, 19,848, 0.337
     -

The need is what the slack of an end's worst path, less the delay of its
hold cells, lacks to 0 ns; the margin of +0.1 ns adds to it. Of the 1,771
input port ends, 1,726 are scan enables (``SCE``) that a hold cell on the
``scan_en`` path reaches through that net's buffer tree. The bank
functional inputs still hold 57% of the hold cells and 94% of their power.
At the fast corner their median end needs 0.158 ns and the worst 0.235 ns,
which one ``sg13g2_dlygate4sd3_1`` covers.

Area, supply and layout
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - die, core
     - 2,496.96 x 1,674.54 um, 2,466.24 x 1,644.30 um
     - the same
   * - cell area, sign-off
     - 866,138 um2
     - 828,776 um2
   * - placed cells, sign-off (no fill, decap or tap)
     - 47,350
     - 42,286
   * - utilization, sign-off (cells and macros over the core)
     - 56.27%
     - 55.35%
   * - synthesized cells, logic cells
     - 31,105, 29,738
     - 31,145, 29,746
   * - wire length, slow-corner wire capacitance
     - 2,646,110 um, 445.90 pF
     - 2,597,209 um, 433.48 pF
   * - static IR drop at 1.25 times the workload, ``VDD`` / ``VSS``
     - 0.594% / 0.513% (sign-off 0.47533% and 0.41058% at 86.2 mW)
     - 0.578% / 0.513% (sign-off 0.46233% and 0.41008% at 83.7 mW)
   * - decap
     - 29,650 cells, 360,527 um2, 1.0 nF
     - 29,648 cells, 360,539 um2, 1.0 nF
   * - spare cells
     - 680 in 20 clusters, farthest register 228 um
     - 680 in 20 clusters, farthest register 226 um, none used
   * - DRC (main rules), router violations, antenna
     - 0, 0, 0
     - 0, 0, 0
   * - LVS
     - clean, 171,460 instances
     - clean, 168,617 instances

Proofs and netlist simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - final netlist proved against the RTL (``make equivalence-final``)
     - proved
     - proved
   * - sign-off's RTL check
     - 143 of 24,956 points on random cycles
     - 143 of 24,956 points on random cycles
   * - sign-off's netlist runs, synthesized and final
     - 24 of 24, from four seeds each
     - 24 of 24, from four seeds each
   * - scan shift on the final netlist
     - 8 chains, 0 wrong bits, 12 lockup latches
     - 8 chains, 0 wrong bits, 11 lockup latches
   * - MBIST with injected faults on the final netlist
     - five cases, each log as expected
     - the same five cases and logs
   * - mutants, all and control; line and branch coverage
     - 30 of 30, 17 of 20; 100%, 99.8%
     - 30 of 30, 17 of 20; 100%, 99.8%

Project checks
--------------

All passed in the same build, each after failing its bad input. The proof's
bad case (a NAND turned into a NOR) fails with the checker's no-answer
verdict, not with a difference, as in the recorded run:

.. code-block:: text

   start check (against eco/start_1_3.sha256, run on the release build afterwards)
   PASS start def d777a1dc65a29d64795baffa6335235539c1d59d00bb2533472bd395aa2c3d72
   PASS start gds-content 128454f5d7c6babdb4321e64857d081cabbbaca0946982aaee7702882e48e386
   PASS 8 chains of 913, 913, 914, 913, 913, 914, 913, 914 flops (7307 in all), 11 lockup latches, each scan_out gated with scan_en
   PASS slow insertion 2.387 ns, skew 0.278 ns
   PASS fast insertion 1.052 ns, skew 0.181 ns
   PASS hold cells 1808 of 1808 named, 19848 um2 of 819066 um2 cell area (2.4%, limit 3.5%)
   PASS spare cells: 20 clusters, 680 cells with their ties, farthest register u_row3.g_bank\[1\].data_q\[2\]$_DFF_P_ 226 um from a cluster centre
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0 ...
   chain 0: latency 913, 915 bits checked, 0 wrong     (chains 1 to 7 likewise, 0 wrong)
   MBIST log read over the TAP: 0x0015964b, macro 9 address 300 bit 5 element 1     (and four more, as in 1.1)
   listed miss: the core reset before any TAP reset leaves grid_tready and fill_tready unknown
   worse run: workload, 79.5 mW against mbist_pass 61.3 mW (1.30 times)
   PASS abstract 269 signal pins with 269 shapes and 2 supply pins with 10 TopMetal1 taps on 82 straps match the DEF within 1 unit of 1/1000 um, 10 supply sources lie on the taps
   PASS timing models against the block: 0 faults over 10 ps
   PASS LEF 2496.960 x 1674.540 um with all 271 ports

Not run, and why
----------------

- The kit's extra DRC rules: a release of over 10,000 cells leaves them
  out. They ran on their own on this layout's GDS (``drc_extra_rules_1_3.rst``).
- The density rules: fill and density are left to the chip.
- Dynamic IR drop and electromigration: no requirement asks for them.
- ``frozen``, ``rebuilt``, ``levels`` and ``faults`` were not applicable:
  the configuration freezes nothing, lists no rebuilt view, holds no
  hardened block and lists no fault.
- No spare cell is used. The chip-code route was run on this layout as a
  scratch run only (``eco_chip_code_1_3.rst``).
