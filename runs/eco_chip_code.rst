The chip's own code on release 1.2
===================================

The integration notes offer the chip a metal-only route to its own
``IDCODE``. Before they did, we ran the hardest case of that route once, in
the scratch folder ``build/eco-chip``, from the release 1.2 layout of the
main build at ``32b5bd8``:

    make chip-code CHIP_VERSION=0xD CHIP_MANUFACTURER=0x70E THREADS=4

Version 0xD and manufacturer code 0x70E invert all fifteen bits of the
version (2) and the placeholder code (0x0F1), so the ``IDCODE`` goes from
0x21CEF1E3 to 0xD1CEFE1D. The run was not released, and its layout was not
signed off.

Patch and spares
----------------

The patch found the capture term on ``_25116_`` and took 24 spares in four
clusters. The mux2 cells serve one bit each, and a nor2 with an inverter
serves the others.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares
     - Bits
   * - ``w13``
     - 2 mux2, 4 nor2, 4 inverters
     - 1 to 6
   * - ``w12``
     - 2 nor2, 2 inverters (the other two of each serve release 1.2)
     - 7, 8
   * - ``n00``
     - 2 mux2, 3 nor2, 3 inverters
     - 9 to 11, 30, 31
   * - ``w02``
     - 2 mux2
     - 28, 29

Bits 28 and 29 were patched in release 1.2 already. Their D nets are now the
outputs of that revision's inverters, and the new gates go after them.

Routing
-------

The first detailed route on Metal1 to Metal3 left two violations, each where
a held Metal2 wire of another net crossed a spare's pin in ``w13`` and
``n00``. The stage released the two nets (``u_residency.window_match[16]``
and ``u_mbist.log_addr_pipe_q[12]``, both wired on Metal1 to Metal3 only) and
routed once more with no violation and no antenna fault.

- 51 nets were routed, 24 of them new: 49 touched by the patch and the two
  released ones.
- The longest new connection is the capture term ``_25116_``, 1,141 um of
  wire to fifteen gates in four clusters (924 um across its pins). The
  longest new D net is ``eco_idcode2_30``, 530 um.
- Every new wire lies on Metal1 to Metal3. One touched net, the D input of
  bit 4 (``_25130_``), had a Metal4 jog in 1.2 and lost it when it was
  rerouted, so the Via3 and Metal4 masks change there. All other masks from
  Via3 up stay as in 1.2.
- The detailed route took 155 s and the second one 5 s. The whole make
  command took 10 min 31 s of wall time on four threads, beside a sign-off
  run, from the patch to the proof.

Timing and proof
----------------

The flow's final timing on the scratch layout, against release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Release 1.2
     - Fifteen bits
   * - Setup, ``func`` and ``mbist``, slow
     - 0.6209
     - 0.6209
   * - Hold, ``func`` and ``mbist``, fast
     - 0.1132
     - 0.1133
   * - Setup, ``shift`` and ``capture``, slow
     - 3.1943
     - 3.1964
   * - Hold, ``shift`` and ``capture``, fast
     - 0.1095
     - 0.1095

The scratch run's final netlist was proved against a copy of the RTL that
carries 0xD1CEFE1D (``build/eco-chip/code/gce_tap.sv``), with ``scan_en`` and
``test_mode`` at 0:

    Verdict: EQUIVALENT (exit 0)

Not run on the scratch layout: sign-off, the netlist simulations and the
project's layout checks.
