Flow against sign-off timing
============================

The layout flow's final timing read hold about 19 ps better than sign-off in
every mode, and setup at the slow corner 74 ps better. The hold repair margin
of 0.1 ns was set with that offset in it. We timed the routed layout of
``50fd252`` three ways, each mode and corner in a session of its own
(``flow/report_final.tcl``), and set the result against the whole sign-off
run at ``50fd252`` (``signoff_pass.rst``).

Cause
-----

Sign-off extracts once with the open extractor and the kit's rules, on the
final DEF, with the kit's via resistances. The slow and fast corners then
take that extraction with the capacitance unit scaled by 1.12 and 0.88. The
flow instead extracted once with the router's own extractor and read the
nominal file at every corner. Two effects follow:

- The router's extractor reads more capacitance than the open one with the
  same rules file: 6% more on signal nets and 9% more on clock nets (median
  of each net's ratio, 45,314 signal and 1,307 clock nets), 399.6 against
  387.3 pF in all.
- Nominal capacitance at every corner leaves slow paths too fast and fast
  paths too slow. The technology LEF also gives Via3 no resistance.

With sign-off's own SPEF files read into the flow's timer, the flow's
figures came within 1.5 ps of sign-off on the binding checks, so the timer
itself was not the cause. Scaling the router's extraction alone (with the
Via3 resistance) brought slow setup within 5 ps but left hold 16 ps high.

Fix
---

The routed stages now take their parasitics from ``flow/extract.tcl``, which
runs the open extractor on the stage's DEF, gives Via3 the 20 ohms of Via2
and Via4, writes the nominal file and derives the slow and fast files by
their capacitance unit. The final report times every mode at both corners,
and the clock check and timing models read each corner's file. The
extraction on ``50fd252`` is byte for byte sign-off's after the header.

.. list-table:: Worst slack on the ``50fd252`` layout, flow minus sign-off in ps
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Sign-off (ns)
     - Before
     - After
   * - func, mbist
     - slow
     - setup
     - 0.3426
     - +73.9
     - -1.5
   * - func, mbist
     - slow
     - hold
     - 0.2200
     - +1.6
     - +6.8
   * - func, mbist
     - fast
     - setup
     - 2.6546
     - -20.5
     - +1.2
   * - func, mbist
     - fast
     - hold
     - 0.0448
     - +17.9
     - +1.2
   * - shift, capture
     - slow
     - setup
     - 3.3891
     - +76.8
     - +5.6
   * - shift, capture
     - slow
     - hold
     - 0.1777
     - +31.2
     - +7.0
   * - shift, capture
     - fast
     - setup
     - 4.1626
     - +40.0
     - +0.3
   * - shift, capture
     - fast
     - hold
     - 0.0282
     - +18.7
     - +1.3

The binding figures (slow setup, fast hold) now agree within 1.5 ps. Hold at
the slow corner stays 7 ps high. Its worst path (``fill_tdata[40]`` into
``u_tile_fill.beat_data[40]``) has the same data delay in both timers, and
the capture clock arrives 6 ps later at sign-off, which is the timers' own
delay calculation on the clock net's RC and not a parasitic difference. That
corner holds 0.18 ns of hold slack, so it was left.

Repair margins
--------------

With the corrected extraction we compared each endpoint's hold slack as the
global route stage estimated it with its final figure (``50fd252``, fast
corner):

.. list-table::
   :header-rows: 1

   * - Scene
     - Estimated slack
     - Endpoints
     - Final minus estimate, median
     - 5th percentile
     - Worst
   * - func
     - under 0.12 ns
     - 442
     - -5 ps
     - -29 ps
     - -54 ps
   * - shift
     - under 0.12 ns
     - 393
     - -5 ps
     - -34 ps
     - -87 ps

The endpoints that repair pads to the 0.1 ns margin lose at most 87 ps, so
0.1 ns keeps them above zero and stays. The worst endpoints at sign-off were
elsewhere. ``fill_tdata[40]``, ``fill_tid[2]`` and the other fill port
inputs were estimated at 0.12 to 0.21 ns and lost up to 0.16 ns, because
their budgets count from a reference register's clock and their hold rests
on the skew between it and the capturing register, which the estimates
place differently. No estimate margin short of about 0.2 ns reaches them,
and one that high pads thousands of endpoints (9,919 sit between 0.12 and
0.20 ns).

The routed slack is therefore repaired where it is known: a stage
``5_3_eco`` after detailed routing times the routed layout with the
corrected parasitics and repairs setup to 0.37 ns and hold to 0.06 ns, with
unchanged cells locked and the touched nets routed again. The hold margin
leaves the 1.5 ps timer difference and the parasitics of the rerouted nets
inside 0.06 ns with room. The setup margin keeps the 0.343 ns that the first
passing layout had, with about 30 ps for the rerouted nets. On the trial
layout of ``5ff299f`` (same scripts as the closing run):

.. code-block:: text

   5_3_eco_routed: slow     setup       0.211
   5_3_eco_routed: fast     hold        0.041
   5_3_eco_routed: shift_fast hold      0.040
   [INFO RSZ-0094] Found 33 endpoints with setup violations.
   [INFO RSZ-0046] Found 9 endpoints with hold violations.
   eco: 1229 cells new, resized or moved, 924 of them hold cells, 2046 nets routed again

and the final report then read 0.542 ns of setup (func, slow) and 0.0875 ns
of hold (func, fast; 0.1038 ns in shift and capture). The hold repair pads
more than the nine missing endpoints, because it keeps slack in hand at
endpoints just above the margin. Hold cells rose from 4.0% to 4.8% of the
cell area, against a limit of 10%.

Not checked
-----------

The correlation at the typical corner was not examined, since no check binds
there. The closing run's own table is in ``closure_signoff.rst``.
