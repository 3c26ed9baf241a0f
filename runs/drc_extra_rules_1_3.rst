The kit's extra DRC rules on the release 1.3 layout
===================================================

Release 1.3 lays out the logic of release 1.1 again, so every cell and wire
is new, and the decap cells stand in new places. The extra rules had run on
the 1.1 and 1.2 layouts with no marker (``drc_extra_rules_1_1.rst``,
``drc_extra_rules_1_2.rst``). We ran them once on the 1.3 GDS in the main
build, whose final DEF and GDS match the sums of the recorded run's build
(``eco/start_1_3.sha256``: DEF ``d777a1dc...``, GDS content
``128454f5...``) and so the release run's layout. The drc group alone ran
from a copy of ``signoff/icefish_gce.toml`` with the extra rules on:

.. code-block:: text

   make drc-extra

It took 40 minutes of wall time, beside a sign-off run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2384 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in /var/cache/icefish/build/signoff-extra-drc/run/drc
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0

As for 1.1 and 1.2, the bank macro is a black box to the decks, and the
density rules were not run, since fill is left to the chip. A first run on
the layout of ``4a91242``, whose pins were not yet 1.1's, was stopped after
25 minutes when that layout was set aside, and gave no result.
