Release 1.1
===========

Release 1.1 of ``icefish_gce`` is commit ``0c7259b``. It lays out the frozen
RTL of release 1.0 (``8910bac``) with the same locked limits and outline, and
adds 1.0 nF of decap, twenty spare clusters and a complete equivalence proof
of the final netlist (``closure_1_1.rst``). The kit's extra DRC rules had run
on the same layout with no marker (``drc_extra_rules_1_1.rst``), and nothing
was pending. From a fresh clone of that commit and an empty build folder,
``make signoff SIGNOFF_ARGS="--release -j 8"`` synthesized the RTL, laid out
the block to GDS, ran the project's checks, the final netlist's proof and the
netlist simulations on the final netlist and chain map, and then the whole
sign-off with the release bars. It ended:

.. code-block:: text

   SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views`` then wrote and checked the hand-off views in the same build.
The ``record`` group compared the run's figures with the recorded run's
(``runs/signoff.csv``) and passed.

Wall time on 8 threads: 44 minutes for ``make signoff``, beside a CI run of
7 minutes at its start, and 2 minutes for ``make views``, 46 minutes in all. Release 1.0 took
43 and 7. The final DEF equals the recorded run's byte for byte.

Release 1.1 against release 1.0
-------------------------------

Both columns come from release runs, 1.0 at ``a624050`` (``release_1_0.rst``)
and 1.1 here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, ``func`` and ``mbist``, slow / fast (ns)
     - +0.543 / +2.614
     - +0.621 / +2.656
   * - hold, ``func`` and ``mbist``, slow / fast (ns)
     - +0.292 / +0.089
     - +0.333 / +0.113
   * - setup, ``shift`` and ``capture``, slow / fast (ns)
     - +3.469 / +4.192
     - +3.194 / +4.136
   * - hold, ``shift`` and ``capture``, slow / fast (ns)
     - +0.292 / +0.104
     - +0.310 / +0.109
   * - ``clk_core`` latest register and spread, slow (``make clock-check``)
     - 2.317, 0.216 ns
     - 2.327, 0.233 ns
   * - the same, fast
     - 1.037, 0.127 ns
     - 1.038, 0.140 ns
   * - ``clk_core`` mean arrival and skew, slow (sign-off)
     - 2.191, 0.261 ns
     - 2.194, 0.253 ns
   * - hold-buffer area (``make hold-check``)
     - 5,295 cells, 40,276 um2, 4.8%
     - 6,912 cells, 52,409 um2, 6.1%
   * - static IR drop at 1.25 times the workload, ``VDD`` / ``VSS``
     - 0.609% / 0.533% (107.6 mW)
     - 0.594% / 0.513% (107.7 mW)
   * - power at the workload, typical corner
     - 86.09 mW
     - 86.16 mW
   * - of it leakage
     - 0.013 mW
     - 0.036 mW (decap 22 uW, spares 0.1 uW)
   * - logic cells, sign-off's count of the synthesized netlist
     - 29,738
     - 29,738
   * - placed cells, sign-off (no fill, decap or tap)
     - 44,471
     - 47,350, of them 680 spare cells and ties
   * - cells without spares, decap, fill and diodes (``make hold-check``)
     - 44,445, 839,795 um2
     - 46,644, 856,417 um2
   * - spare cells and ties
     - none
     - 680, 9,580 um2 in 20 clusters
   * - decap cells
     - none
     - 29,650, 360,527 um2, 1.0 nF typical
   * - utilization, sign-off (cells and macros over the core)
     - 55.62%
     - 56.27% (56.03% without spares, 65.16% with decap)
   * - DRC (main rules), router violations
     - 0, 0
     - 0, 0
   * - LVS
     - clean, 167,849 instances
     - clean, 171,460 instances
   * - final netlist proved against the RTL
     - not run (sign-off's check: 155 of 24,956 points on random cycles)
     - proved (sign-off's check: 143 of 24,956 points on random cycles)
   * - scan shift on the final netlist
     - 8 chains, 0 wrong bits, 11 lockup latches
     - 8 chains, 0 wrong bits, 12 lockup latches
   * - MBIST with injected faults on the final netlist
     - five cases, each log as expected
     - the same five cases and logs

Setup and hold stay at or above release 1.0's in every mode but test-mode
setup at the slow corner, which lost 0.27 ns on the ``trst_n`` recovery
check at the falling-edge ``u_tap.tdo`` register (``closure_1_1.rst``). The
routed repair margins that won the functional setup and hold back cost 1,617
hold cells more than in 1.0.

Project checks
--------------

All passed in the same build, each after failing its bad input:

.. code-block:: text

   PASS 8 chains of 913, 913, 914, 913, 913, 914, 913, 914 flops (7307 in all), 12 lockup latches, each scan_out gated with scan_en
   PASS slow insertion 2.327 ns, skew 0.233 ns
   PASS fast insertion 1.038 ns, skew 0.140 ns
   PASS hold cells 6912 of 6912 named, 52409 um2 of 856417 um2 cell area (6.1%, limit 10%)
   PASS spare cells: 20 clusters, 680 cells with their ties, farthest register u_row0.g_bank\[3\].data_q\[13\]$_DFF_P_ 228 um from a cluster centre
   Verdict: EQUIVALENT (exit 0) ... inputs held at constants: scan_en=0, test_mode=0 ...
   chain 0: latency 913, 915 bits checked, 0 wrong     (chains 1 to 7 likewise, 0 wrong)
   worse run: workload, 81.8 mW against mbist_pass 63.1 mW (1.30 times)
   PASS abstract 269 signal pins with 269 shapes and 2 supply pins with 10 TopMetal1 taps on 82 straps match the DEF within 1 unit of 1/1000 um, 10 supply sources lie on the taps
   PASS timing models against the block: 0 faults over 10 ps
   PASS LEF 2496.960 x 1674.540 um with all 271 ports

The MBIST run on the final netlist injected the same five sets of stuck-at
faults as in release 1.0 and read the same five logs over the TAP (for
example, macro 9 address 300 bit 5 stuck at 1 gave ``0x0015964b``, which
names macro 9, address 300, bit 5, element 1). The reset check on the final
netlist keeps its listed miss. The views are 9 files, from the 118 kB SDC to
the 64 MB GDS. ``make test-clocks`` ran afterwards in the same build for the
integration notes: routed ``tck`` arrival at the TAP, core and APB trees
2.334, 2.432 and 2.315 ns at the slow corner, and the worst hold between
trees 0.114 ns at the fast one.

Not run, and why
----------------

- The kit's extra DRC rules: a release of over 10,000 cells leaves them
  out. They ran once on the same layout with no marker
  (``drc_extra_rules_1_1.rst``).
- The density rules: fill and density are left to the chip.
- Dynamic IR drop and electromigration: no requirement asks for them. The
  decap's effect is estimated in the layout flow note, not simulated.
- ``frozen``, ``rebuilt``, ``levels`` and ``faults`` were not applicable:
  the configuration freezes nothing, lists no rebuilt view, holds no
  hardened block and lists no fault.
- No ECO was made with the spare cells. Their ties, names and places are
  checked by ``make spare-check``.
