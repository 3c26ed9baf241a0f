Test port budget correlation
============================

In shift and capture every port but ``tck`` is budgeted against ``tck``
(``constraints/test.sdc``). The budget counts from a reference register near
the mean ``tck`` arrival, which ``at_mean_arrival`` from the sign-off command's
SDC helper picks when the SDC is read. The helper has two branches: one for
timers without OpenSTA's inner commands, which the layout tool takes, and one
for OpenROAD and OpenSTA, which sign-off runs.

On the release run's layout (``a624050``) the flow's final timing agreed with
sign-off within 1.7 ps on every figure but test-mode setup at the slow corner,
which read 3.4046 ns against 3.4692 ns (-64.6 ps) in shift and in capture.
The flow's worst path there is the ``tdo`` output. Sign-off's is the ``trst_n``
recovery check at ``u_tap.tdo$_DFF_NN0_``.

Shift mode at the slow corner was timed twice on that layout: once in the
layout tool as ``flow/report_final.tcl`` sets it up (the final database, the
slow SPEF, ``constraints/shift.sdc``), and once in OpenROAD from the LEFs, the
final DEF and the same SPEF, which is the file sign-off read byte for byte
after its header. Each session printed the register and mean that
``at_mean_arrival`` took, the registers it averaged and the ``tdo`` path.

Reference register
------------------

.. list-table:: ``at_mean_arrival tck``, shift, slow corner
   :header-rows: 1

   * -
     - Layout tool
     - OpenROAD
   * - Registers averaged
     - 7,338
     - 7,318
   * - ``mean_clock_arrival tck``
     - 2.318390 ns
     - 2.320592 ns
   * - Reference clock pin
     - ``u_row0.g_bank[3].data_q[4]$_DFF_P_/CLK``
     - ``u_grid_in.g_buffer[0].sample_sr[20][11]$_DFF_P_/CLK``
   * - Its ``tck`` arrival, early and late
     - 2.2025 and 2.4343 ns
     - 2.2013 and 2.4400 ns

The OpenROAD session picked the register that sign-off's own run named, with
the same mean over the same 7,318 registers. Both branches take 7,306
flip-flops. The others differ as follows:

- The 32 clock pins of the 16 SRAM macros (``A_CLK``, ``B_CLK``) are averaged
  by the layout tool's branch alone. That branch skips cells whose
  ``is_macro`` property is set, and the layout tool reads 0 for the macro
  instances. The other branch skips the database's block masters.
- Eleven scan lockup latches (``scan_lockup_*/GATE_N``) and
  ``u_tap.tdo$_DFF_NN0_`` are averaged by the OpenROAD branch alone. That
  register is a rising-edge scan flop behind an inverter, so it is clocked by
  the falling edge of ``tck``. The layout tool's branch lists
  ``all_registers -rise_clock -edge_triggered``, which leaves out ``tdo`` and
  ten of the latches (all ``-fall_clock``) and ``scan_lockup_3_2`` (level
  sensitive). The OpenROAD branch takes every register clock pin with an
  active edge, of either sense.
- Case analysis plays no part. None of the 7,350 register clock pins is
  constant under the shift constraints in either timer.

The macros raise the layout tool's mean by 0.07 ps and the latches and
``tdo`` lower OpenROAD's by 0.15 ps. The rest of the 2.2 ps gap is the timers'
own delay calculation on the clock tree, since the 7,306 common flip-flops
average 2.318317 and 2.320742 ns. The choice of register moves the figure by
less than a picosecond. With the other timer's register forced as the
reference, ``tdo`` read 3.4047 ns in the layout tool (3.4046 with its own) and
3.6428 ns in OpenROAD (3.6423 with its own).

Cause
-----

The timers take different clock latencies at the reference register for the
output budget's setup check. The layout tool takes the early arrival, sign-off
the late one. The required side of the ``tdo`` path in each report:

.. code-block:: text

   flow (layout tool)
     50.0000   50.0000   clock tck (rise edge)
      2.2025   52.2025   clock network delay (propagated)
     -0.2500   51.9525   clock uncertainty
               51.9525 ^ u_row0.g_bank[3].data_q[4]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
    -20.0000   31.9525   output external delay
               31.9525   data required time
              -28.5479   data arrival time
                3.4046   slack (MET)

   sign-off
     50.0000   50.0000   clock tck (rise edge)
      2.4400   52.4400   clock network delay (propagated)
     -0.2500   52.1900   clock uncertainty
               52.1900 ^ u_grid_in.g_buffer[0].sample_sr[20][11]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
    -20.0000   32.1900   output external delay
               32.1900   data required time
              -28.5476   data arrival time
                3.6423   slack (MET)

For the input budgets both timers take the late arrival, 2.4343 and
2.4400 ns. In the layout tool ``tdo`` therefore falls 70.7 ps below the
``trst_n`` recovery check (3.4753 ns) and becomes the worst setup path. In
sign-off it keeps 3.6423 ns and the recovery check binds at 3.4692 ns. The
remaining 6.1 ps between the two recovery figures come from the reference
register's late arrival, 5.7 ps lower in the layout tool. Nearly all of it
lies at the first trunk buffer after the test clock mux
(``clock_trunk_020533``, 0.1407 against 0.1468 ns), in the timers' own delay
calculation. The 64.6 ps are these two parts, -70.7 and +6.1 ps.

Fix
---

``flow/report_final.tcl`` now reads the final DEF in place of the database,
and the final timing rule runs it in OpenROAD, the timer that sign-off runs,
as the extraction already does. Nothing else in the script changed. The eight
sessions were run by hand on the release run's layout with the rule's
environment. The ``tdo`` line of the shift report at the slow corner moved
from 3.4046 to 3.6423 ns, and the report's worst setup path is now the
``trst_n`` recovery check at 3.4692 ns, as at sign-off.

.. list-table:: Worst slack on the release run's layout, flow minus sign-off in ps
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Sign-off (ns)
     - Before
     - After
   * - shift, capture
     - slow
     - setup
     - 3.4692
     - -64.6
     - 0.0
   * - shift, capture
     - slow
     - hold
     - 0.2922
     - +0.1
     - 0.0
   * - shift, capture
     - fast
     - setup
     - 4.1921
     - +0.5
     - 0.0
   * - shift, capture
     - fast
     - hold
     - 0.1036
     - +0.2
     - 0.0
   * - func, mbist
     - slow
     - setup
     - 0.5428
     - -0.5
     - 0.0
   * - func, mbist
     - slow
     - hold
     - 0.2922
     - +0.1
     - 0.0
   * - func, mbist
     - fast
     - setup
     - 2.6141
     - +1.5
     - 0.0
   * - func, mbist
     - fast
     - hold
     - 0.0892
     - -1.7
     - 0.0

The other fourteen figures moved by at most 1.7 ps, each onto sign-off's
figure, and every report still counts no failing endpoint.

Not checked
-----------

- The rule change was not run through ``make`` on the release run's
  layout. The sessions ran with one thread each, as sign-off does, where the
  rule gives ``$(THREADS)``. Through ``make``, on the layout of release 1.1,
  the sixteen figures equal sign-off's (``closure_1_1.rst``).
- The repair stages, the clock check and the test clock report still time the
  test modes in the layout tool, with its reference register and latencies.
  Their test port figures were not compared with sign-off.
- Which latency is right for an output budget's reference register was not
  settled. Sign-off's reading is the bar.
- Why the layout tool reads ``is_macro`` as 0 for the SRAM macros was not
  followed further, since it moves the mean by 0.07 ps.
- The typical corner was not timed.
