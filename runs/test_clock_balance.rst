Test clock balance
==================

In shift and capture ``tck`` reaches every register: the TAP's directly, the
core and APB registers through the ``A1`` inputs of the test clock muxes
``u_clk_mux_core`` and ``u_clk_mux_apb``. The clock tree stage pads the
three trees so that ``tck`` arrives at all three together. At ``50fd252``
its log read

.. code-block:: text

   cts: tck reaches the core tree at 2.536 ns, the APB tree at 2.709 (was 2.455), the TAP at 2.600 (was 2.449)

so the APB pad had overshot a 0.081 ns gap by 0.173 ns and stayed in,
although the stage takes out a pad that leaves a larger gap than it closes.

Cause
-----

Two faults lay behind the line.

- ``remove_buffers`` left the overshooting pad in place without a message,
  so the stage's rule had no effect.
- The tree builder had taken both mux inputs for sinks of ``tck`` and hung
  them in its tree: the core mux input one buffer below the root, the APB
  mux input ten levels down beside the TAP registers. The TAP pad went on
  the ``tck`` port's net, in front of both, and delayed all three trees by
  the same 0.12 ns. The core figure of the log was taken before that pad and
  was stale.

Fix
---

``flow/cts.tcl`` now puts both mux inputs back on the ``tck`` port's net and
removes the tree buffers that fed them alone. The TAP, core and APB trees
then each start at a pin of their own, and each is padded there up to the
latest of the three. A pad that overshoots is taken out by reconnecting its
loads, and the stage stops unless the latency returns to its value before
the pad. Pads stand among their loads, where the tool had placed one 0.25 ns
of wire away. The stage's line at the build of ``9617cfc``:

.. code-block:: text

   cts: clock_pad_test_apb took out a sg13g2_buf_2 that would leave -0.064 ns against 0.034
   cts: tck reaches the core tree at 2.385 ns (was 2.385), the APB tree at 2.356 (was 1.026), the TAP at 2.390 (was 2.390)

The APB tree, now fed from the port's net, needed 1.33 ns of delay cells.
The TAP needed none, and the three trees lie within 34 ps of each other on
the placement estimates.

Results
-------

``make test-clocks`` (``flow/test_clocks.tcl``) times the routed layout in
shift and capture with each corner's parasitics, one session a mode and
corner, and reports the mean ``tck`` arrival at the rising-edge scan flops
of each tree, every chain link between trees and the worst paths between
trees. Before is the ``50fd252`` layout with the corrected extraction
(``flow_signoff_correlation.rst``), after is the build of ``9617cfc``.

.. list-table:: Mean ``tck`` arrival at the registers of each tree (ns)
   :header-rows: 1

   * - Corner
     - Layout
     - TAP (51)
     - Core (7,011)
     - APB (244)
     - Spread
   * - slow
     - ``50fd252``
     - 2.520
     - 2.681
     - 2.578
     - 0.161
   * - slow
     - ``9617cfc``
     - 2.319
     - 2.440
     - 2.306
     - 0.134
   * - fast
     - ``50fd252``
     - 1.051
     - 1.150
     - 1.096
     - 0.099
   * - fast
     - ``9617cfc``
     - 0.982
     - 1.062
     - 0.998
     - 0.080

The core tree now arrives last by 0.12 ns at the slow corner, where the
placement estimates put the three together: its routed trunk and branches
grow more than the others' short trees. The routed spread fell by a sixth.

Each of the ten chain links between trees (eight from the TAP into the core
tree, two from the core into the APB tree) runs through a negative-level
lockup latch of the launching tree, so the next flop captures half a
period later. Their slack is the same in shift and capture:

.. list-table:: Worst slack of the chain links between trees (ns)
   :header-rows: 1

   * - Link
     - Corner
     - Setup before
     - Hold before
     - Setup after
     - Hold after
   * - TAP to core
     - slow
     - 22.725
     - 25.604
     - 22.795
     - 25.627
   * - TAP to core
     - fast
     - 24.062
     - 25.134
     - 24.058
     - 25.146
   * - core to APB
     - slow
     - 23.152
     - 25.603
     - 23.182
     - 25.662
   * - core to APB
     - fast
     - 24.150
     - 25.173
     - 24.161
     - 25.190

The balance matters for the functional paths between trees, which the test
modes time on ``tck`` alone. Worst hold at the fast corner, the same in
shift and capture:

.. list-table:: Worst hold slack of paths between trees, fast corner (ns)
   :header-rows: 1

   * - From, to
     - ``50fd252``
     - ``9617cfc``
   * - TAP to core
     - 0.127
     - 0.186
   * - core to TAP
     - 0.247
     - 0.232
   * - core to APB
     - 0.182
     - 0.178
   * - APB to core
     - 0.094
     - 0.161

No path joins the TAP and APB trees. These slacks include the hold repair of
each layout, so they show the balance only together with it.

Not checked
-----------

The balance is set on placement estimates at the slow corner. A balance on
routed latencies would need a pass after routing, which the flow does not
make.
