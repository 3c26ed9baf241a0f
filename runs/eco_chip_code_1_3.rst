The chip's own code on release 1.3
==================================

The integration notes offer the chip a metal-only route to its own
``IDCODE``. As on release 1.2 (``eco_chip_code.rst``), we ran the hardest
case of that route once, in the scratch folder ``build/eco-chip``, now from
the release 1.3 layout in the main build (final DEF ``d777a1dc...``, built
from the files of ``a90b73a``, the same as the recorded and the release
run's), with the scripts of ``36f4006``:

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
   PASS start def d777a1dc65a29d64795baffa6335235539c1d59d00bb2533472bd395aa2c3d72
   PASS start gds-content 128454f5d7c6babdb4321e64857d081cabbbaca0946982aaee7702882e48e386
   idcode patch: present 0x31CEF1E3, target 0xC1CEFE1D, 15 bits change
   idcode patch: capture term on _24692_
   idcode patch: 23 spares in clusters n00 w03 w12 w13, 47 nets touched, largest net span 908 um
   idcode patch: note: _25361_ is wired on Metal4 Via3 and loses that wiring
   patch check fails the bad patch as it should

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares
     - Bits
   * - ``w13``
     - 2 mux2, 4 nor2, 4 inverters
     - 1 to 6
   * - ``n00``
     - 2 mux2, 4 nor2, 4 inverters
     - 7 to 11, 28
   * - ``w12``
     - 2 mux2
     - 29, 30
   * - ``w03``
     - 1 mux2
     - 31

The mux2 cells serve one bit each, and a nor2 with an inverter serves the
others. Release 1.3 uses no spare, so bits 28 and 29 take fresh gates here,
where on 1.2 they followed that revision's inverters.

Routing
-------

The first detailed route left violations, the stage released the two held
nets that they named (``_00817_`` and ``_25961_``, both wired on Metal1 to
Metal3) and routed once more with no violation and no antenna fault.

- 49 nets were routed: the 47 touched by the patch, 23 of them new, and the
  two released ones.
- The longest is the capture term ``_24692_``, 1,081 um to fifteen gates in
  four clusters. The longest new D net is ``eco_idcode_31``, 480 um.
- Every new wire lies on Metal1 to Metal3. One touched net, the D input
  ``_25361_``, had wiring on Via3 and Metal4 in 1.3 and lost it, so the
  Via3 and Metal4 masks change there. All other masks from Via3 up stay as
  in 1.3.
- The detailed routes took 193 and 4 s. The whole make command took 12
  minutes of wall time on four threads, from the start check to the proof
  and the close-up (``build/eco-chip/closeup.png``), beside a sign-off run.

An earlier layout of 1.3's logic (``4a91242``, with its pins placed within
their stretches) needed more. There one Metal1 short between the capture
term and a D net stayed at the pins of ``spare_w12_mux2_1_0`` after the
blocking nets were released, and the route stopped twice:

.. code-block:: text

   chip-code: the router left violations
   violation type: Short
   	srcs: net:_25368_ net:net3662
   	bbox = (446.4300, 863.4150) - (446.5450, 863.5700) on Layer Metal1

Since ``36f4006`` the stage releases the held nets with a wire within a
micron of such a violation and routes the shorted nets afresh. On that
layout it released six more nets, routed 56 with no violation, and five of
them lost their Via3 and Metal4 wiring. On the release layout the step was
not needed.

Timing and proof
----------------

The flow's final timing on the scratch layout, against release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Release 1.3
     - Fifteen bits
   * - Setup, ``func`` and ``mbist``, slow
     - 0.6892
     - 0.6892
   * - Hold, ``func`` and ``mbist``, fast
     - 0.1080
     - 0.1080
   * - Setup, ``shift`` and ``capture``, slow
     - 2.6551
     - 2.6549
   * - Hold, ``shift`` and ``capture``, fast
     - 0.1080
     - 0.1080

The scratch run's final netlist was proved against a copy of the RTL that
carries 0xC1CEFE1D (``build/eco-chip/code/gce_tap.sv``), with ``scan_en`` and
``test_mode`` at 0:

    Verdict: EQUIVALENT (exit 0)

The proof's bad case (``_26817_`` turned into a NOR) failed the proof with
the checker's no-answer verdict, as on the release layout.

Not run on the scratch layout: sign-off, the netlist simulations and the
project's layout checks.
