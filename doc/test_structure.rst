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
floorplan and stitches eight chains after detailed placement. The 80 spare
flip-flops (``spare_*``), which come in after global placement with their
clock, data and reset pins tied, are plain ``sg13g2_dfrbp_1`` on no chain. Every chain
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
  all 13 synchronizers of the block, whichever chain the pair lands in.
- Each ``scan_in[k]`` drives an ``sg13g2_buf_2`` placed beside the head of
  chain k.
- Each ``scan_out[k]`` is the last bit of chain k gated with ``scan_en``, so
  it is 0 outside shift.

The heads sit with the TAP in the west strip, so the first link of each
chain runs from there to its stripe, about 1.8 mm for chain 7.

The chain map that ``flow/scan_map.py`` traced from the final DEF in
``make signoff`` at ``187d1dd`` (``build/flow/scan_chains.csv``) holds 7,307
flops and 11 lockup latches, the same map as that of the build at
``89f89c7``:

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
``checks/gls/scan_latency.py`` gives for this map, and the final netlist
shifts with exactly these latencies (see Results).

Test clocking
-------------

While ``test_mode`` is 1, ``u_clk_mux_core`` and ``u_clk_mux_apb`` select
``tck``, which the TAP already runs on, so every register shifts and
captures on ``tck`` (50 ns). The reset synchronizers pass their reset pins
through, and the test enable of every clock gate is ``scan_en``, so that
shift reaches the registers behind the gates. Every ``MEN`` and
``BIST_MEN`` is held at 0, and in capture the read data registers take the
bank's own address and data inputs instead of the macro outputs (plan
review, item R7).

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
       reverse, and all together. The order core, APB, TAP runs apart
       as a listed miss (see Reset order). Data inputs stay unknown, and
       every valid, select and ready input is 0.
   * - ``gls-power``
     - layout
     - Power of the sustained workload against all-macro BIST (see Power).

The metal-only revision 1.2 had two more targets at ``98545b6``,
``eco-idcode`` and ``eco-idcode-bad``: the testbench's ``mbist_pass`` run,
which reads the ``IDCODE`` after ``trst_n``, from Test-Logic-Reset, after an
instruction load and around Pause-DR, with the package of release 1.2, had
to pass on the 1.2 netlist and fail on the 1.1 netlist on those reads alone.
They left the head with the revision's other rules. Release 1.3 is a layout
of its own RTL, so the testbench reads its ``IDCODE`` on the synthesized and
final netlists in sign-off, and ``make chip-code`` runs no netlist
simulation.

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

``make signoff`` at ``187d1dd`` runs the checks after the flow as
``make gls GLS_STAGE=6_final GLS_SPEF=build/flow/6_final.spef
GLS_CHAIN_MAP=build/flow/scan_chains.csv``, on two netlists:

- synthesized: ``build/synth/synth.v`` (31,121 cells),
- layout: ``build/gls/layout/6_final.v``, written by
  ``checks/gls/write_netlist.tcl`` from the routed database
  ``build/flow/6_final.odb`` (166,556 instances, 43,152 of them other than
  fill cells), with the chain map above.

The first runs of these checks were made on a stitched placement with an
earlier chain order. Every result below is from the final netlist.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Result
     - Wall time
   * - ``gls-scan-shift``
     - layout
     - pass, every chain 0 wrong of 914 or 915 bits checked
     - 2 s
   * - ``gls-capture-x``
     - layout
     - pass, 0 unknown bits, 3,589 bits changed by the capture
     - 1 s
   * - ``gls-mbist``
     - synthesized
     - pass (``mbist_fault`` with five runs of 5,673 cycles, and
       ``mbist_pass``)
     - 4 s, 2 s
   * - ``gls-mbist``
     - layout
     - pass, as synthesized
     - 5 s, 3 s
   * - ``gls-reset-x``
     - synthesized
     - pass in the order TAP, APB, core and back and with all resets
       together, FAIL as required in the listed order core, APB, TAP
     - 2 s, 1 s, 1 s
   * - ``gls-reset-x``
     - layout
     - the same as synthesized
     - 3 s, 1 s, 2 s
   * - ``gls-power``
     - layout
     - workload 81.9 mW, ``mbist_pass`` 63.3 mW
     - 47 s and 8 s of activity

The scan runs give by chain:

.. list-table::
   :header-rows: 1

   * - Chain
     - Latency (tck cycles)
     - Shift bits checked
     - Shift bits wrong
     - Capture unknown bits
     - Bits changed by capture
   * - 0
     - 913
     - 915
     - 0
     - 0
     - 413
   * - 1
     - 913
     - 915
     - 0
     - 0
     - 436
   * - 2
     - 914
     - 914
     - 0
     - 0
     - 471
   * - 3
     - 913
     - 915
     - 0
     - 0
     - 458
   * - 4
     - 913
     - 915
     - 0
     - 0
     - 461
   * - 5
     - 914
     - 914
     - 0
     - 0
     - 436
   * - 6
     - 913
     - 915
     - 0
     - 0
     - 459
   * - 7
     - 914
     - 914
     - 0
     - 0
     - 455

Each check was seen to fail on a bad input, which its ``-bad`` target
repeats before every run. In the run at ``187d1dd`` they failed as follows:

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - First failure
   * - ``gls-scan-shift-bad``
     - chain map with chain 3 one flop short
       (``u_residency.slot_tag[140]`` left out)
     - ``chain 3: bit 0 left as x, sent 0`` (496 of 916 bits wrong)
   * - ``gls-capture-x-bad``
     - final netlist with ``test_mode`` tied to 0 at its 283 loads other
       than the two clock muxes
     - ``chain 4: stage 0 from scan_out captured x`` (42 unknown bits)
   * - ``gls-mbist-bad``
     - ``mbist_fault`` with ``+fault=none``
     - ``tdo: MBIST_LOG 0x00000001 after a run with one stuck-at-1 bit,
       expected 0x0015964b``
   * - ``gls-reset-x-bad``
     - synthesized netlist in which the register behind ``out_tvalid``
       (``u_out.out_valid_q``) has no reset
     - ``out_tvalid is unknown``
   * - ``gls-power-bad``
     - power report from the activity of nets before it is given to pins
     - ``only 2.4% of the pins have activity``

Reset order
~~~~~~~~~~~

The reset check fails when the core is released before the TAP has been
reset. Both netlists give the same log:

.. code-block:: text

   300.0 ns: core reset
   3333.2 ns: apb reset
   6423.1 ns: tap reset
   GLS FAIL 6614.7 ns: grid_tready is unknown
   GLS FAIL 6614.7 ns: fill_tready is unknown
   fill_tready     356 samples, 353 unknown
   grid_tready     356 samples, 353 unknown
   GLS FAIL: 6 errors

The TAP's state is unknown until ``trst_n`` is applied. Holding ``tms`` at 1
brings a real TAP to Test-Logic-Reset within five edges, but the four-state
netlist cannot resolve it. An unknown state can pass Update-DR with
``MBIST_START`` selected, so ``bist_start_toggle`` becomes unknown. The
toggle is cleared only by the core reset (architecture note, Test access
port), so the MBIST controller stays unknown through the later APB and TAP
resets and holds ``grid_tready`` and ``fill_tready`` unknown. The macro
model also reports a change of ``A_BIST_EN`` and ``B_BIST_EN`` with the port
enabled in each of the 16 macros, and 16,880 accesses of both ports to an
unknown address.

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

Both runs come from the testbench on the final netlist, with ``clk_core`` at
8.5 ns. Each window is found by a first simulation and recorded by a second,
which writes the activity of every net. ``checks/gls/saif_pins.py`` gives
each net's activity to every cell pin on it, since the simulator lists nets
only, and ``report_power`` then reads it with the final DEF at the typical
corner (``typ_1p20V_25C`` for the cells and the macro), the functional
constraints and the extracted parasitics in ``build/flow/6_final.spef``.

- Workload: from the last pixel of the first output tile to the last pixel
  of the last one, 27 tiles at 117 Mpixel/s (18,323 to 254,606 ns).
- All-macro BIST: the clean run of ``mbist_pass`` while it holds the store,
  5,673 cycles (22,769 to 70,989 ns).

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
     - 69.9
     - 11.9
     - 43.7
     - 81.9
   * - ``mbist_pass``
     - 48.22
     - 56.8
     - 6.4
     - 40.1
     - 63.3

The workload is the worse run, by a factor of 1.29, so sign-off's power
workload stays the workload run. Every pin had activity in both runs
(157,836 annotated, none left out). The clock tree is part of the final
netlist and takes 10.8 mW in each run. Note that 22,616 of the 52,366 nets
in the activity file of the BIST window are unknown for more than half of
it, because the filter pipe has not been loaded since the reset. Unknown
time counts as no switching. Even if the logic around the macros drew as
much in BIST as in the workload (38.2 mW), BIST would reach 78.3 mW and
remain the lesser run.

The supplies are fed at five tap sites per rail: the core centre and the
four points a quarter of the core from its edges, as ``flow/floorplan.py``
computes them. The grid script puts a pin of each rail on its nearest
TopMetal1 strap at each site, which the power report lists. The pins below
are those of the final layout:

.. list-table::
   :header-rows: 1

   * - Site
     - VDD (um)
     - VSS (um)
   * - centre
     - 1260.36, 837.27
     - 1230.36, 837.27
   * - south west
     - 660.36, 426.19
     - 630.36, 426.19
   * - south east
     - 1860.36, 426.19
     - 1890.36, 426.19
   * - north west
     - 660.36, 1248.34
     - 630.36, 1248.34
   * - north east
     - 1860.36, 1248.34
     - 1890.36, 1248.34

Not checked
-----------

- Timing of any kind. The netlist runs without delays, so hold on the
  chains, the lockup latches against clock skew and the clock gates in
  capture are left to sign-off's shift and capture modes. The extracted
  parasitics are read by the power report only.
- The values that the capture takes, which need test patterns. The capture
  check finds unknown values only, and a zero-delay capture across clock
  trees may differ from silicon.
- Power from glitches, which a netlist without delays does not show, and the
  activity that the unknown nets of the BIST window would add.
- The kit's own macro model. The testbench's model stands in for it.
