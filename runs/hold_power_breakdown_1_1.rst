Hold cells and power of the release 1.1 layout
==============================================

The release 1.1 layout holds 6,912 hold-repair cells, 52,409 um2 or 6.1% of
the logic cell area. They are buffers in chains, 5,957 of them
``sg13g2_buf_1``, because the flow keeps the kit's delay cells
(``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1``) out of hold repair.
Before a later layout removes hold cells and power at their cause, we broke
down the power and the hold cells of one build of release 1.1. The same
command makes the same tables on the new build.

Build and command
-----------------

The breakdown read the flow build and the sign-off output of release 1.1
that the release build of ``98545b6`` made when it signed off release 1.1
again (``release_1_2.rst``):

- final DEF sha256
  ``de118b5423a46b1164075ba98ece668af9210041447826cc878710d0b385ecc0``
- ``SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults``
- ``power_mw`` 86.16 on the run ``test=workload`` in mode ``func`` at the
  typical corner

The scripts were those of ``8482d12``:

.. code-block:: text

   make -f Makefile -f scripts/breakdown.mk breakdown THREADS=4 \
     BREAKDOWN_FLOW=/var/cache/icefish/rel12/build/flow \
     BREAKDOWN_SIGNOFF=/var/cache/icefish/rel12/build/signoff/icefish_gce \
     BREAKDOWN_DIR=/var/cache/icefish/breakdown/rel11

It took 76 s on four threads, about 30 s of it in the timer session. The
output folder holds the tables as TSV files, the summary ``breakdown.txt``
and the timing of every chain end in ``hold_endpoints.tsv``.

Method
------

Power comes from sign-off's ``power/instances.tsv``, in which a cell's
switching power is that of the net it drives. Every component of the final
DEF goes to one part, by the first rule that fits:

#. banks, by master (``RM_IHPSG13_2P_512x16_c2_bm_bist``)
#. hold cells, the names in ``4_1_cts.hold_cells``, ``5_1_grt.hold_cells``
   and ``5_3_eco.hold_cells``
#. clock gates (``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``)
#. decap, fill and antenna diodes, by master
#. spares (``spare_*``)
#. clock tree: ``clock_*`` (trunk, taps, tap and test clock padding),
   ``clkbuf_*`` and any other buffer or inverter that drives a net of
   ``USE CLOCK``
#. other repair cells: ``rebuffer*``, ``fanout*``, ``load_slew*``,
   ``remap*`` and the ``hold*`` cells that no list names
#. port buffers (``input*``, ``output*``) and scan stitching cells
   (``scan_*``)
#. units, by the first component of the name
#. logic whose synthesized name (``_N_``) carries no unit

An instance that no rule takes stops the script, and so does a DEF
component without a row in the power table or a row without a component.

Each hold cell's output is followed through other hold cells, and through
buffers and inverters, to the pins on which its chain ends. Repair buffers
and inverters are followed as well because 194 hold cells drive one, most of
them in front of bank address pins, and a buffer input ends no timing path.
An end takes the first class that fits:

#. input ports: its net, traced back through hold cells, buffers and
   inverters, comes from an input port
#. bank BIST inputs: a bank pin with ``BIST`` in its name
#. bank functional inputs: any other bank input
#. test-mode paths: a scan data pin (``SCD``), or an end whose worst hold
   slack in ``shift_fast`` or ``capture_fast`` is below that of ``slow``
   and ``fast``
#. register to register: the rest

A hold cell whose chain ends on several classes takes the first of them.

``scripts/hold_endpoints.tcl`` times the chain ends in the layout tool. It
reads ``flow/corners.tcl``, ``flow/timing.tcl`` and
``flow/backend_settings.tcl`` as ``flow/eco.tcl`` does, with
``6_final.odb``, ``6_final_slow.spef`` in scene ``slow`` and
``6_final_fast.spef`` in ``fast``, ``shift_fast`` and ``capture_fast``.
For each end and scene it takes the worst hold path, to the pin for a
register, bank pin or port and through the pin for a gate input, and the
cell delay of the hold cells on it (arrival at each hold cell's output less
arrival at its input). The slack less that delay is the slack without hold
cells. The need is what that slack lacks to 0, and to +0.1 ns, the flow's
hold margin. The slow corner is the scene ``slow``, the fast corner the
worst of the three fast scenes. Median and 90th percentile are nearest-rank
figures over every end of a group, those that need nothing included.

Power
-----

Sign-off's power groups and its figure ``power_mw``:

.. list-table:: Sign-off power groups
   :header-rows: 1

   * - Figure
     - mW
     - Share
   * - ``power_mw``
     - 86.162
     - 100.0%
   * - ``clock_power_mw``
     - 10.351
     - 12.0%
   * - ``sequential_power_mw``
     - 27.390
     - 31.8%
   * - ``combinational_power_mw``
     - 6.513
     - 7.6%
   * - ``macro_power_mw``
     - 41.907
     - 48.6%
   * - ``leakage_power_mw``
     - 0.036
     - 0.0%
   * - ``internal_power_mw``
     - 74.615
     - 86.6%
   * - ``switching_power_mw``
     - 11.511
     - 13.4%

The sign-off figures add up: internal, switching and leakage give 86.162 mW,
and so do the clock, sequential, combinational and macro groups.

.. list-table:: Power by part
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
     - Switching (mW)
     - Total (mW)
     - Share
   * - ``u_apb_regs``
     - 415
     - 28,613
     - 0.001
     - 1.351
     - 1.57%
   * - ``u_clk_mux_apb``
     - 1
     - 20
     - 0.001
     - 0.003
     - 0.00%
   * - ``u_clk_mux_core``
     - 1
     - 20
     - 0.003
     - 0.006
     - 0.01%
   * - ``u_grid_in``
     - 3,073
     - 211,875
     - 0.009
     - 1.865
     - 2.16%
   * - ``u_grid_interp``
     - 826
     - 56,950
     - 0.057
     - 3.762
     - 4.37%
   * - ``u_mbist``
     - 141
     - 9,722
     - 0.003
     - 0.740
     - 0.86%
   * - ``u_out``
     - 110
     - 7,584
     - 0.034
     - 0.672
     - 0.78%
   * - ``u_reset_sync_apb``
     - 3
     - 156
     - 0.000
     - 0.004
     - 0.01%
   * - ``u_reset_sync_core``
     - 3
     - 156
     - 0.000
     - 0.010
     - 0.01%
   * - ``u_reset_sync_start``
     - 3
     - 158
     - 0.000
     - 0.002
     - 0.00%
   * - ``u_reset_sync_tap``
     - 3
     - 158
     - 0.000
     - 0.002
     - 0.00%
   * - ``u_residency``
     - 721
     - 49,711
     - 0.055
     - 3.388
     - 3.93%
   * - ``u_row0``
     - 793
     - 29,506
     - 0.282
     - 2.952
     - 3.43%
   * - ``u_row1``
     - 793
     - 29,506
     - 0.293
     - 2.963
     - 3.44%
   * - ``u_row2``
     - 793
     - 29,506
     - 0.385
     - 3.148
     - 3.65%
   * - ``u_row3``
     - 793
     - 29,506
     - 0.374
     - 3.126
     - 3.63%
   * - ``u_tap``
     - 48
     - 3,309
     - 0.000
     - 0.042
     - 0.05%
   * - ``u_tile_fill``
     - 204
     - 14,065
     - 0.090
     - 1.344
     - 1.56%
   * - ``u_vfilter``
     - 221
     - 15,237
     - 0.224
     - 2.011
     - 2.33%
   * - banks (``RM_IHPSG13_2P_512x16_c2_bm_bist``)
     - 16
     - 1,415,706
     - 0.019
     - 41.907
     - 48.64%
   * - clock tree
     - 1,306
     - 22,281
     - 5.550
     - 10.138
     - 11.77%
   * - clock gates
     - 45
     - 1,388
     - 0.058
     - 0.205
     - 0.24%
   * - hold cells
     - 6,912
     - 52,409
     - 0.282
     - 0.796
     - 0.92%
   * - other repair cells
     - 7,109
     - 53,209
     - 1.060
     - 1.255
     - 1.46%
   * - port buffers
     - 235
     - 1,787
     - 0.033
     - 0.046
     - 0.05%
   * - scan stitching
     - 34
     - 544
     - 0.000
     - 0.008
     - 0.01%
   * - logic without a unit name
     - 22,058
     - 209,041
     - 2.699
     - 4.393
     - 5.10%
   * - decap
     - 29,650
     - 360,527
     - 0.000
     - 0.022
     - 0.03%
   * - spares
     - 680
     - 9,580
     - 0.000
     - 0.000
     - 0.00%
   * - antenna diodes
     - 26
     - 142
     - 0.000
     - 0.000
     - 0.00%
   * - fill
     - 94,444
     - 1,095,003
     - 0.000
     - 0.000
     - 0.00%
   * - total
     - 171,460
     - 3,737,374
     - 11.511
     - 86.162
     - 100.00%

The parts add up to 86.162 mW against ``power_mw`` 86.162 mW, a difference
below 0.001% (limit 0.1%). The unit lines hold registers and ties, and the
test clock muxes and reset synchronizers are units of their own. Synthesis
named 22,058 of the logic gates without their unit, and these stand on a line
of their own. The other repair cells include 97 cells named ``hold*`` that no
hold list names (88 ``sg13g2_buf_1`` and 9 ``sg13g2_buf_2``, 720 um2,
0.006 mW).

Hold cells by step
------------------

Masters are given without the ``sg13g2_`` prefix. The power of a hold cell
includes the switching power of the net it drives.

.. list-table:: Hold cells by step
   :header-rows: 1

   * - Step
     - Cells
     - Area (um2)
     - Power with nets (mW)
     - Masters
   * - clock tree stage (4_1_cts)
     - 4,269
     - 33,044
     - 0.607
     - buf_1 3388, buf_2 796, buf_4 85
   * - global route (5_1_grt)
     - 330
     - 2,442
     - 0.017
     - buf_1 313, buf_2 14, buf_4 3
   * - routed repair (5_3_eco)
     - 2,313
     - 16,923
     - 0.173
     - buf_1 2256, buf_2 51, buf_4 6
   * - total
     - 6,912
     - 52,409
     - 0.796
     - buf_1 5957, buf_2 861, buf_4 94
   * - test clock padding (outside the total)
     - 3
     - 42
     - 0.002
     - dlygate4sd3_1 2, buf_2 1

The steps add up to the count and area of the hold-area check on the same
DEF and lists:

.. code-block:: text

   PASS hold cells 6912 of 6912 named, 52409 um2 of 856417 um2 cell area (6.1%, limit 10%)

The three ``clock_pad_test_apb_*`` cells balance the APB test clock tree.
No hold list names them, so they stand outside the total and among the clock
tree's cells in the power table.

Hold cells by endpoint class
----------------------------

The 6,912 hold cells lead to 2,884 chain ends.

.. list-table:: Hold cells by endpoint class
   :header-rows: 1

   * - Class
     - Ends
     - Hold cells
     - Of them on several classes
     - Area (um2)
     - Power with nets (mW)
     - Masters
   * - input ports
     - 115
     - 215
     - 0
     - 1,615
     - 0.042
     - buf_1 191, buf_2 22, buf_4 2
   * - bank BIST inputs
     - 550
     - 483
     - 18
     - 3,732
     - 0.000
     - buf_1 382, buf_2 93, buf_4 8
   * - bank functional inputs
     - 556
     - 3,828
     - 271
     - 29,524
     - 0.677
     - buf_1 3084, buf_2 672, buf_4 72
   * - test-mode paths
     - 1,576
     - 2,254
     - 23
     - 16,565
     - 0.065
     - buf_1 2176, buf_2 66, buf_4 12
   * - register to register
     - 87
     - 132
     - 0
     - 973
     - 0.012
     - buf_1 124, buf_2 8
   * - total
     - 2,884
     - 6,912
     - 312
     - 52,409
     - 0.796
     - buf_1 5957, buf_2 861, buf_4 94

312 hold cells lead to ends of several classes and take the first of them.
Of the 115 input port ends, 63 come from ``fill_tdata``, 37 from
``apb_pwdata``, 8 from ``scan_in``, 3 each from ``fill_tid`` and
``apb_rst_n`` and 1 from ``fill_tlast``. Of the 1,576 test-mode ends, 1,351
are scan data pins and 225 have their worst slack in a test scene (148
``D`` pins, 40 output ports, 37 gate inputs). The 87 register to register
ends are 64 ``D`` pins, 21 output ports and 2 gate inputs. In all, 77 ends
are gate inputs, timed on the worst path through them.

.. list-table:: Hold needed without the hold cells (ns)
   :header-rows: 1

   * - Class
     - Corner
     - Ends (no path)
     - Needing
     - Worst
     - Median
     - 90%
     - Worst to +0.1
     - Median to +0.1
     - 90% to +0.1
   * - input ports
     - slow
     - 115 (3)
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.073
     - 0.000
     - 0.000
   * - input ports
     - fast
     - 115 (0)
     - 7
     - 0.040
     - 0.000
     - 0.000
     - 0.140
     - 0.031
     - 0.092
   * - bank BIST inputs
     - slow
     - 550 (0)
     - 86
     - 0.532
     - 0.000
     - 0.134
     - 0.632
     - 0.000
     - 0.234
   * - bank BIST inputs
     - fast
     - 550 (0)
     - 126
     - 0.243
     - 0.000
     - 0.100
     - 0.343
     - 0.000
     - 0.200
   * - bank functional inputs
     - slow
     - 556 (0)
     - 431
     - 0.654
     - 0.337
     - 0.497
     - 0.754
     - 0.437
     - 0.597
   * - bank functional inputs
     - fast
     - 556 (0)
     - 457
     - 0.280
     - 0.170
     - 0.220
     - 0.380
     - 0.270
     - 0.320
   * - test-mode paths
     - slow
     - 1,576 (43)
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - test-mode paths
     - fast
     - 1,576 (0)
     - 17
     - 0.013
     - 0.000
     - 0.000
     - 0.113
     - 0.000
     - 0.047
   * - register to register
     - slow
     - 87 (0)
     - 2
     - 0.043
     - 0.000
     - 0.000
     - 0.143
     - 0.000
     - 0.000
   * - register to register
     - fast
     - 87 (0)
     - 2
     - 0.067
     - 0.000
     - 0.000
     - 0.167
     - 0.000
     - 0.058

No chain ends on a mask pin (``A_BM``, ``B_BM`` and their BIST pins) or on a
``B`` data pin, so those groups have no line below.

.. list-table:: Hold needed at the bank pins without the hold cells (ns)
   :header-rows: 1

   * - Class
     - Pins
     - Corner
     - Ends
     - Needing
     - Worst
     - Median
     - 90%
     - Worst to +0.1
     - Median to +0.1
     - 90% to +0.1
   * - bank BIST inputs
     - A address
     - slow
     - 131
     - 33
     - 0.488
     - 0.000
     - 0.234
     - 0.588
     - 0.000
     - 0.334
   * - bank BIST inputs
     - A address
     - fast
     - 131
     - 41
     - 0.226
     - 0.000
     - 0.132
     - 0.326
     - 0.000
     - 0.232
   * - bank BIST inputs
     - A data
     - slow
     - 256
     - 16
     - 0.201
     - 0.000
     - 0.000
     - 0.301
     - 0.000
     - 0.057
   * - bank BIST inputs
     - A data
     - fast
     - 256
     - 36
     - 0.104
     - 0.000
     - 0.012
     - 0.204
     - 0.000
     - 0.112
   * - bank BIST inputs
     - A control
     - slow
     - 20
     - 3
     - 0.146
     - 0.000
     - 0.001
     - 0.246
     - 0.000
     - 0.101
   * - bank BIST inputs
     - A control
     - fast
     - 20
     - 6
     - 0.098
     - 0.000
     - 0.050
     - 0.198
     - 0.041
     - 0.150
   * - bank BIST inputs
     - B address
     - slow
     - 132
     - 34
     - 0.532
     - 0.000
     - 0.249
     - 0.632
     - 0.000
     - 0.349
   * - bank BIST inputs
     - B address
     - fast
     - 132
     - 41
     - 0.243
     - 0.000
     - 0.136
     - 0.343
     - 0.000
     - 0.236
   * - bank BIST inputs
     - B control
     - slow
     - 11
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.028
     - 0.000
     - 0.000
   * - bank BIST inputs
     - B control
     - fast
     - 11
     - 2
     - 0.019
     - 0.000
     - 0.015
     - 0.119
     - 0.036
     - 0.115
   * - bank functional inputs
     - A address
     - slow
     - 132
     - 35
     - 0.654
     - 0.000
     - 0.302
     - 0.754
     - 0.000
     - 0.402
   * - bank functional inputs
     - A address
     - fast
     - 132
     - 47
     - 0.280
     - 0.000
     - 0.159
     - 0.380
     - 0.020
     - 0.259
   * - bank functional inputs
     - A data
     - slow
     - 256
     - 255
     - 0.585
     - 0.441
     - 0.513
     - 0.685
     - 0.541
     - 0.613
   * - bank functional inputs
     - A data
     - fast
     - 256
     - 255
     - 0.253
     - 0.197
     - 0.230
     - 0.353
     - 0.297
     - 0.330
   * - bank functional inputs
     - A control
     - slow
     - 7
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - bank functional inputs
     - A control
     - fast
     - 7
     - 3
     - 0.033
     - 0.000
     - 0.033
     - 0.133
     - 0.083
     - 0.133
   * - bank functional inputs
     - B address
     - slow
     - 144
     - 131
     - 0.584
     - 0.270
     - 0.395
     - 0.684
     - 0.370
     - 0.495
   * - bank functional inputs
     - B address
     - fast
     - 144
     - 136
     - 0.269
     - 0.153
     - 0.198
     - 0.369
     - 0.253
     - 0.298
   * - bank functional inputs
     - B control
     - slow
     - 17
     - 10
     - 0.155
     - 0.042
     - 0.150
     - 0.255
     - 0.142
     - 0.250
   * - bank functional inputs
     - B control
     - fast
     - 17
     - 16
     - 0.110
     - 0.063
     - 0.107
     - 0.210
     - 0.163
     - 0.207

Checks
------

The sum and count checks first ran on spoiled inputs in ``make
breakdown-bad``, a power table without the row of bank
``u_row0.u_bank0.u_macro`` and a routed repair list with a name added that
the DEF lacks:

.. code-block:: text

   FAIL power: the power table misses 1 of the DEF's components, u_row0.u_bank0.u_macro first
   FAIL power: the parts add up to 83.542 mW, -3.040% off power_mw 86.162 mW
   FAIL steps: the DEF lacks 1 of the listed hold cells, hold_absent first
   FAIL steps: the steps add up to 6913 hold cells, the hold-area check counts 6912 of 6913 named

On the build itself every check passed. Every worst path to a register,
bank pin or port ended at that pin and passed at least one hold cell, and
each of the 2,884 ends had a hold path in at least one scene. That check of
the paths was seen to fail, outside make, on a timing table with the end of
one path changed.

Not measured
------------

- The slack without hold cells takes out their cell delay alone. The load
  and wire that the driver would see without them, and another path to the
  same end through fewer hold cells, are not in the need.
- Test-mode hold at the slow corner. The flow has no slow test scenes, so
  the slow need is that of the functional mode, and 46 ends (3 input port,
  43 test-mode) have no path there.
- The memory test mode, which is no scene of the flow.
- The ends in sign-off's timer. The timing is the layout tool's alone.
- Power in any run but sign-off's workload at the typical corner. Its
  activity comes from a run without cell delays, so glitch power is left
  out.
- The unit of the 22,058 gates whose names carry none.
- The endpoint class of the 97 ``hold*`` cells outside the lists.
