Release 1.3.1
=============

Release 1.3.1 is release 1.3's layout with hand-off views for every mode.
From a fresh clone of ``75978ca`` and an empty build folder, ``make signoff SIGNOFF_ARGS="--release -j 8"``
synthesized the RTL, laid out the block and ran the whole sign-off, and
``make views`` then wrote and checked the views in the same build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 280 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=83.74 period_ns=8.5 setup_slack_ns=0.68916 hold_slack_ns=0.10804 ...
   SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

Wall time on 8 threads: 28 minutes for ``make signoff`` and 4 minutes for
``make views``. ``signoff/pending`` does not exist, so nothing was open. An
earlier run of the same commit, from a clone in a folder where the sign-off
command found no lock to compare with, ended ``SIGNOFF PASS`` with 29
groups and the ``lock`` group not applicable, so it is not the release run.
Its views were byte for byte those below.

Layout and netlist
------------------

The build's final layout and netlist are release 1.3's. ``make views`` held
them to ``eco/start_1_3.sha256`` before writing anything:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.3.1 build
     - Release 1.3 (``e7d9b74``)
   * - ``6_final.def``
     - ``d777a1dc65a29d64...``
     - ``d777a1dc65a29d64...``
   * - ``6_final.gds``, dates zeroed
     - ``128454f5d7c6babd...``
     - ``128454f5d7c6babd...``
   * - ``6_final.v``
     - ``47ec4e788d2e301b...``
     - ``47ec4e788d2e301b...``

The start check first failed on a DEF with one Metal2 wire moved and on a
netlist with one NAND resized, each on its own sum. Every recorded figure of
sign-off equals 1.3's (record 18 of 18), and the ``IDCODE`` reads
0x31CEF1E3.

Views by mode
-------------

Each mode's models come from its sign-off constraints and the views' own
file (``constraints/views/``), one session per mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Files
     - Arcs at each corner
     - Views' own constraints
   * - ``func``
     - ``icefish_gce_func_{slow,typ,fast}.lib``, ``icefish_gce_func.sdc``
     - 964: 304 setup, 304 hold, 356 clock to output
     - ``resets.sdc``
   * - ``shift``
     - ``icefish_gce_shift_{slow,typ,fast}.lib``, ``icefish_gce_shift.sdc``
     - 1,044: 308 setup, 308 hold, 4 recovery, 4 removal, 384 clock to
       output, 36 combinational
     - ``scan_enable.sdc``
   * - ``capture``
     - ``icefish_gce_capture_{slow,typ,fast}.lib``, ``icefish_gce_capture.sdc``
     - 972: 304 setup, 304 hold, 4 recovery, 4 removal, 352 clock to
       output, 4 combinational
     - none
   * - ``mbist``
     - ``icefish_gce_mbist.sdc``; models in ``views/work`` alone
     - 964, equal to ``func``'s in all 1,347 tables at each corner
     - ``resets.sdc``

Release 1.3's functional models had 968 arcs. The ``func`` models of 1.3.1
equal them in every table but the four of the reset pins' setup arcs, which
are gone, and ``icefish_gce_func.sdc`` and the LEF equal 1.3's
``icefish_gce.sdc`` and LEF byte for byte (``checks/model_same.py`` and
``cmp`` against the release 1.3 build).

Largest difference between model and block, in ps. Checks are compared with
the block's own timing, delays with the block's timing without derates:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow, checks / delays
     - Typical
     - Fast
   * - ``func``
     - 7.8 / 3.9
     - 6.8 / 1.8
     - 7.2 / 1.5
   * - ``shift``
     - 7.8 / 4.6
     - 6.9 / 3.4
     - 7.2 / 2.4
   * - ``capture``
     - 7.8 / 4.4
     - 6.9 / 3.4
     - 7.2 / 2.4
   * - ``mbist``
     - 7.8 / 3.9
     - 6.8 / 1.8
     - 7.2 / 1.5

Each mode ended ``PASS MODE timing models against the block: 0 faults over
10 ps``, with as many block paths as model arcs and no block path to a
clock that the mode does not give its port. Every model read in the open
timer without a warning, as one cell ``icefish_gce``.

Reset arcs
----------

``func`` and ``mbist`` carry no arc on ``rst_core_n``, ``apb_rst_n`` or
``trst_n``. In ``shift`` and ``capture``, equal in both, model and block
agree to the picosecond (ns):

.. list-table::
   :header-rows: 1

   * - Arc to ``tck``
     - Slow
     - Typical
     - Fast
   * - ``rst_core_n`` recovery / removal, rising edge
     - 3.650 / 1.478
     - 2.134 / 0.942
     - 1.306 / 0.674
   * - ``apb_rst_n`` recovery / removal, rising edge
     - 1.154 / 1.618
     - 0.617 / 1.055
     - 0.332 / 0.743
   * - ``trst_n`` recovery / removal, rising edge
     - -0.232 / 1.079
     - -0.171 / 0.701
     - -0.119 / 0.482
   * - ``trst_n`` recovery / removal, falling edge
     - -0.297 / 0.675
     - -0.235 / 0.477
     - -0.158 / 0.323
   * - ``apb_rst_n`` to ``apb_pready``, combinational, late rise
     - 2.778
     - 1.681
     - 1.076

Scan enable arcs
----------------

``shift`` models, ``scan_en`` free at 20 ns against ``tck`` (ns). The check
arcs match the block to the picosecond, and the combinational arcs match
the block without derates within 4.6 ps:

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow
     - Typical
     - Fast
   * - setup / hold to ``tck`` rising, worse data edge
     - 0.940 / 1.518
     - 0.570 / 1.019
     - 0.351 / 0.733
   * - setup / hold to ``tck`` falling
     - -0.788 / 1.212
     - -0.490 / 0.766
     - -0.313 / 0.494
   * - to ``scan_out[7:0]``, shortest and longest
     - 1.081 to 3.604
     - 0.623 to 2.089
     - 0.389 to 1.230

Bad cases
---------

Each bad model failed on its own fault alone (lines from ``views.log``):

.. code-block:: text

   FAIL func slow rst_core_n clk_core setup_rise rise the mode times nothing from the reset pin, and the model has this arc
   FAIL func slow rst_core_n clk_core setup_rise rise no path in the block
   model check fails the bad model reset_setup as it should
   FAIL shift slow rst_core_n tck setup_rise rise a reset pin's check is typed setup
   FAIL shift slow rst_core_n tck recovery_rise rise no arc in the model
   model check fails the bad model reset_type as it should
   FAIL shift slow scan_out[0] scan_en max_comb rise model 3.509 block 3.580 diff -0.070, without the derates block 3.409 diff +0.100
   model check fails the bad model scan_enable as it should
   FAIL func typ apb_psel apb_clk setup_rise rise model 1.426 block 1.322 diff +0.103
   model check fails the bad model setup_late as it should
   model read fails the model with an arc from a missing pin as it should
   model comparison fails the raised table as it should

The first case gave the same two lines for the falling data edge as well,
and the second a line that ``rst_core_n`` had no recovery and removal pair.
The final netlist's proof failed its bad netlist with a difference:

.. code-block:: text

   make_bad: output7816 on the path to apb_pready is a sg13g2_inv_1 in place of a sg13g2_buf_1 in build/flow/equivalence_final_bad/net.v
   equivalence fails the netlist with a fault on apb_pready as it should: a difference

Not checked
-----------

- The models away from the one point that the check compares (zero input
  slew, 10 fF).
- ``scan_en`` against ``tck`` in sign-off, whose shift mode holds it at 1.
  The shift models and their check alone time it.
- A reset pulse shorter than two rising edges of its clock, which the
  interface specification now rules out. The testbench applies two or more.
