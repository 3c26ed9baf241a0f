Equivalence proof and the interpolator's column reads
=====================================================

``make equivalence`` proves the netlist after global placement equal to the RTL
(mode replace, ``scan_en`` at 0, ``scan_out`` off both sides). On the
complete RTL it does not close: the checker ends with no answer (exit 2)
after about 9 minutes on 8 threads, so the target fails.

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (63):
     _7230_[0]:data, _7230_[1]:data, _7230_[2]:data, _7230_[3]:data and 59 more
   diagnosis: not decided (no-proof): _7210_[34]:data (7700 gates over 496 inputs
     and registers), ... and 134 more
   diagnosis: no trace: no run was found that reaches a case in which the designs part
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

``_7230_`` is ``u_grid_interp.d_line`` and ``_7210_`` to ``_7214_`` are
``u_grid_interp.v_line[0]`` to ``[4]`` in the reference.

Cause
-----

The reference that synthesis writes for the proof reports reads past the
end of the interpolator's five-entry column arrays:

.. code-block:: text

   warning rtl/gce_grid_interp.sv:148: this read of v_line can pass the end of [0:4]:
     simulation gives x there, the netlist any value, another synthesis another one

Lines 148 and 149 read ``v_line``, ``g_line``, ``v_sample`` and
``g_sample`` at ``column``, and lines 171 and 172 read ``v_line`` and
``v_sample`` at ``d_column + 1``. Both indexes are three bits wide and can
name entries 5 to 7 as far as the logic shows, although the walk never does.
The reference reads x there and the netlist reads whatever synthesis chose.
With x free in the reference the netlist must agree for every value of it,
so the ``d_line`` points differ. With x as a don't-care the checker has to
find values that serve through a 35-bit add or subtract behind a five-way
choice, and it leaves those points open.

Runs
----

.. list-table::
   :header-rows: 1

   * - Netlist
     - Job
     - Result
     - Time
   * - after global placement
     - as committed (x free)
     - no answer, 63 points differ
     - 9 min 35 s
   * - synthesis
     - as committed
     - no answer, 63 points differ
     - 8 min 52 s
   * - synthesis
     - resets named, held 4 cycles
     - no answer, 63 points differ
     - 7 min 37 s
   * - synthesis
     - x as don't-care
     - no answer, 87 ``v_line`` points open
     - 7 min 8 s
   * - synthesis with ``-provable``
     - x as don't-care
     - no answer, 104 points open
     - 8 min 53 s
   * - ``gce_grid_interp`` alone
     - x as don't-care
     - no answer, 34 ``d_line`` points open
     - 4 min 43 s
   * - ``gce_grid_interp`` alone, indexes bounded
     - x as don't-care
     - equivalent
     - 5 s
   * - synthesis, indexes bounded
     - as committed
     - equivalent
     - 13 s
   * - after global placement, indexes bounded
     - as committed
     - equivalent
     - 45 s with the flow

For the last three rows the interpolator was a copy in the build folder, with
every read index held to 0 to 4:

.. code-block:: systemverilog

   assign column_read = column > 3'd4 ? 3'd4 : column;
   assign d_left = d_column > 3'd3 ? 3'd3 : d_column;
   assign d_right = d_left + 3'd1;

The bounded copy synthesized to 31,048 cells against 31,163, and its placed
design had 0.578 ns of setup slack against 0.597 ns. The copy was not
committed. The interpolator is for its owner to change, in whatever form
keeps every read within the arrays.

Other findings
--------------

The registers ``u_grid_interp.coord_line[1:0]``, ``coord_line[30:29]`` and
``coord_sample[1:0]`` are read by nothing (the tracker takes the phase from
bits 7:2 and the tile index from bits 28:13). Synthesis removes them, and the
proof reports them as registers without a partner, which it accepts.

Open
----

``make equivalence`` (and so ``make ci``) fails on the committed RTL until the
column reads are bounded. The proof's job in tools/ is unchanged:
with bounded reads it proves with x free, which is the stricter claim.
