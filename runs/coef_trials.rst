Coefficient width trials
========================

The resampler's coefficient width ``COEF_W`` is a top-level parameter, and
the architects accept any width from 8 to 12. We synthesized the complete
RTL (``116c2f1``) at each width with the flow's own settings: slow corner,
``constraints/flow.sdc``, registers kept. The command was

.. code-block:: text

   make coef-trials

which runs synthesis with ``SYNTH_PARAMETERS=COEF_W=N`` into
``build/trials/coef_wN`` and prints the table below. The five runs took
51 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - ``COEF_W``
     - Cells
     - Flip-flops
     - Cell area (um2)
     - With banks (um2)
   * - 8
     - 28,444
     - 7,245
     - 580,252
     - 1,995,958
   * - 9
     - 30,421
     - 7,276
     - 600,418
     - 2,016,123
   * - 10
     - 31,163
     - 7,307
     - 609,480
     - 2,025,186
   * - 11
     - 33,007
     - 7,338
     - 627,704
     - 2,043,410
   * - 12
     - 34,058
     - 7,369
     - 639,613
     - 2,055,319

Cells include the sixteen banks. Each added bit of width adds 31 flip-flops
(the filter pipeline registers) and between 740 and 2,000 gates.

``COEF_W`` = 10, the planned width, comes nearest the estimate of about
32,000 instances (837 under it, against 1,007 over it at 11). The flow keeps
the RTL's default of 10, and no run was made at another width beyond
synthesis. The synthesis tool's own layout estimate put every width 0.08 to
0.20 ns short of the 8.5 ns clock, and width 10 then met it by 0.6 ns after
placement, so timing does not decide between them.

Not checked: placement, timing and equivalence at widths other than 10.
