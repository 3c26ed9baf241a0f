Release 1.3 layout: recorded sign-off run
=========================================

Release 1.3 lays out release 1.1's logic again, with the ``IDCODE`` at
version 3, delay cells in hold repair, padding of only the endpoints below
the routed repair's margin, a clock tree slew aim of 0.15 ns, and release
1.1's core and pins fixed in the floorplan (run record Hold cells and clock
power of release 1.3). The recorded figures of ``runs/signoff.csv`` were release
1.1's, so the first whole run of the new layout was recorded.

Two earlier recorded runs passed as well but were not kept. The one at
``bb2a92e`` ran on a core that synthesis had sized one row and eleven sites
smaller than release 1.1's (die 2,491.68 x 1,670.76 um), so the core was
fixed at ``4a91242``. The one at ``4a91242`` (``SIGNOFF PASS``, 29 groups,
``power_mw`` 83.77, setup +0.670 ns, hold +0.107 ns), and a release run of
the same layout at ``584b672`` that passed with 30 groups, had 164 of their
269 ports elsewhere in their stretches than release 1.1, so the pin stage
now places every port where 1.1 has it (``a90b73a``).

From a fresh clone of ``a90b73a`` and an empty build folder,

.. code-block:: text

   make signoff SIGNOFF_ARGS="--record -j 8"

synthesized the RTL, laid out the block to GDS, ran the project's checks,
the final netlist's proof and the netlist simulations, and then the whole
sign-off. It ended:

.. code-block:: text

   SIGNOFF PASS icefish_gce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote the sixteen ``icefish_gce`` rows of ``runs/signoff.csv`` in place
of release 1.1's. The wall time was 34 minutes on 8 threads, beside other
runs. The final DEF (sha256 ``d777a1dc...``) and netlist equal those of the
main build of the same files byte for byte, every port of the final DEF
lies where release 1.1's final DEF has it, and the metal-only route's start
sums (``eco/start_1_3.sha256``) were written from this build.

Project checks
--------------

.. code-block:: text

   PASS 8 chains of 913, 913, 914, 913, 913, 914, 913, 914 flops (7307 in all), 11 lockup latches, each scan_out gated with scan_en
   PASS slow insertion 2.387 ns, skew 0.278 ns
   PASS fast insertion 1.052 ns, skew 0.181 ns
   PASS hold cells 1808 of 1808 named, 19848 um2 of 819066 um2 cell area (2.4%, limit 3.5%)
   PASS spare cells: 20 clusters, 680 cells with their ties, farthest register u_row3.g_bank\[1\].data_q\[2\]$_DFF_P_ 226 um from a cluster centre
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
     - 0.689164
   * - ``hold_slack_ns``
     - 0.109492
     - 0.108037
   * - ``power_mw``
     - 86.1618
     - 83.7401
   * - ``cell_area_um2``
     - 866138
     - 828776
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
     - 2.59721e+06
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
``power_mw`` at 83.740 against at most 85.76 and ``die_area_um2`` at
4.1813e+06 against at most 4.1813e+06.
