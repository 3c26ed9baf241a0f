Closing sign-off run
====================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran from a fresh clone of
``0741e54`` with an empty build folder. It synthesized the frozen RTL, laid
out the block to GDS with the scripts of the closing work (sign-off's
extraction in the flow, the routed repair stage, the test clock balance at
each tree's own input), ran the project's scan, clock-tree and hold-area
checks and the netlist simulations on the final netlist, and then the whole
sign-off with the outline goal in the locked limits. It took 31 minutes on
8 threads (beside a run of the extra DRC rules) and ended:

.. code-block:: text

   SIGNOFF PASS icefish_gce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote the run's 16 figures
to ``runs/signoff.csv`` instead of comparing them. A first run of the same
commit in a clone outside the project's folder also passed, with the lock
group not applicable, since the locked limits were not beside it; the
layout, figures and reports of both runs are the same.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - ``50fd252``
     - ``0741e54``
   * - die area
     - goal at most 4,181,300 um2
     - 4,181,259 um2
     - 4,181,259 um2 (2,496.96 x 1,674.54 um)
   * - setup slack, worst mode and corner (``func``, slow)
     - 0 or more
     - +0.343 ns
     - +0.543 ns
   * - hold slack, worst mode and corner
     - 0 or more
     - +0.028 ns (``shift``, ``capture``, fast)
     - +0.089 ns (``func``, ``mbist``, fast)
   * - hold slack in ``shift`` and ``capture``, fast
     - 0 or more
     - +0.028 ns
     - +0.104 ns
   * - ``clk_core`` mean arrival, slow and fast
     - 3.0 ns
     - 2.18 and 0.95 ns
     - 2.19 and 0.96 ns
   * - clock skew (sign-off's figure, every clock)
     - 0.6 ns
     - 0.30 ns
     - 0.26 ns
   * - port skew
     -
     - 0.156 ns
     - 0.131 ns
   * - clock pin slew, typical
     - 150 ps
     - 65 ps
     - 65 ps
   * - IR drop, VDD and VSS, at the workload's power
     - 1.6%
     - 0.48%
     - 0.487% (5.85 mV) and 0.426% (5.11 mV)
   * - power, sustained workload
     - reported
     - 86.0 mW
     - 86.1 mW, of which banks 41.9 mW and clock 10.4 mW
   * - DRC markers (main rules), router violations, LVS
     - none
     - 0, 0, clean
     - 0, 0, clean
   * - cell area, placed cells
     -
     - 833,114 um2, 43,411
     - 839,937 um2, 44,471
   * - utilization
     -
     - 55.5%
     - 55.6%
   * - wire length, vias
     -
     - 2.580 m, 330,626
     - 2.594 m, 335,741
   * - sustained and resident throughput
     - 67.2 and 117 Mpixel/s
     - 117.01 and 117.65
     - 117.01 and 117.65
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - line and branch coverage
     - 90%
     - 100%, 99.8%
     - 100%, 99.8%

The requirement bounds static IR drop at 2% per rail with 1.25 times the
worse of sustained resampling and all-macro BIST. The workload is the worse
(81.7 against 63.1 mW in the project's comparison on this layout), so at
1.25 times its 86.1 mW (107.6 mW) each rail's drop scales to 0.609% (VDD,
7.3 mV) and 0.533% (VSS, 6.4 mV). Sign-off's 1.6% at the workload's own power
is the same bar.

Project checks in the same run, all passing:

.. code-block:: text

   PASS 8 chains of 913, 913, 914, 913, 913, 914, 913, 914 flops (7307 in all), 11 lockup latches, each scan_out gated with scan_en
   PASS slow insertion 2.317 ns, skew 0.216 ns
   PASS fast insertion 1.037 ns, skew 0.127 ns
   PASS hold cells 5295 of 5295 named, 40276 um2 of 839795 um2 cell area (4.8%, limit 10%)
   chain 0: latency 913, 915 bits checked, 0 wrong     (and so on for chains 1 to 7)
   worse run: workload, 81.7 mW against mbist_pass 63.1 mW (1.29 times)

The netlist MBIST run injected faults into the final netlist's banks and
read the log over the TAP. The first case, for example:

.. code-block:: text

   MBIST fault injected: macro 9 (row 2 bank 1) address 300 bit 5 stuck at 1
   MBIST log read over the TAP: 0x0015964b, macro 9 address 300 bit 5 element 1

The clock-tree figures of the project's check are higher than at
``50fd252`` (2.189 and 0.175 ns slow) because the check now reads each
corner's own parasitics. On the ``50fd252`` layout it reads 2.311 and
0.219 ns with them (``flow_signoff_correlation.rst``).

Worst paths
-----------

Per mode, the worst setup path at the slow corner and the worst hold path
at the fast corner, from the run's ``timing/MODE/CORNER`` reports.
``mbist`` has the constraints of ``func`` for the paths below and the same
worst paths.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
   * - ``func``, ``mbist``
     - setup, slow
     - ``u_row0.u_bank0.u_macro`` (``B_CLK``)
     - ``u_row0.g_bank[0].data_q[15]``
     - 0.5428
   * - ``func``, ``mbist``
     - hold, fast
     - ``scan_in[0]``
     - ``u_tap.dr_shift[27]`` (``SCD``)
     - 0.0892
   * - ``shift``, ``capture``
     - recovery, slow
     - ``trst_n``
     - ``u_tap.tdo`` (falling-edge register)
     - 3.4692
   * - ``shift``, ``capture``
     - hold, fast
     - ``u_row1.fill_data_q[42]``
     - ``u_row1.g_bank[2].data_q[11]`` (``SCD``)
     - 0.1036

The ``func`` setup path is a read of bank (0, 0) into its read data
register:

.. code-block:: text

     2.2664 ^ u_row0.u_bank0.u_macro/B_CLK
     8.9773 ^ u_row0.u_bank0.u_macro/B_DOUT[15]     6.7109  (macro read)
     9.0301 v _38556_/Y (sg13g2_inv_1)              0.0528
     9.5355 ^ _38558_/Y (sg13g2_o21ai_1)            0.5055  37.4 fF, slew 0.596 ns
    10.6563 ^ u_row0.g_bank[0].data_q[15]/CLK       capture through the bank's clock gate
    -0.4978   library setup time
     0.5428   slack (MET)

The bank's read takes 6.71 of the 8.5 ns. The inverter and the
``o21ai_1`` stand at the bank's southeast corner, by its ``B_DOUT`` pins at
(1005.6, 1406.2) um, and the register stands 136 um further east at
(1143.8, 1398.6) um, in the north channel under bank (0, 1). The
``o21ai_1`` drives that wire with a 0.6 ns slew, which costs 0.5 ns in the
gate and raises the register's setup to 0.5 ns. A stronger gate or a buffer
would take back most of that, and so would a register placed by the
bank's pins. The routed repair stops at 0.37 ns, so it left this path. At
``50fd252`` the worst path was the same structure on bank (2, 0), register
``data_q[10]``, at 0.343 ns, with 46 fF on its ``o21ai_1``. On the closing
layout the routed repair raised the 33 endpoints below 0.37 ns (worst 0.211
ns before it), and the bank (0, 0) read, above that margin, became the
worst.

The ``func`` hold path is ``scan_in[0]`` into the TAP's data register, held
at 0 in function but timed against ``tck``. Its budget counts from the
clock of a TAP register at 0.890 ns, and the capturing register takes its
clock at 0.979 ns, so the path's own 0.140 ns meets the 0.088 ns hold
requirement and 0.05 ns of uncertainty with 0.089 ns to spare. The worst
test-mode hold path is a scan link into a bank register behind its clock
gate, with 0.104 ns. The test-mode setup figure is the ``trst_n`` recovery
check at the falling-edge ``tdo`` register, with half a ``tck`` period.

Flow against sign-off
---------------------

``flow/correlation.py`` sets the flow's final timing
(``reports/6_final.rpt``) against the run's report:

.. code-block:: text

   mode     corner check      flow  signoff  diff_ps
   func     slow   setup    0.5423   0.5428     -0.5
   func     slow   hold     0.2923   0.2922      0.1
   func     fast   setup    2.6156   2.6141      1.5
   func     fast   hold     0.0875   0.0892     -1.7
   shift    slow   setup    3.4046   3.4692    -64.6
   shift    slow   hold     0.2923   0.2922      0.1
   shift    fast   setup    4.1926   4.1921      0.5
   shift    fast   hold     0.1038   0.1036      0.2
   (capture as shift, mbist as func)

Every figure agrees within 1.7 ps but setup at the slow corner in the test
modes. There the flow's worst path is the ``tdo`` output, whose budget
counts from the mean ``tck`` arrival. Sign-off takes that mean over the
registers that ``tck`` reaches in the mode (2.32 ns). In the flow the same
helper counted from a register at 2.20 ns, most likely because the layout
tool lists a clock's registers without the case analysis (tools notes), so
the flow reads that path 0.24 ns short of sign-off and it becomes its
worst. The cause was not traced further, since the binding figures are not
affected.

Not run or not checked
----------------------

- The kit's extra DRC rules and the density rules are not part of this run
  (``extra_rules = false`` as at a release). The extra rules ran once on
  this layout's GDS on their own (``drc_extra_rules.rst``).
- Dynamic IR drop is not analysed.
