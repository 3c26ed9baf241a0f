The kit's extra DRC rules
=========================

The sign-off configuration leaves the kit's extra DRC rules out
(``decks.extra_rules = false``), as the sign-off command does at a release
for a block of over 10,000 cells. We ran them once on the closing layout
with ``make drc-extra``, which copies the configuration with
``extra_rules = true`` into the build folder and runs the ``drc`` check
alone with ``--out build/signoff-extra-drc/run``. The run read the GDS of
the closing run's layout (``0741e54``, ``closure_signoff.rst``), rebuilt in a
clean clone of that commit, and took 64 minutes beside the closing run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3821 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in build/signoff-extra-drc/run/drc
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0

.. list-table:: Rule decks of the run
   :header-rows: 1

   * - Deck
     - Rule categories
     - Markers
     - Time (s)
   * - front end (main rules)
     - 41
     - 0
     -
   * - back end (main rules)
     - 540
     - 0
     -
   * - wells (main rules)
     - 9
     - 0
     -
   * - extra rules, six parts
     - 179, 1, 1, 1, 2 and 88
     - 0
     - 3452, 694, 1226, 1110, 2330 and 772

No marker was found, so nothing in the flow was changed for them. An
earlier run of the same target on the ``50fd252`` layout, before the
closing work, also ran 862 rules without a marker (58 minutes).

The bank macro is a black box to the decks, and the density rules were not
run, because metal fill and density are left to the chip (integration
notes, Supply).
