Release 1.0
===========

Release 1.0 of ``icefish_gce`` is commit ``a624050``, where the closing work
had landed (``closure_signoff.rst``, ``drc_extra_rules.rst``) and nothing was
pending. From a fresh clone of that commit and an empty build folder,
``make signoff SIGNOFF_ARGS="--release -j 8"`` synthesized the frozen RTL,
laid out the block to GDS, ran the project's checks and netlist simulations
on the final netlist and chain map, and then the whole sign-off with the
release bars, under which any open item fails. It ended:

.. code-block:: text

   SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views`` then wrote and checked the hand-off views in the same build.

A first attempt asked for ``--release --record`` and stopped after the
layout and netlist simulations with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``. A release compares
its figures with ``runs/signoff.csv``, which the closing run had written, so
the build folder was emptied and the run repeated with ``--release`` alone.
Its ``record`` group then compared all 18 items with the closing run's
figures and passed.

Wall time on 8 threads: 43 minutes for ``make signoff`` (about 15 of them
synthesis, layout, the project's checks and the netlist simulations, and 28
the sign-off run), and 7 minutes for ``make views``, 50 minutes in all. The
failed first attempt took another 15 minutes.

Figures against the limits
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.0
   * - die area
     - goal at most 4,181,300 um2
     - 4,181,259 um2 (2,496.96 x 1,674.54 um)
   * - setup slack, worst of every mode and corner
     - 0 or more
     - +0.543 ns (``func``, slow)
   * - hold slack, worst of every mode and corner
     - 0 or more
     - +0.089 ns (``func``, fast); +0.104 ns in ``shift`` and ``capture``
   * - ``clk_core`` period
     - 8.5 ns
     - 8.5 ns
   * - clock skew, sign-off's figure
     - 0.6 ns
     - 0.26 ns
   * - clock pin slew, typical
     - 150 ps
     - 65 ps
   * - static IR drop at the workload's power (86.1 mW)
     - 1.6% per rail
     - VDD 0.487%, VSS 0.426%
   * - the same at 1.25 times (107.6 mW)
     - 2% per rail
     - VDD 0.609%, VSS 0.533%
   * - DRC (main rules), router violations, LVS
     - none
     - 0, 0, clean
   * - logic cells
     - 64,000
     - 29,738
   * - sustained and resident throughput
     - 67.2 and 117 Mpixel/s
     - 117.01 and 117.65 Mpixel/s
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 17 of 20
   * - line and branch coverage
     - 90%
     - 100%, 99.8%

Every figure equals the closing run's, since the layout was built from the
same scripts at the same thread count.

Project checks
--------------

All passed in the same build:

.. code-block:: text

   PASS 8 chains of 913, 913, 914, 913, 913, 914, 913, 914 flops (7307 in all), 11 lockup latches, each scan_out gated with scan_en
   PASS slow insertion 2.317 ns, skew 0.216 ns
   PASS fast insertion 1.037 ns, skew 0.127 ns
   PASS hold cells 5295 of 5295 named, 40276 um2 of 839795 um2 cell area (4.8%, limit 10%)
   chain 0: latency 913, 915 bits checked, 0 wrong     (chains 1 to 7 likewise, 0 wrong)
   worse run: workload, 81.7 mW against mbist_pass 63.1 mW (1.29 times)
   PASS abstract 269 signal pins with 269 shapes and 2 supply pins with 10 TopMetal1 taps on 82 straps match the DEF within 1 unit of 1/1000 um, 10 supply sources lie on the taps
   PASS timing models against the block: 0 faults over 10 ps
   PASS LEF 2496.960 x 1674.540 um with all 271 ports

Each check also failed its bad input first, as its make target requires.
The model check explained, as notes, the 356 clock-to-output arcs of each
corner, which the model gives without the 5% derates (at most 0.174 ns at
the slow corner), and the four setup arcs of the reset pins, whose
``set_max_delay`` bounds the model leaves out. The integration notes (Timing
models) tell the chip what to apply for both. The views are 9 files, from the
120 kB SDC to the 62 MB GDS.

The scan shift ran every chain of the release's chain map
(``build/flow/scan_chains.csv``, traced from the final DEF) on the final
netlist. The MBIST run on the final netlist injected stuck-at faults into
the banks in five cases and read the log over the TAP after each. The log
names the lowest failing macro at the first failing read, so where two
macros or two bits fail, it names one of them:

.. list-table::
   :header-rows: 1

   * - Faults injected (macro, address, bit, stuck at)
     - Log read over the TAP
     - Macro, address, bit, element in the log
   * - 9 (row 2, bank 1), 300, 5, 1
     - ``0x0015964b``
     - 9, 300, 5, 1
   * - 4 (row 1, bank 0), 7, 12, 0
     - ``0x002c03a3``
     - 4, 7, 12, 2
   * - 14, 100, 2, 1; 6, 100, 11, 1; 6, 100, 9, 1
     - ``0x00193233``
     - 6, 100, 9, 1
   * - 3, 40, 0, 0; 10, 450, 7, 1
     - ``0x0017e153``
     - 10, 450, 7, 1
   * - 15 (row 3, bank 3), 511, 15, 1 on the port A read path
     - ``0x006ffffb``
     - 15, 511, 15, 6

The reset check on the final netlist keeps its listed miss (the core reset
before any TAP reset leaves ``grid_tready`` and ``fill_tready`` unknown),
which the specification excludes by asking for all resets together at
power-on.

Not run, and why
----------------

- The kit's extra DRC rules: a release of over 10,000 cells leaves them
  out. They ran once on the same layout with no marker
  (``drc_extra_rules.rst``).
- The density rules: fill and density are left to the chip.
- Dynamic IR drop and electromigration: no requirement asks for them.
- ``frozen``, ``rebuilt``, ``levels`` and ``faults`` were not applicable:
  the configuration freezes nothing, lists no rebuilt view, holds no
  hardened block and lists no fault.
- Sign-off's equivalence of the final netlist with the RTL is not a full
  proof: 155 of 24,956 compare points rest on 20,000 random cycles.
