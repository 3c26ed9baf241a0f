Hold repair in the test modes
=============================

The whole sign-off run at ``187d1dd`` passed with a hold slack of 0.002 ns in
shift and capture at the fast corner (``signoff_pass.rst``). The path runs
from the TAP's MBIST start toggle to the first stage of the MBIST start
synchronizer:

.. code-block:: text

   Startpoint: u_tap.bist_start_toggle$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by tck)
   Endpoint: u_mbist.u_start_sync.sync_q[0]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by tck)
       0.9510 ^ u_tap.bist_start_toggle$_DFFE_PN0P_/CLK (sg13g2_sdfrbp_1)
       1.0757 v u_mbist.u_start_sync.sync_q[0]$_DFF_PN0_/D (sg13g2_sdfrbp_1)
       1.1236 ^ u_mbist.u_start_sync.sync_q[0]$_DFF_PN0_/CLK (sg13g2_sdfrbp_1)
      -0.0912    1.0737   library hold time
       0.0020   slack (MET)

Cause
-----

The flow timed ``constraints/flow.sdc`` alone, which is functional
operation. There the path is a crossing from ``tck`` to ``clk_core``, bounded
by ``set_max_delay`` and without a hold check, so hold repair never saw it.
In shift and capture the test clock muxes put the core tree on ``tck``. The
path then becomes a ``tck`` path from the TAP tree into the core tree, whose
registers take the clock 0.17 ns after the TAP's at the fast corner. Nothing
but the flop's clock-to-output delay stood between them. The same holds for
the port budgets, which in the test modes count from the mean ``tck``
arrival over every register rather than from the mean ``clk_core`` arrival.

Fix
---

Behind the tree, the layout stages now time two more scenes, ``shift_fast``
and ``capture_fast``. Each is the fast corner under its own mode, whose
constraints are ``constraints/shift.sdc`` and ``constraints/capture.sdc``,
as sign-off reads them. The existing hold repairs at the clock tree
and global route stages work on every scene at once, with the same 0.1 ns
margin, so test-mode hold is repaired while functional setup at the slow
corner stays in view. No constraint or margin was changed.

- ``flow/corners.tcl`` names the functional mode ``func`` before anything is
  read, because naming the first mode later drops its constraints.
- ``flow/timing.tcl`` defines the two scenes (``define_test_scenes``), reads
  the test constraints once the tree is built and adds the test scenes to
  the stage reports.
- ``flow/cts.tcl`` defines the scenes after the tree and the balance steps,
  and the other stages before their parasitics.

A first try defined the scenes in ``corners.tcl``, before the tree. The tree
then came out differently: the tap balance read other latencies and added no
pad, the ``tck`` balance put the APB tree 0.95 ns behind the core tree, and
the clock check read a skew of 0.266 ns at the slow corner against 0.172.
Routed setup fell to 0.325 ns. That try was dropped, and the scenes now
appear only behind the balance steps. The tree and its balance lines are then
the same as at ``187d1dd``.

Results
-------

Both layouts were built with ``make final scan-check clock-check
hold-check``, the earlier one at ``187d1dd`` and the new one at ``ead5be3``
from the same stitched design. The
sign-off figures come from ``signoff run ... --only
slack,electrical,structure,crossings,clocks``. All five groups passed on the
new layout.

.. list-table:: Sign-off slack (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, mbist
     - slow
     - 0.319
     - 0.343
     - 0.223
     - 0.220
   * - func, mbist
     - typical
     - 1.995
     - 2.023
     - 0.095
     - 0.105
   * - func, mbist
     - fast
     - 2.584
     - 2.655
     - 0.033
     - 0.045
   * - shift, capture
     - slow
     - 2.851
     - 3.389
     - 0.144
     - 0.178
   * - shift, capture
     - typical
     - 3.588
     - 3.903
     - 0.052
     - 0.079
   * - shift, capture
     - fast
     - 3.966
     - 4.163
     - 0.002
     - 0.028

.. list-table:: Flow and project checks
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold cells, clock tree and global route stages
     - 3,993 and 166
     - 4,041 and 331
   * - hold-buffer area
     - 31,767 um2, 3.8%
     - 33,617 um2, 4.0%
   * - cells (without fill and banks), cell area
     - 43,136, 830,239 um2
     - 43,411, 833,115 um2
   * - routed setup slow, hold fast (flow, func)
     - 0.393, 0.051 ns
     - 0.416, 0.064 ns
   * - routed hold fast (flow, shift and capture)
     - not timed
     - 0.047 ns
   * - clock check, slow insertion and skew
     - 2.196, 0.172 ns
     - 2.189, 0.175 ns
   * - clock check, fast insertion and skew
     - 0.954, 0.084 ns
     - 0.952, 0.085 ns
   * - sign-off clock skew, port skew
     - 0.311, 0.169 ns
     - 0.299, 0.156 ns
   * - scan check
     - pass
     - pass, 8 chains of 913 or 914 flops, 11 lockup latches

The start toggle path now carries three hold buffers and has 0.165 ns of
hold slack in the flow's own routed timing. The worst test-mode hold at
sign-off is now a port path:

.. code-block:: text

   shift  0.0282  fill_tdata[40] (input port clocked by tck)   -> u_tile_fill.beat_data[40]$_DFF_P_
   shift  0.0328  fill_tid[2] (input port clocked by tck)      -> u_tile_fill.beat_tid[2]$_DFF_PN0_
   func   0.0448  fill_tdata[40] (input port clocked by clk_core) -> u_tile_fill.beat_data[40]$_DFF_P_

At 0.028 ns the test modes stay 2 ps under the 0.03 ns that functional
operation had before and 17 ps under its present 0.045 ns. In the flow's
timing the test scenes end 17 ps under the functional fast scene, and
sign-off reads both about 19 ps lower than the flow. A larger hold margin
would close that, but it pads every path of every mode, and it was not
tried.

Not checked
-----------

- The other sign-off groups and a whole run. The integrator's whole run
  remains to be made.
- The layout that sign-off read was built before two comments in
  ``flow/timing.tcl`` and ``flow/corners.tcl`` were reworded. The scripts as
  committed at ``ead5be3`` were built again from the clock tree on and gave
  the same routed and final DEF, byte for byte.
- Test-mode hold at the slow corner is not repaired in the flow. Sign-off
  reads 0.178 ns there.
- The memory test mode has no scene of its own, because its hold paths are
  those of functional operation (0.045 ns at the fast corner).
- Netlist simulation of the new layout.
