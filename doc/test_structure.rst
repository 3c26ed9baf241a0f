Test structure
==============

Icefish-GCE is tested in production by full scan and by a memory BIST. Every
flip-flop of the block is a scan flop in one of eight chains, which the
layout flow stitches after placement, and the sixteen
``RM_IHPSG13_2P_512x16_c2_bm_bist`` banks are tested at speed by the March C-
controller that the TAP starts. This note gives the chains and the test
clocking, and the netlist simulations that we run on them, with their
results.

Scan chains
-----------

The layout flow replaces every flip-flop by ``sg13g2_sdfrbp_1`` after the
floorplan and stitches eight chains after detailed placement. Every chain
begins at a rising-edge TAP register, so that ``scan_in`` reaches a register
of its own clock in every mode. The heads are the eight westmost rising-edge
TAP registers that are not synchronizer stages. The other flops are cut by
position into eight vertical stripes of equal count, one chain each, and
follow the head by clock tree: the TAP tree with the falling-edge ``tdo``
flop first, then the core tree and last the APB tree. A chain therefore
changes tree only from TAP to core and from core to APB, the crossings that
the functional constraints bound.

- A lockup latch (``sg13g2_dllrq_1``) sits between two flops on different
  trees and after the falling-edge flop. Its ``GATE_N`` is the clock net of
  the flop in front of it, and its ``RESET_B`` is tied high.
- The first stage of a synchronizer is placed in the chain right before its
  second stage, so that it feeds that stage and nothing else. This holds for
  all 11 synchronizers of the block, whichever chain the pair lands in.
- Each ``scan_in[k]`` drives an ``sg13g2_buf_2`` placed beside the head of
  chain k.
- Each ``scan_out[k]`` is the last bit of chain k gated with ``scan_en``, so
  it is 0 outside shift.

The heads sit with the TAP in the west strip, so the first link of each
chain runs from there to its stripe, about 1.8 mm for chain 7.

The chain map that ``flow/scan_map.py`` traced from the final DEF of a full
build at ``89f89c7`` (``build/flow_b/scan_chains.csv``) holds 7,307 flops and
11 lockup latches:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Order of the flops
     - Latency (tck cycles)
   * - 0
     - 913
     - 2
     - TAP 1, core 791, APB 121
     - 913
   * - 1
     - 913
     - 2
     - TAP 1, core 789, APB 123
     - 913
   * - 2
     - 914
     - 1
     - TAP 1, core 913
     - 914
   * - 3
     - 913
     - 2
     - TAP 1, TAP falling edge 1 (``tdo``), TAP 13, core 898
     - 913
   * - 4
     - 913
     - 1
     - TAP 31, core 882
     - 913
   * - 5 to 7
     - 914, 913, 914
     - 1 each
     - TAP 1, then core
     - same as flops

The longest and shortest chains differ by one flop, 0.1%, against the 1%
that the requirements allow. The latencies are those that
``checks/gls/scan_latency.py`` gives for this map. No netlist has been
simulated with it yet (see Results).

Test clocking
-------------

While ``test_mode`` is 1, ``u_clk_mux_core`` and ``u_clk_mux_apb`` select
``tck``, which the TAP already runs on, so every register shifts and
captures on ``tck`` (50 ns). The reset synchronizers pass their reset pins
through, and the test enable of every clock gate is ``scan_en``, so that
shift reaches the registers behind the gates. Every ``MEN`` and
``BIST_MEN`` is held at 0, and in capture the read data registers take the
bank's own address and data inputs instead of the macro outputs (design
review item R7).

The latency of a chain follows from the latch rule. A lockup latch is open
while its ``GATE_N`` pin, the clock net of the flop in front of it, is low:

- Between two trees that both clock on the rising edge, the latch opens in
  the second half of the period. The receiving flop takes the bit at the
  next rising edge, so the latch adds no cycle.
- After the falling-edge ``tdo`` flop the latch is open in the first half of
  the period. A bit taken at the falling edge waits there until the next
  rising edge and reaches the next flop one rising edge later. ``tdo`` and
  its latch together are therefore one stage.

Every chain thus takes exactly one ``tck`` cycle per flop.
``checks/gls/scan_latency.py`` applies these rules to the chain map, and the
scan simulation holds the netlist to them.

Netlist simulations
-------------------

The checks run in the four-state simulator with the kit's Verilog cell
models, whose specify blocks are left out, so the netlist has no delays. The
macros use the testbench's model ``tb/RM_IHPSG13_2P_512x16_c2_bm_bist.sv``.
Every flop, latch and macro word starts unknown. The model's assertions on
the ``BIST_EN`` rule and on both ports meeting at one address stay on, and a
run passes only with a zero exit code, so the scan runs also show that no
macro is enabled in test mode (R7). The make targets are in
``checks/gls.mk``, and the simulator's own command and options
(``NETLIST_SIM``, ``SIM_ACTIVITY``) are in ``tools/tools.mk``. The layout
netlist is written from a stage's database (``GLS_STAGE``, default
``3_3_stitch``), or taken as given in ``GLS_NETLIST``, and the chain map is
``GLS_CHAIN_MAP``. Sign-off already runs every testbench run on the
synthesized and final netlists and computes power from the workload, so
these targets cover only what it does not measure.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - What is checked
   * - ``gls-scan-shift``
     - layout
     - With ``test_mode`` and ``scan_en`` at 1 and ``clk_core`` and
       ``apb_clk`` running, each chain shifts a pattern of its own, twice
       the longest chain in length. Every bit must leave ``scan_out[k]``
       exactly its latency later, and nothing may be unknown from then on.
       ``scan_out`` must be 0 while ``scan_en`` is 0.
   * - ``gls-capture-x``
     - layout
     - The chains are loaded by shift, take one cycle with ``scan_en`` at 0,
       in which every rising-edge and falling-edge flop captures once, and
       are unloaded. None of the first L bits that leave a chain of latency
       L may be unknown, and the capture must change at least one bit.
   * - ``gls-mbist``
     - synthesized, layout
     - The testbench's ``mbist_fault`` run (five fault sets, each log
       compared field by field) and ``mbist_pass``. The testbench holds
       ``test_mode``, ``scan_en`` and ``scan_in`` at 0.
   * - ``gls-reset-x``
     - synthesized, layout
     - The outputs below, while each reset is applied and after it, with
       the resets applied alone in the order TAP, APB, core and again in
       reverse, all together, and in the order core, APB, TAP. Data
       inputs stay unknown, and every valid, select and ready input is 0.
   * - ``gls-power``
     - layout
     - Power of the sustained workload against all-macro BIST (see Power).

The reset check judges an output while its own reset is applied, and after
it once every domain that the output depends on has been reset:

.. list-table::
   :header-rows: 1

   * - Output
     - Judged after the reset of
     - Value in reset
   * - ``grid_tready``, ``req_valid``, ``fill_tready``, ``out_tvalid``
     - core, APB and TAP (configuration and start requests)
     - 0
   * - ``apb_pready``
     - APB
     - 0
   * - ``apb_pslverr``
     - APB
     - known
   * - ``tdo``
     - TAP (``tms`` is held at 1, so the TAP stays in Test-Logic-Reset)
     - 0
   * - ``scan_out``
     - always (``scan_en`` is 0)
     - 0

The block has no ``tdo`` enable. ``req_data``, the ``out_t*`` sideband,
``out_tdata`` and ``apb_prdata`` mean something only with their valid or in
an access, and are not judged.

Results
-------

We ran ``make gls`` with two threads on two netlists:

- synthesized: ``build/synth/synth.v`` (31,163 cells),
- layout: the stitched placement, made in ``build/gls/dev`` by
  ``flow/stitch.tcl`` from ``build/flow/3_2_detailed.odb`` because the flow
  had not run its stitch stage yet, and written out with
  ``checks/gls/write_netlist.tcl`` (37,703 instances). The chain map was
  traced from its DEF by ``flow/scan_map.py``.

The whole target took 110 s.

That stitch came from an earlier version of ``flow/stitch.tcl`` with an older
chain order. Inside a chain the trees ran TAP, APB, core, and a chain began
on the first of them that its stripe held, so one chain began on the APB
tree, four on the core tree and one at the falling-edge ``tdo`` flop. Its map
held 7 lockup latches. The layout runs have not been repeated on the current
chains, so their results below are marked *older order*. The runs on the
synthesized netlist do not depend on the chains.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Result
     - Wall time
   * - ``gls-scan-shift``
     - layout, older order
     - pass, every chain 0 wrong of 914 or 915 bits checked
     - 2 s
   * - ``gls-capture-x``
     - layout, older order
     - pass, 0 unknown bits, 3,593 bits changed by the capture
     - 2 s
   * - ``gls-mbist``
     - synthesized
     - pass (``mbist_fault``, five runs of 5,673 cycles; ``mbist_pass``)
     - 5 s, 3 s
   * - ``gls-mbist``
     - layout, older order
     - pass
     - 5 s, 3 s
   * - ``gls-reset-x``
     - synthesized
     - pass in two orders, FAIL in the order core, APB, TAP
     - 2 s, 1 s, 2 s
   * - ``gls-reset-x``
     - layout, older order
     - the same as synthesized
     - 3 s, 2 s, 2 s
   * - ``gls-power``
     - layout, older order
     - workload 73.0 mW, ``mbist_pass`` 54.9 mW
     - 41 s and 4 s of activity

Each check was seen to fail once on a bad input, which its ``-bad`` target
repeats before every run:

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - First failure
   * - ``gls-scan-shift-bad``
     - chain map with chain 3 one flop short (older order)
     - ``chain 3: bit 0 left as x, sent 0``
   * - ``gls-capture-x-bad``
     - layout netlist with ``test_mode`` tied to 0 at every load but the
       two clock muxes (older order)
     - ``chain 4: stage 7 from scan_out captured x`` (46 unknown bits)
   * - ``gls-mbist-bad``
     - ``mbist_fault`` with ``+fault=none``
     - ``tdo: MBIST_LOG 0x00000001 after a run with one stuck-at-1 bit,
       expected 0x0015964b``
   * - ``gls-reset-x-bad``
     - synthesized netlist in which the register behind ``out_tvalid`` has
       no reset
     - ``out_tvalid is unknown``
   * - ``gls-power-bad``
     - power report from the activity of nets before it is given to pins
       (older order)
     - ``only 2.5% of the pins have activity``

Reset order
~~~~~~~~~~~

The reset check fails when the core is released before the TAP has been
reset:

.. code-block:: text

   GLS FAIL 6614.7 ns: grid_tready is unknown
   GLS FAIL 6631.7 ns: fill_tready is unknown
   fill_tready     356 samples, 353 unknown
   grid_tready     356 samples, 353 unknown

The TAP's state is unknown until ``trst_n`` is applied. Holding ``tms`` at 1
brings a real TAP to Test-Logic-Reset within five edges, but the four-state
netlist cannot resolve it. An unknown state can pass Update-DR with
``MBIST_START`` selected, so ``bist_start_toggle`` becomes unknown. The
toggle is cleared only by the core reset (architecture note, Test access
port), so the MBIST controller stays unknown through the later APB and TAP
resets and holds ``grid_tready`` and ``fill_tready`` unknown. The macro
model also reports accesses to an unknown address on both ports.

In silicon this is a possible spurious MBIST run after power-on, when the
core leaves reset while the TAP is still in a random state. It ends after
one run, clears the store and sets ``STORE_CLEARED`` and ``DONE``. The
interface specification (Clocks and resets) now asks for all three resets
together at power-on, which this sequence breaks. The design was not changed,
so the sequence stays in the check as a listed miss. ``gls-reset-x`` runs it
apart from the other orders and fails if it no longer shows the unknown ready
outputs, so that any change of this behaviour is seen.

Power
-----

Both runs come from the testbench on the layout netlist of the older order,
with ``clk_core`` at 8.5 ns. Each window is found by a first simulation and
recorded by a second, which writes the activity of every net.
``checks/gls/saif_pins.py`` gives each net's activity to every cell pin on it,
since the simulator lists nets only, and ``report_power`` then reads it with
the placed DEF at the typical corner (``typ_1p20V_25C`` for the cells and the
macro), the functional constraints and parasitics estimated from placement.

- Workload: from the last pixel of the first output tile to the last pixel
  of the last one, 27 tiles at 117 Mpixel/s (18,323 to 254,606 ns).
- All-macro BIST: the clean run of ``mbist_pass`` while it holds the store,
  5,673 cycles (13,818 to 62,039 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Window (us)
     - Internal (mW)
     - Switching (mW)
     - Macros (mW)
     - Total (mW)
   * - workload
     - 236.28
     - 64.8
     - 8.2
     - 43.7
     - 73.0
   * - ``mbist_pass``
     - 48.22
     - 52.1
     - 2.9
     - 40.1
     - 54.9

The workload is the worse run, by a factor of 1.33, so sign-off's power
workload stays the workload run. Every pin of the design had activity in
both runs. Note that 21,698 of the 46,955 nets are unknown for more than
half of the BIST window, because the filter pipe has not been loaded since
the reset; unknown time counts as no switching. Even if the logic around the
macros drew as much in BIST as in the workload (29.3 mW), BIST would reach
69.4 mW and remain the lesser run.

The supplies are fed at five tap sites per rail: the core centre and the
four points a quarter of the core from its edges, as ``flow/floorplan.py``
computes them. The grid script puts a pin of each rail on its nearest
TopMetal1 strap at each site, which the power report lists. The pins below
are those of the layout that the power runs used:

.. list-table::
   :header-rows: 1

   * - Site
     - VDD (um)
     - VSS (um)
   * - centre
     - 1260.36, 835.38
     - 1230.36, 835.38
   * - south west
     - 660.36, 425.25
     - 630.36, 425.25
   * - south east
     - 1860.36, 425.25
     - 1890.36, 425.25
   * - north west
     - 660.36, 1245.51
     - 630.36, 1245.51
   * - north east
     - 1860.36, 1245.51
     - 1890.36, 1245.51

Not checked
-----------

- The current chain order. Every layout result above was measured on the
  older order, so shift and capture through the current chains, with their
  11 lockup latches and the moved synchronizer stages, have not been
  simulated.
- The final routed netlist. The build at ``89f89c7`` wrote one, but no
  simulation has run on it. The targets take it with ``GLS_STAGE=6_final``
  (and ``GLS_SPEF`` for extracted parasitics), with the chain map traced
  from the final DEF.
- Timing of any kind: the netlist runs without delays, so hold on the
  chains, the lockup latches against clock skew and the clock gates in
  capture are left to sign-off's shift and capture modes.
- The values that the capture takes, which need test patterns. The capture
  check finds unknown values only, and a zero-delay capture across clock
  trees may differ from silicon.
- Power with the clock tree, glitches and extracted parasitics, and the
  activity that the unknown nets of the BIST window would add.
- The kit's own macro model. The testbench's model stands in for it.
