The kit's extra DRC rules on the release 1.1 layout
===================================================

Release 1.1 puts 29,650 decap cells into the rows before detailed routing.
The kit's decap cells break the Metal1 spacing rule M1.b when they are added
beside routed wires, so the extra rules were run once more on this layout,
with the main rules, by ``make drc-extra``. The run read the GDS of a build
of ``e0112b5`` whose final DEF equals that of the recorded run
(``closure_1_1.rst``) byte for byte, and ``strmcmp`` found no difference
between the two GDS files. It took 62 minutes beside the recorded run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3700 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in build/signoff-extra-drc/run/drc

.. list-table:: Markers by deck
   :header-rows: 1

   * - Deck
     - Rule categories
     - Markers
   * - front end (main rules)
     - 41
     - 0
   * - back end (main rules), M1.b among them
     - 540
     - 0
   * - wells (main rules)
     - 9
     - 0
   * - extra rules, six parts
     - 179, 1, 1, 1, 2 and 88
     - 0

The decap placed before routing leaves the Metal1 rules clean, as the main
rules of every sign-off run of this layout also show. The bank macro is a
black box to the decks, and the density rules were not run, because metal
fill and density are left to the chip.
