First whole sign-off run
========================

The first whole run of ``signoff run signoff/icefish_gce.toml -j 8`` read the
layout that ``make final`` built at ``f254db8`` in ``build/flow``, with the
chain order of that time (some chains headed on the core and APB trees). It
was stopped after 50 minutes in the kit's extra DRC rules, so it gave no
verdict. Every other group had finished:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, size, bench, placement, antenna, grid, equiv, coverage,
       macros, parasitics, corners, power, rtl, constrained, clocks,
       exceptions, sdc, gatesim, routing, ir, lvs, mutants
     - pass
   * - drc
     - not finished; the main, front-end, back-end and well decks and extra
       decks 1 to 5 had written their reports with no marker, extra deck 0
       was still running
   * - structure
     - FAIL, 3 of 6
   * - crossings
     - FAIL, 4 of 7
   * - electrical
     - FAIL, 36 of 37
   * - slack
     - FAIL, 66 of 84

The failures, from the report:

.. code-block:: text

   fail latch: 5 latches not listed under [[allow]] what = "latch": scan_lockup_0_121, ...
   fail constant_output: 2 constant outputs ...: req_data[30], req_data[31]
   fail unread_input: 10 unread inputs ...: apb_paddr[0], apb_paddr[1], apb_pwdata[24], ...
   fail unlisted/func: 181 crossings with no [[crossing]] entry
   fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[0], ...
   fail setup/func/slow_1p08V_125C: -15.998 ns, scan_in[7] to u_row3.g_bank[2].data_q[8]$_DFF_P_/SCD
   fail hold/shift/fast_1p32V_m40C: -0.051733 ns, scan_in[1] to u_apb_regs.hold_lines[0]$_DFFE_PN1P_/SCD
   fail removal/shift/slow_1p08V_125C: -0.044736 ns, apb_rst_n to u_reset_sync_apb.sync_q[0]$_DFF_PN0_/RESET_B

Cause and fix
-------------

- The lockup latches, the two request bits that the specification holds at
  0 and the ignored bus bits were not listed. They are now under
  ``[[allow]]`` with their reasons.
- No crossing was listed. The configuration now lists the reset pins, the
  toggles through ``gce_sync``, and the held configuration, status and MBIST
  log words qualified by those toggles. In shift and capture the reset
  synchronizers are bypassed, so the reset pins have an entry of their own
  there, and the interface specification now lets a tester change a reset
  only while ``tck`` is held low.
- The chains that began on the core tree took ``scan_in``, which is timed
  against ``tck``, into ``clk_core`` registers: 16 ns short in ``func``.
  Every chain now begins at a rising-edge TAP register (``dfa48c4``).
- ``scan_in`` had no buffer, because the ports were still unread when
  placement buffered the others. The stitch stage now puts one beside each
  chain head (``89f89c7``), which also gives the shift-mode hold paths from
  ``scan_in`` their delay.
- The TAP reset synchronizer's first stage fed a lockup latch of the next
  tree, which the crossing check refuses. The stitch stage now puts every
  synchronizer's first stage right before its second stage.

A run of slack, electrical, structure and crossings on the layout of
``89f89c7`` (``build/flow_b``) then passed all four groups:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fixes
   * - worst setup slack, every mode and corner
     - -15.998 ns
     - +0.319 ns
   * - worst hold slack, every mode and corner
     - -0.052 ns
     - +0.002 ns
   * - unlisted crossings
     - 181
     - 0
   * - ports without a buffer
     - 7
     - 0

The hold slack of 2 ps is in shift and capture at the fast corner, from
``u_tap.bist_start_toggle`` to the MBIST start synchronizer. In ``func`` that
path is a crossing with no hold check, so the flow's hold repair, which works
in ``func`` only, never sees it.
