Release 1.3.2
=============

Release 1.3.2 is release 1.3's layout with the views of release 1.3.1 and
corrected timing models. The model check at each table's corners found the
setup tables of 1.3.1 up to 40.0 ps optimistic at large input slews, because
the model writer keeps an input wire's zero-slew delay at every slew
(``runs/model_check_tables.rst``). From a fresh clone of ``45f54e4`` and an
empty build folder, ``make signoff SIGNOFF_ARGS="--release -j 8"``
synthesized the RTL, laid out the block and ran the whole sign-off, and
``make views`` then wrote and checked the views in the same build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        84 of 84 items passed, 192 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=83.74 ... setup_slack_ns=0.68916 hold_slack_ns=0.10804 ...
   SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

Wall time on 8 threads: 22 minutes for ``make signoff`` and 15 minutes for
``make views``, which now times the block at the table corners in twelve
sessions of its own. ``signoff/pending`` does not exist, so nothing was
open. The final netlist's proof failed its bad netlist with a difference,
as in 1.3.1.

Layout and netlist
------------------

``make views`` held the build to ``eco/start_1_3.sha256`` before writing
anything:

.. code-block:: text

   start check fails the changed DEF as it should
   start check fails the changed netlist as it should
   PASS start def d777a1dc65a29d64795baffa6335235539c1d59d00bb2533472bd395aa2c3d72
   PASS start gds-content 128454f5d7c6babdb4321e64857d081cabbbaca0946982aaee7702882e48e386
   PASS start netlist 47ec4e788d2e301b227e5d3163d7f2f204346c350bd2196a381d86de99ba8823

The final DEF, GDS content and netlist are release 1.3's, every recorded
figure of sign-off equals 1.3's (record 18 of 18), and the ``IDCODE`` reads
0x31CEF1E3.

Views against release 1.3.1
---------------------------

``cmp`` of every view against the release 1.3.1 build:

.. list-table::
   :header-rows: 1

   * - View
     - Against 1.3.1
   * - ``icefish_gce.lef``, ``icefish_gce.v``, ``icefish_gce_scan_chains.csv``
     - equal
   * - ``icefish_gce_func.sdc``, ``_shift.sdc``, ``_capture.sdc``,
       ``_mbist.sdc``
     - equal
   * - ``icefish_gce.spef``
     - equal but for the ``*DATE`` line
   * - ``icefish_gce.gds``
     - content equal (start check), dates differ
   * - the nine models and the three ``mbist`` models in ``views/work``
     - differ in the tables whose variable is an input's slew

The models differ from 1.3.1's only in table values, and only away from an
input's zero slew. ``flow/model_slews.py`` changed 304 tables at each corner
of ``func`` and ``mbist``, 310 of ``capture`` and 330 of ``shift``. The
arcs, their counts and every entry at zero slew are 1.3.1's, so the reset
and ``scan_en`` arcs at the constraints' point are those of
``runs/release_1_3_1.rst``. At the largest slew of the data pin the
recovery of ``rst_core_n`` to ``tck`` is 4.056 ns at the slow corner
against 3.650 ns at zero slew, model and block alike.

Model check
-----------

Every mode passed at the constraints' point and at every table corner:

.. code-block:: text

   PASS func timing models against the block at the constraints' slews and loads and at each table's corners: 0 faults over 10 ps
   PASS shift timing models against the block at the constraints' slews and loads and at each table's corners: 0 faults over 10 ps
   PASS capture timing models against the block at the constraints' slews and loads and at each table's corners: 0 faults over 10 ps
   PASS mbist timing models against the block at the constraints' slews and loads and at each table's corners: 0 faults over 10 ps
   PASS models equal by every table: 0 faults

The largest differences were 7.8 ps on checks and 4.6 ps on delays without
derates at the constraints' point, as in 1.3.1, and 7.8 ps on checks and
6.4 ps on delays at the table corners. ``runs/model_check_tables.rst`` gives
them by mode, corner and arc type, with the bad models' lines. The open
timer read all twelve models without a warning.

Not checked
-----------

- The tables inside their indexes (``runs/model_check_tables.rst``, Not
  compared). The output transition tables and the pin capacitances were not
  compared in this run. ``make views`` at ``c3ba4e4`` and ``5a5f290``
  compared them on the same models, within 0.1 ps and 0.05 fF (same
  record).
- ``scan_en`` against ``tck`` in sign-off, as in 1.3.1.
- A reset pulse shorter than two rising edges of its clock, as in 1.3.1.
