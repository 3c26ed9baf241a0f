The chip's own code on release 1.4
==================================

As on release 1.3 (``eco_chip_code_1_3.rst``), we ran the hardest case of
the metal-only route to the chip's own ``IDCODE`` once, in the scratch folder
``build/eco-chip``, from the release 1.4 layout in the main build (final DEF
``9ef17923...``, built from the files of ``30d90b4``, the same as the
release run's), with the scripts of ``35f47d7``::

    make chip-code CHIP_VERSION=0xB CHIP_MANUFACTURER=0x70E THREADS=4

Version 0xB and manufacturer code 0x70E invert all fifteen bits of the
version (4) and the placeholder code (0x0F1), so the ``IDCODE`` goes from
0x41CEF1E3 to 0xB1CEFE1D. The run was not released, and its layout was not
signed off.

.. code-block:: text

   chip-code: target 0xB1CEFE1D (version 11, manufacturer 0x70E), the start reads 0x41CEF1E3
   PASS start def 9ef179238ef7ef9c0ad2795bc1de8ba40d23245cfc545c525e7d8e166d348daf
   PASS start gds-content 8622a749a2a3ca6fb0cc063ac38210e6f5f66d933fe2f2e4c32d6df2700db759
   PASS start netlist 5b80e26aa83acb02ae3c1c356ba85549e300eb76f6c8c2d5bd85ba27a11e2387
   idcode patch: capture term on net3683
   idcode patch: 26 spares in clusters n00 w12 w13, 50 nets touched, largest net span 671 um
   idcode patch: note: net3683 is wired on Metal4 Via3 and loses that wiring
   patch check fails the bad patch as it should
   splice: 55 nets routed anew, 26 of them new, 45758 nets in all

Clusters ``w13`` (10 spares, bits 3 to 8), ``n00`` (8, bits 2 and 9 to
11) and ``w12`` (8, bits 1 and 28 to 31) serve the fifteen bits. The first
detailed routes left one violation. The stage released two held nets that
it named and three more with a wire within a micron of the short, and the
next route ended with no violation and no antenna fault. Every new wire lies
on Metal1 to Metal3. The capture term ``net3683`` had wiring on Via3 and
Metal4 and lost it, so the Via3 and Metal4 masks change there, as with one
net on release 1.3.

The flow's final timing on the scratch layout stayed within 0.3 ps of the
release layout in every mode and corner (for example ``func`` slow setup
0.7219 ns, ``shift`` fast hold 0.1045 ns, ``shift`` slow hold 0.2854 against
0.2857 ns). The final netlist was proved against a copy of the RTL with the
new value (``Verdict: EQUIVALENT (exit 0)``), after the proof had found a
difference in its bad netlist. The make command took 12.5 minutes of wall
time on four threads, beside the release run.
