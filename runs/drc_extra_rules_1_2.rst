The kit's extra DRC rules on the release 1.2 layout
===================================================

Release 1.2 adds 1,408 um of wire on Metal1 to Metal3 to the release 1.1
layout, between spare cells of cluster ``w12`` and the TAP. The extra rules
had run on the 1.1 layout with no marker (``drc_extra_rules_1_1.rst``), and
we ran them once more, with the main rules, on the GDS of the release run of
1.2 (``release_1_2.rst``), whose final DEF equals the recorded run's. The
drc group alone ran from a copy of ``signoff/icefish_gce_rev2.toml`` with the
extra rules on:

.. code-block:: text

   make FLOW_DIR=build/eco/flow SYNTH_DIR=build/eco/synth FILL_GIVEN=1 \
     SIGNOFF_CONFIG=signoff/icefish_gce_rev2.toml EXTRA_DRC_DIR=build/signoff-extra-drc-rev2 drc-extra

It took 62 minutes, most of it on one core:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3720 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in /var/cache/icefish/rel12/build/signoff-extra-drc-rev2/run/drc
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0

The copy of the configuration carries the file name ``icefish_gce.toml``, so
the run is printed under that name. As for 1.1, the bank macro is a black box
to the decks, and the density rules were not run.
