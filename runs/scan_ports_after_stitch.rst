Scan ports in functional mode after stitching
=============================================

We ran the stitch stage (``flow/stitch.tcl`` as of ``132bb7f``) on the
``real_2`` placement in the build folder and timed the result with the
sign-off constraints of functional mode (``constraints/func.sdc``) at the slow
corner, ideal clocks. Nothing of this run was kept.

The flow's own constraints false-path ``scan_in`` (``flow/scan_paths.sdc``),
but sign-off reads ``func.sdc``, which has no such exception since
``73c9a43``. The scan data pin's checks do not depend on ``SCE``, so every
chain head is timed from its ``scan_in`` port:

.. code-block:: text

   max_delay/setup group path delay
   u_row3.g_bank[2].data_q[9]$_DFF_P_/SCD (sg13g2_sdfrbp_1)    7.89   20.87  -12.98 (VIOLATED)
   u_grid_in.g_buffer[0].sample_sr[13][5]$_DFF_P_/SCD (sg13g2_sdfrbp_1)    8.10   20.12  -12.02 (VIOLATED)

   max_delay/setup group apb_clk
   u_reset_sync_apb.sync_q[0]$_DFF_PN0_/SCD (sg13g2_sdfrbp_1)   59.33   70.25  -10.93 (VIOLATED)

   max_delay/setup group tck
   u_tap.ir_shift[2]$_DFFE_PP_/SCD (sg13g2_sdfrbp_1)   49.27   20.38   28.89 (MET)

- Heads on the core tree are bounded by the 8.5 ns crossing from ``tck``,
  which the 20 ns input delay cannot meet.
- Heads on the APB tree, and the chain steps from TAP registers into APB
  registers, are timed as ordinary paths between ``tck`` and ``apb_clk``.
  ``functional.sdc`` bounds no crossing between these two clocks, because
  before stitching no path runs between them (checked on ``real_2``: none
  in either direction).
- One chain begins at the first stage of the APB reset synchronizer.
- Chains that begin at a rising-edge TAP register time cleanly (28.9 ns of
  slack at ``u_tap.ir_shift[2]``).

Not decided here: the crossing bounds between ``tck`` and ``apb_clk`` can
only be added together with the stitched chains, since without them the
exceptions would match no path and fail the early sign-off run.
