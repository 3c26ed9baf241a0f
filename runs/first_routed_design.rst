First routed design
===================

This is the first run of the stages after placement on the full design, with
the committed residency tracker: 31,163 cells and 7,307 registers from
synthesis, 43,757 logic cells once routed. The scripts were those of commit
``c785499``. The placement stages ran from the working tree, which then held
uncommitted changes to global placement (repair after placing), to the
functional constraints (no false path from ``scan_in``) and to the Makefile.
Every stage ran with four threads.

Results by stage
----------------

Slack in ns, setup at the slow corner and hold at both. The clock tree row
before repair is the tree as built, with the constraints read again for the
built tree. Every figure before routing rests on estimated wires, and the
routed ones on one extraction with the kit's nominal rules.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow
     - Setup TNS slow
     - Hold WNS slow
     - Hold WNS fast
     - Hold TNS fast
     - Time (s)
   * - 3_3_stitch
     - not timed
     -
     -
     -
     -
     - 4
   * - 4_1_cts, tree only
     - 0.055
     - 0
     - -0.589
     - -0.269
     - -72.4
     -
   * - 4_1_cts
     - 0.202
     - 0
     - 0.227
     - 0.100
     - 0
     - 52
   * - 5_1_grt, before repair
     - 0.550
     - 0
     - -0.052
     - -0.067
     - -0.194
     -
   * - 5_1_grt
     - 0.550
     - 0
     - 0.198
     - 0.066
     - 0
     - 31
   * - 5_2_drt
     - 0.262
     - 0
     - 0.182
     - 0.051
     - 0
     - 34
   * - 6_final
     - 0.262
     - 0
     - 0.182
     - 0.051
     - 0
     - 27

The time of 6_final includes the fill stage and the GDS merge. Setup at
the fast corner never fell below 2.2 ns. The hold misses of the
bare tree sit at the banks' inputs, which need 0.27 to 0.34 ns of hold at
the fast corner against 0.15 ns from a flop's clock to its output, and hold
repair put 4,288 cells in, most of them in chains of ``sg13g2_buf_1`` in
front of bank pins. From the report of the bare tree::

   slow     hold      -0.589   -140.230        513
   fast     hold      -0.269    -72.407        594

Routing
-------

- Global routing ended with no gcell edge over its full capacity. Six edges
  stood one track over the share that the layer adjustments leave, each with
  free tracks, and the tightest area was at 83% of what detailed routing can
  fill.
- The detailed router finished with no violation and cured 146 antenna
  faults itself; the antenna check after it found none. 26 antenna diodes
  stand in the design.
- The GDS merge found a layout for every cell except the bank's empty
  bit-cell frames, which the kit's own file leaves empty.
- The kit's KLayout rule deck, with its main rules and without the extra and
  density rules, found no violation in the GDS. It ran in four parts and
  took 35 minutes.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan chains
     - 8 chains of 913 or 914 flops, 7 lockup latches, each ``scan_out``
       gated with ``scan_en``
   * - clock tree, slow
     - insertion 2.188 ns, skew 0.328 ns (banks 1.860 to 2.085 ns)
   * - clock tree, fast
     - insertion 0.950 ns, skew 0.140 ns (banks 0.819 to 0.913 ns)
   * - hold-buffer area
     - 4,452 cells, 33,976 um2 of 831,993 um2 (4.1%)

The earliest sinks at the slow corner are the banks' BIST clock pins, which
the tree builder does not take as register clocks in functional mode. They
still lie inside the skew limit.

In shift mode (``tck`` through both test muxes, derates off) we read the
clock arrival at every rising-edge register of the final design:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers
     - Slow (ns)
     - Fast (ns)
   * - core
     - 6,870
     - 1.911 to 2.239
     - 0.832 to 0.972
   * - APB
     - 417
     - 2.059 to 2.192
     - 0.862 to 0.951
   * - TAP
     - 51
     - 2.197 to 2.212
     - 0.951 to 0.954

All registers lie within 0.33 ns at the slow corner, far inside the 1.0 ns
window around the mean that sign-off allows at 50 ns. The tree builder had
already balanced ``tck`` through the muxes, so the stage's own padding
added no cell here.

Constraints at the scan ports
-----------------------------

With the chains stitched, the flow's constraints (functional, ``scan_en``
free) timed the chain heads from ``scan_in`` as ``tck`` inputs into core and
APB registers, and the last bits into ``scan_out`` across clocks. Those
paths failed by 13 to 20 ns and exist only in shift::

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: scan_out[7] (output port clocked by tck)
                                   -20.466   slack (VIOLATED)

``flow/scan_paths.sdc`` removes the paths at the scan ports from the flow
alone. Sign-off's shift mode still times them against ``tck``.

Final-stage timing
------------------

The first final stage reported hold misses of up to 0.40 ns at the slow
corner that the routed stage before it did not show. The timer had no
routed parasitics: the extraction kept its couplings for the SPEF file but
was not handed to the timer, and writing the netlist with supply pins
relinked the design. The stage now reads the SPEF back and writes that
netlist last, and its figures equal the routed stage's.

Trunk rule
----------

The first pass of this run put the double-width rule on the hub's net
alone. Inserting a buffer after a driver leaves the sinks on the original
net and gives the new net to the input side, so the nets between the trunk
buffers went without the rule. The stage now takes each buffer's input net,
and all seven trunk nets route with the rule. Routed setup slack at the slow
corner went from 0.325 to 0.262 ns with the wider trunk in place, and the
clock figures moved by under 20 ps.

Repeatability
-------------

The clock tree stage, run again on the same stitched database with four
threads, wrote a byte-identical DEF. Eight threads were not tried.

What was not checked
--------------------

- Sign-off was not run on this layout, nor LVS, nor the deck's extra and
  density rules.
- One extraction with nominal rules serves both corners here, where
  sign-off extracts with the maximum rules at the slow corner and the
  minimum at the fast one.
- Hold in shift and capture mode across the lockup latches and between the
  trees is left to sign-off; the flow repairs hold in functional mode only.
- The placer left the east strip nearly empty and put the vertical filter
  and the output stage at the east end of channel N.
