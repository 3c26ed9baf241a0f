Release 1.3 layout: recorded sign-off run
=========================================

Release 1.3 lays out release 1.1's logic again, with the ``IDCODE`` at
version 3, delay cells in hold repair, padding of only the endpoints below
the routed repair's margin, a clock tree slew aim of 0.15 ns and release
1.1's core fixed in the floorplan (run record Hold cells and clock power of
release 1.3). The recorded figures of ``runs/signoff.csv`` were release
1.1's, so the first whole run of the new layout was recorded.

A first recorded run at ``bb2a92e`` passed as well, on a core that synthesis
had sized one row and eleven sites smaller than release 1.1's (die
2,491.68 x 1,670.76 um). Release 1.3 must keep 1.1's outline, so its rows
were not kept, and the core was fixed at ``4a91242``.

From a fresh clone of ``4a91242`` and an empty build folder,

.. code-block:: text

   make signoff SIGNOFF_ARGS="--record -j 8"

synthesized the RTL, laid out the block to GDS, ran the project's checks,
the final netlist's proof and the netlist simulations, and then the whole
sign-off. It ended:

.. code-block:: text

   SIGNOFF PASS icefish_gce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote the sixteen ``icefish_gce`` rows of ``runs/signoff.csv`` in place
of release 1.1's. The wall time was 28 minutes on 8 threads, beside other
runs. The final DEF (sha256 ``3104a0b9...``) and netlist equal those of the
main build of the same commit byte for byte, and the metal-only route's
start sums (``eco/start_1_3.sha256``) match this build.

Project checks
--------------

.. code-block:: text

   PASS 8 chains of 913, 913, 914, 913, 913, 914, 913, 914 flops (7307 in all), 11 lockup latches, each scan_out gated with scan_en
   PASS slow insertion 2.301 ns, skew 0.250 ns
   PASS fast insertion 1.001 ns, skew 0.152 ns
   PASS hold cells 1607 of 1607 named, 18204 um2 of 814751 um2 cell area (2.2%, limit 3.5%)
   PASS spare cells: 20 clusters, 680 cells with their ties, farthest register u_row3.g_bank\[3\].data_q\[5\]$_DFF_P_ 233 um from a cluster centre
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en= ...
   worse run: workload, 79.5 mW against mbist_pass 61.3 mW (1.30 times)

Each check first failed on its bad input. The proof's bad case (``_26817_``
turned into a NOR) ended in the checker's no-answer verdict, not in a
difference:

.. code-block:: text

   equivalence fails the netlist with a NOR as it should, but with no answer, not a difference

Recorded figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - ``setup_slack_ns``
     - 0.620917
     - 0.669585
   * - ``hold_slack_ns``
     - 0.109492
     - 0.107207
   * - ``power_mw``
     - 86.1618
     - 83.7744
   * - ``cell_area_um2``
     - 866138
     - 824451
   * - ``die_area_um2``
     - 4.18126e+06
     - 4.18126e+06
   * - ``core_area_um2``
     - 4.05524e+06
     - 4.05524e+06
   * - ``synth_cells``
     - 31105
     - 31145
   * - ``wire_length_um``
     - 2.64611e+06
     - 2.6008e+06
   * - ``timed_endpoints``
     - 65892
     - 65888
   * - ``excepted_endpoints``
     - 792
     - 788

The bench, period, exception and delay figures are unchanged. The timed
and the excepted endpoints are four fewer each. The synthesized netlist
differs from release 1.1's in the ``IDCODE`` constant, and which endpoints
went was not traced. ``goals`` passed on all four items, among them
``power_mw`` at 83.774 against at most 85.76 and ``die_area_um2`` at
4.1813e+06 against at most 4.1813e+06.
