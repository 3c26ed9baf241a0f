Clock tree structure
====================

The core clock enters at the southwest corner and must reach about 6,900
flops and the 64 clock pins of the sixteen banks within 3.0 ns, with at most
0.6 ns of skew, and the banks' clock pins balanced with the flops (review
item R8). We tried four ways of building the ``clk_core`` tree on the
stitched placement of the trial netlist, in which a stand-in takes the place
of the residency tracker (30,200 cells, 7,133 flops). Every figure below is
the late clock arrival at the slow corner with the 5% derates, on placement
estimates.

Trials
------

- The tree builder alone, from the test clock mux, without a bound on skew.
  It spent skew on the banks' read paths: their clock pins came at 1.71 to
  1.79 ns, while the flops spread up to 2.39 ns. That is the advance that
  R8 rules out, and the skew of 0.68 ns is over the limit.
- The same with a skew bound of 0.25 ns. The banks then came within the
  flops' range (1.87 to 2.10 ns), with 0.23 ns of skew.
- Our trunk and taps, with trees built only on the tap nets and on the nets
  behind the clock gates. Each gated branch then got a tree of its own that
  nothing balanced against the rest, and the registers spread over 1.61 ns.
- Our trunk and taps held fixed, and the tree built from the clock source
  below them with the skew bound of 0.15 ns. The tree builder then balanced
  the gated branches and the banks against the flops under all taps.

.. list-table::
   :header-rows: 1

   * - Tree
     - Flops (ns)
     - Bank clock pins (ns)
     - Skew (ns)
   * - builder alone, no skew bound
     - 1.71 to 2.39
     - 1.71 to 1.79
     - 0.68
   * - builder alone, bound 0.25 ns
     - 1.87 to 2.10
     - 1.87 to 1.89
     - 0.23
   * - trunk, trees on the tap and gated nets
     - spread of 1.61
     - not measured
     - 1.61
   * - trunk, tree from the source below it
     - 2.02 to 2.23
     - 2.04 to 2.12
     - 0.21

Decision
--------

The clock tree stage builds the trunk (five ``sg13g2_buf_16`` from the mux
up the west edge and east at the height of the gap between bank rows 1 and
2, with double width and spacing) and one tap for each region that holds
sinks, then holds them and lets the tree builder work from the clock source
with a skew bound of 0.15 ns. The trial netlist put sinks under three taps
(west strip 895, channel N 679, channel S 270), because the placer drew the
vertical filter and the output stage into the east end of channel N and left
the east strip nearly empty. The taps are
then padded at their inputs to the latest tap's mean latency.

The hub stands at the array's west edge rather than in its middle, because
the banks and their halos leave no row inside the array.

The trial netlist went on through routing with this tree. Routed and
extracted, it kept 0.697 ns of setup slack at the slow corner and 0.045 ns
of hold slack at the fast one, with no router violation, and 4,222 hold
cells took 3.9% of the cell area. That run still had the trunk's rule on
the hub's net alone.

Skew bound
----------

The skew bound is an option of one layout tool alone, so we ran the full
design (at ``141bd74``) again without it, the trunk and taps held as before.
The tree builder still put the banks among the flops, and the routed design
came out as follows.

.. list-table::
   :header-rows: 1

   * - Routed, extracted
     - Bound 0.15 ns
     - No bound
   * - insertion, slow (ns)
     - 2.116
     - 2.197
   * - skew, slow (ns)
     - 0.237
     - 0.188
   * - skew, fast (ns)
     - 0.114
     - 0.097
   * - setup WNS, slow (ns)
     - 0.442
     - 0.340
   * - hold WNS, fast (ns)
     - 0.029
     - 0.018
   * - hold-buffer area
     - 3.9%
     - 3.9%

Both meet the limits, so the stage builds the tree without the bound from
``dfa48c4`` on.

What was not checked
--------------------

These figures come from placement estimates and the stand-in tracker. The
real design's routed figures are in ``first_routed_design.rst``.
