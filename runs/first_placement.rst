First placements
================

These are the first runs of the layout flow on a fresh machine, from
synthesis through detailed placement and the placed timing report. Each run
took under two minutes on 8 threads, most of it in the early sign-off run.

Runs
----

- ``standin_1`` ran while the residency tracker was still being written. We
  used a placeholder ``gce_residency`` with the real ports and simpler logic,
  kept in the build folder and never committed. The netlist had 30,232 cells
  against 31,163 with the real tracker, so the floorplan and the checks saw
  a design of the right size.
- ``real_1`` is the first run on the complete RTL (``fd21c8b``, with the
  tracker's next edit, later committed as ``660b645``, in the work tree).
- ``real_2`` adds port buffers and an explicit repair after global
  placement (``3de8d02``), on the RTL of ``116c2f1``.

Every stage passed in all three runs. ``check_placement`` was clean, both
supply nets were one piece, and the floorplan check passed its 12 items.

Early sign-off
--------------

The early sign-off run on ``standin_1`` failed one item:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 70 s
           fail paths: 1 of 25 exceptions match no path in any mode:
           set_false_path at constraints/functional.sdc:73

That line was ``set_false_path -from [get_ports scan_in*]``. Until the chains
are stitched, ``scan_in`` drives nothing, so the exception matched no path.
It was also a false path inside one clock with no proof behind it. We
removed it (``73c9a43``). The flow document now states the rule that keeps
``scan_in`` clean once chains exist: each chain begins at a rising-edge
``tck`` register. After the fix the run on ``real_2`` gave:

.. code-block:: text

   PASS  constrained  33 of 33 items passed, 64 s
   PASS  exceptions   3 of 3 items passed, 65 s
   PASS  sdc          40 of 40 items passed, 65 s
   SIGNOFF PARTIAL icefish_gce (not signed off): 4 passed; ...

Slew at the bank BIST pins
--------------------------

``real_1`` met setup but left 40 slew misses, all on the BIST address and
enable pins that the collar shares between the four banks of a row:

.. code-block:: text

   u_row1.u_bank2.u_macro/A_BIST_ADDR[2]    0.60    1.19   -0.60 (VIOLATED)
   u_row0.u_bank2.u_macro/A_BIST_ADDR[7]    0.60    1.17   -0.57 (VIOLATED)
   u_row3.u_bank2.u_macro/A_BIST_MEN        0.60    1.05   -0.46 (VIOLATED)

The repair inside timing-driven global placement works on its own estimate
and left these nets long. ``real_2`` runs ``buffer_ports``, ``repair_design``
and ``repair_timing -setup`` (0.1 ns margin) on the placed design, which
cleared every slew, capacitance and fanout miss. The setup repair changed
nothing and was taken back, since no endpoint missed.

Results
-------

Timing is functional mode at the slow corner, ideal clocks, 5% derates and
0.25 ns setup uncertainty. Cells count standard cells after placement,
including about 7,300 scan data ties and the repair buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``standin_1``
     - ``real_1``
     - ``real_2``
   * - WNS ``clk_core`` (ns)
     - 0.655
     - 0.604
     - 0.597
   * - TNS (ns)
     - 0
     - 0
     - 0
   * - worst hold, ideal clocks (ns)
     - -0.455
     - -0.455
     - -0.455
   * - slew misses
     - 4
     - 40
     - 0
   * - cells
     - 42,029
     - 43,031
     - 45,053
   * - cell area (um2)
     - 799,207
     - 813,561
     - 828,473
   * - global routing overflow
     - 0
     - not run
     - 0

The target at placement is a WNS no worse than -0.43 ns, which ``real_2``
meets by 1.03 ns.

Worst paths
-----------

The worst setup paths of ``clk_core`` run from a bank's clock through
``B_DOUT`` (6.7 ns at the slow corner with the derate) and the two gates of
the read register's input choice to ``data_q``. They have 0.60 to 0.84 ns
of slack, as the architecture note expects.

.. code-block:: text

   0.000 ^ u_row3.u_bank0.u_macro/B_CLK (RM_IHPSG13_2P_512x16_c2_bm_bist)
   6.707 ^ u_row3.u_bank0.u_macro/B_DOUT[3] (RM_IHPSG13_2P_512x16_c2_bm_bist)
   6.767 v _38888_/Y (sg13g2_inv_1)
   6.911 ^ _38891_/Y (sg13g2_o21ai_1)
   7.203 ^ rebuffer8842/X (sg13g2_buf_4)
   7.261 ^ u_row3.g_bank[0].data_q[3]$_DFF_P_/D (sg13g2_sdfrbp_1)
   0.604   slack (MET)

The buffer in that path drives 0.1 pF: the read register sits some way from
its bank's pins. The placer had no reason to pull it closer at this slack.

The deepest logic between flip-flops has about 1 ns of slack and is not an
RTL problem at this stage:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Levels
     - Start
     - End
   * - 0.99
     - 35
     - ``u_vfilter.tap1_q[3]``
     - ``u_vfilter.vf_value[14]``
   * - 1.07
     - 39
     - ``u_grid_in.read_buffer``
     - ``u_grid_in.cur_fp_line_min[15]``
   * - 1.08
     - 38
     - ``u_vfilter.side_line_q[10]``
     - ``u_vfilter.offset_q[45]``
   * - 1.09
     - 39
     - ``u_grid_in.read_buffer``
     - ``u_grid_interp.g_line[0][32]``

Picture and congestion
----------------------

Global routing of ``real_2`` used 8.5% of the tracks (Metal3 the most, at
11.4%) and ended without overflow. The fullest gcells (93% of what detailed
routing can fill) lie in the gap between banks 2 and 3 of row 1, next to
their pin edge. The picture
(``doc/layout.png``) shows the node buffer and tracker filling the west
strip, the bank row logic in the two channels, and the vertical filter and
output stage at the east end of channel N. The east strip and the south
strip hold almost no cells, and the TAP's registers sit in the west strip
about 600 um above their pins.

Not checked
-----------

- The equivalence proof of these netlists did not close (see
  ``equivalence_grid_interp.rst``).
- Hold, the clock tree, scan chains, routing and the fast corner are not
  run yet. The hold figure above is with ideal clocks and is mostly the
  banks' input hold.
- The supply grid warns 128 times that a Metal5 strap touching only the end
  of a bank supply pin gets no via (PDN-0110). Every pin is also crossed by
  a full strap, and the grid check passes, but no IR drop was computed.
