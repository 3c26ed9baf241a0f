CI checks on bad inputs
=======================

Each check that ``make ci-flow`` adds was run once on a spoiled input, to see
that it fails. The spoiled copies were made in the build folder from the
``real_2`` databases and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Spoiled input
     - Result
   * - ``flow/check_global.tcl``
     - ``functional.sdc`` without the ``out_tready`` input delay, with a
       false path from ``u_nothing/*`` and a multicycle path to a missing
       cell
     - fails, 5 faults (two names not found, two exceptions that do nothing,
       one input without a delay)
   * - ``flow/check_global.tcl``
     - ``functional.sdc`` without the output delay of the output stream
     - fails: 21 outputs without a delay, 21 unconstrained endpoints
   * - ``flow/check_global.tcl``
     - bank (0, 1) moved onto bank (0, 0), 1 nm off the grid and no longer
       fixed, and one ``sg13g2_nand2_1`` taken off both supply nets
     - fails, 4 faults (not fixed, off the grid, overlap, 2 supply pins on
       no net)
   * - ``checks/early_verdict.py``
     - the early sign-off report of ``standin_1``, which failed
       ``exceptions:paths``
     - fails (exit 1)
   * - ``checks/early_verdict.py``
     - a missing report
     - fails (exit 2)

Lines from the third case:

.. code-block:: text

   FAIL macro u_row0.u_bank1.u_macro is PLACED, not fixed
   FAIL macro u_row0.u_bank1.u_macro is off the manufacturing grid
   FAIL macros u_row0.u_bank0.u_macro and u_row0.u_bank1.u_macro overlap
   FAIL supply: 2 supply pins of cells are on no net

The grid check (``check_power_grid -floorplanning``) still reported both nets
as connected in that case, because it leaves out instances that are not
fixed, so the moved bank was caught by the placement tests alone. A bank
moved while it stays fixed was not tried.

The floorplan check fails its own bad DEF on every CI run. Its scan items
were added after these runs. The bad DEF now also turns one scan flop back
into ``sg13g2_dfrbp_1``, which fails ``scan flops``:

.. code-block:: text

   FAIL scan flops: 7306 of 7307 flip-flops are sg13g2_sdfrbp_1; not u_apb_regs.apb_prdata[0]$_DFFE_PN0P_
