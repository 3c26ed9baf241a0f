The chip's own code on release 1.3
==================================

The integration notes offer the chip a metal-only route to its own
``IDCODE``. As on release 1.2 (``eco_chip_code.rst``), we ran the hardest
case of that route once, in the scratch folder ``build/eco-chip``, now from
the release 1.3 layout in the main build (final DEF ``3104a0b9...``, that of
the recorded and the release run), with the scripts of ``36f4006``:

    make chip-code CHIP_VERSION=0xC CHIP_MANUFACTURER=0x70E THREADS=4

Version 0xC and manufacturer code 0x70E invert all fifteen bits of the
version (3) and the placeholder code (0x0F1), so the ``IDCODE`` goes from
0x31CEF1E3 to 0xC1CEFE1D. The run was not released, and its layout was not
signed off.

Start and patch
---------------

.. code-block:: text

   chip-code: target 0xC1CEFE1D (version 12, manufacturer 0x70E), the start reads 0x31CEF1E3
   start check fails the changed DEF as it should
   PASS start def 3104a0b924f00d13b854f1c5a3932ccec7abf95a431d83f49d28a6cfd4720e41
   PASS start gds-content 9562c3c9573c510cecc46bbae71f175f66585e38bccfa4b41c7fdaf1daadd3e0
   idcode patch: present 0x31CEF1E3, target 0xC1CEFE1D, 15 bits change
   idcode patch: capture term on net3662
   idcode patch: 21 spares in clusters n00 n10 w03 w12 w13, 46 nets touched, largest net span 1225 um
   idcode patch: note: net3662 is wired on Metal4 Via3 and loses that wiring
   patch check fails the bad patch as it should

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares
     - Bits
   * - ``n00``
     - 2 mux2, 4 nor2, 4 inverters
     - 1 to 6
   * - ``w13``
     - 2 mux2
     - 7, 8
   * - ``w12``
     - 2 mux2
     - 9, 10
   * - ``w03``
     - 1 mux2
     - 11
   * - ``n10``
     - 2 mux2, 2 nor2, 2 inverters
     - 28 to 31

The mux2 cells serve one bit each, and a nor2 with an inverter serves the
others. Release 1.3 uses no spare, so bits 28 and 29 take fresh gates here,
where on 1.2 they followed that revision's inverters.

Routing
-------

The first two runs of the route stopped. In each, the first detailed route
left violations, the stage released the four held nets that they named
(``_23454_``, ``_00735_``, ``spare_w13_low_6`` and ``_18611_``) and routed
again, and one Metal1 short stayed between two touched nets, the capture
term ``net3662`` and the D net ``_25368_``, at the pins of
``spare_w12_mux2_1_0`` (446.43, 863.42 um). The router's repair passes
circled between one and two violations there until they ended:

.. code-block:: text

   chip-code: the router left violations
   violation type: Short
   	srcs: net:_25368_ net:net3662
   	bbox = (446.4300, 863.4150) - (446.5450, 863.5700) on Layer Metal1

The first run had no further step, and a second, which routed the two nets
afresh with every held wire kept, ended the same way. The stage
(``flow/eco_route.tcl``, ``36f4006``) now also releases the held nets with a
wire within a micron of such a violation on Metal1 to Metal3 before it
routes the shorted nets afresh. In the third run it released six more nets
there (``_00730_``, ``_22898_``, ``_22901_``, ``_22921_``, ``_22922_`` and
``spare_w12_low_3``), and the route ended with no violation and no antenna
fault.

- 56 nets were routed: the 46 touched by the patch, 21 of them new, and the
  ten released ones.
- The longest is the capture term ``net3662``, 1,427 um to fifteen gates in
  five clusters. The longest new D net is ``eco_idcode_11``, 487 um.
- Every new wire lies on Metal1 to Metal3. Five rerouted nets had wiring on
  Via3 and Metal4 in 1.3 and lost it: the capture term and the released
  ``_00735_``, ``_18611_``, ``_00730_`` and ``_22922_``. A chip's own code
  therefore changes the Via3 and Metal4 masks at those nets as well. All
  other masks from Via3 up stay as in 1.3.
- The three detailed routes took 195, 243 and 3 s. The whole make command
  took 16 minutes of wall time on four threads, from the start check to the
  proof and the close-up (``build/eco-chip/closeup.png``), beside a sign-off
  run and a DRC run.

Timing and proof
----------------

The flow's final timing on the scratch layout, against release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Release 1.3
     - Fifteen bits
   * - Setup, ``func`` and ``mbist``, slow
     - 0.6696
     - 0.6697
   * - Hold, ``func`` and ``mbist``, fast
     - 0.1082
     - 0.1082
   * - Setup, ``shift`` and ``capture``, slow
     - 2.4184
     - 2.4194
   * - Hold, ``shift`` and ``capture``, fast
     - 0.1072
     - 0.1072

The scratch run's final netlist was proved against a copy of the RTL that
carries 0xC1CEFE1D (``build/eco-chip/code/gce_tap.sv``), with ``scan_en`` and
``test_mode`` at 0:

    Verdict: EQUIVALENT (exit 0)

The proof's bad case (``_26817_`` turned into a NOR) failed the proof with
the checker's no-answer verdict, as on the release layout.

Not run on the scratch layout: sign-off, the netlist simulations and the
project's layout checks.
