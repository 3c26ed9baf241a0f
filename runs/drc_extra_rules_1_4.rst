The kit's extra DRC rules on the release 1.4 layout
===================================================

Release 1.4 is a new layout, so every cell and wire is new. We ran the
extra rules once on the 1.4 GDS in the main build, whose final DEF and GDS
match ``eco/start_1_4.sha256`` (DEF ``9ef17923...``, GDS content
``8622a749...``) and so the release run's layout. The drc group alone ran
from a copy of ``signoff/icefish_gce.toml`` with the extra rules on:

.. code-block:: text

   make drc-extra

It took 28 minutes of wall time, beside the release sign-off run and a
metal-only route:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1703 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in /var/cache/icefish/build/signoff-extra-drc/run/drc
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0

As for the earlier layouts, the bank macro is a black box to the decks, and
the density rules were not run, since fill is left to the chip.
