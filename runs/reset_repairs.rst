Reset repairs
=============

Four faults of the RTL of ``3341788`` (release 1.3.2) sat around a reset of
one domain. The repairs are in ``b35373f`` and ``f570811``, the checks in
``04410d9``, and ``IDCODE`` version 4 in ``2f4d7ad``. Every figure below is from ``make
bench`` (Verilator) and ``make bench-4state`` on the named RTL, in a build
folder of their own.

APB access at the release of ``apb_rst_n``
------------------------------------------

``apb_pready`` was the output of the APB reset synchronizer, while
``apb_prdata`` and ``apb_pslverr`` were loaded at the end of the setup phase
by registers that the same synchronizer still held in reset. A setup phase
sampled at the releasing edge was lost, and the access completed at once on
reset values. The register ``access_ready`` now drives ``apb_pready``. It is
1 in the cycle after the first cycle of a transfer that the released logic
sees, where the data and error are loaded, so such an access gets one wait
state and the right response. Writes take effect only in a completing
access phase.

The ``resets`` run now makes four accesses with their setup phase at the
releasing edge. On ``3341788`` it failed::

   BENCH FAIL 112853.1 ns: apb_pready: 0 wait states on the access to 0x014 set up in APB reset, expected 1
   BENCH FAIL 113043.1 ns: apb_prdata: ID 0x00000000 (pslverr 0) read at the release of apb_rst_n, expected 0x47434531
   BENCH FAIL 113163.1 ns: apb_pslverr: 0 with prdata 0x00000000 on a read of unmapped 0x024 at the release of apb_rst_n
   BENCH FAIL 113283.1 ns: apb_pslverr: 0 on a write to ID at the release of apb_rst_n

Only the setup phase at the releasing edge is exercised. A setup phase held
deeper in reset would get the same single wait state, but no run drives one.

``BIST_EN`` at a core reset in a March element
----------------------------------------------

``gce_mbist`` and the collar registers in ``gce_bank_row`` cleared
``bist_en`` and ``bist_men`` together, so a core reset in a March element
changed ``BIST_EN`` with the port enabled. The collar's ``BIST_EN`` register
and the register behind it now have no reset, and the pin falls two edges
after ``bist_en``, while ``BIST_MEN`` still falls at once. The ``mbist_pass``
run now cuts four runs with a core reset of two edges (a write of element 0,
a read of element 1, a write of element 3 and a port A read of element 6).
On ``3341788`` it failed at the first edge after the fall, on both rules of
all sixteen banks::

   [23619000] %Error: RM_IHPSG13_2P_512x16_c2_bm_bist.sv:105: Assertion failed in
     icefish_gce_tb.dut.u_row0.u_bank0.u_macro.bist_en_rule_a: ... A_BIST_EN changed with port A enabled in this or the last cycle

Each of the four points failed on its own in a copy of the testbench that
ran it alone. The check rests on the macro model's rule assertions, since
the ports show nothing wrong.

Held words cleared by the sending side's reset
----------------------------------------------

The configuration hold registers and the W1C word were cleared by
``apb_rst_n``, and the status snapshot by ``rst_core_n``, at any time, while
the other domain might be loading them. The repair in ``gce_apb_regs``:

- The hold registers, the W1C word and the snapshot have no reset and
  change only while their handshake is idle (configuration, W1C) or busy
  (snapshot).
- Each toggle pair is reset by one domain on both sides: the configuration
  pair with the core, through ``u_reset_sync_core_apb`` in ``apb_clk``, and
  the status pair with the APB domain, through ``u_reset_sync_apb_core`` in
  ``clk_core``. A reset of the other domain leaves the pair as it is.
- The configuration toggle follows the load of the hold registers by one
  edge, and the status acknowledge follows the snapshot by one edge, each
  only out of the sender's reset, so a word loaded while a reset asserts is
  never announced.
- The send's flags and the core's ``status_taken`` are cleared by either
  domain's reset (``f570811``). Without that, the project's four-state
  reset check (``make gls``, resets one at a time from an unknown state)
  failed on the synthesized netlist of ``b35373f``, because the send's
  flags took the unknown toggle pair after an APB reset and kept it after
  the core reset::

     resets from an unknown state, in the order tap,apb,core,core,apb,tap
     GLS FAIL 6708.2 ns: grid_tready is unknown
     grid_tready    1450 samples, 1423 unknown

  With the change every order passes again, and the listed order (core
  before any TAP reset) still fails as listed.

The MBIST log and ``BUSY`` keep their clear by the core reset, and the
interface specification now states that a TAP capture of ``MBIST_LOG`` that
meets a core reset can mix the old log and 0. The three qualified-crossing
reasons in the sign-off configuration say the same. A zero-delay simulation
cannot show this fault, so no run was failing before the repair. The
structure stands in the RTL, and the crossing check of the recorded run
passes with the new reasons (runs/release_1_4.rst).

``latency_bound`` after a core reset in mid-tile
------------------------------------------------

The assertion checked that the core reset was high twelve edges back, not
at the edges between, so a coordinate flushed by a core reset in mid-tile
fired it. It now requires the reset at every edge of its look-back. The
``resets`` run ends with a core reset of two edges at pixel 100 of a tile.
On ``3341788`` it failed::

   [164625000] %Error: icefish_gce.sv:617: Assertion failed in icefish_gce_tb.dut.latency_bound: 'assert' failed.

A copy of the repaired RTL with one more register stage, enabled by
``pipe_enable``, in front of the output buffer fails ``latency_bound`` in
``resident``, ``fillerr``, ``resets`` and ``apb``, so the assertion still
catches a pipe one edge too long.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - Testbench
     - Verilator
     - Four-state
   * - ``3341788``
     - ``04410d9``
     - ``resets`` and ``mbist_pass`` fail, ten pass
     - ``resets`` and ``mbist_pass`` fail, ten pass
   * - ``b35373f``
     - ``3341788``
     - 12 of 12 pass
     - 12 of 12 pass
   * - ``b35373f``
     - ``04410d9``
     - 12 of 12 pass, 3.5 s of CPU
     - 12 of 12 pass
   * - ``f570811``
     - ``04c3e00``
     - 12 of 12 pass, 4.0 s of CPU
     - 12 of 12 pass

Synthesis of ``b35373f`` gave 31,217 cells against 31,145 of ``3341788``.

Crossing reasons after release 1.4
-----------------------------------

The sign-off configuration of release 1.4 gave the W1C word ``clear_hold``
the entry of the configuration hold registers, whose reason says that the
qualifying pair is reset only with the core. That holds for ``cfg_req`` and
``cfg_ack``. ``clear_hold`` is loaded while ``status_req`` equals the
synchronized ``status_ack``, and the core reads it only in a status round.
That pair is reset only with the APB domain, on both sides, so the reason was
false for ``clear_hold``. The RTL was not wrong, only the text.

``c7874ca`` gives ``clear_hold`` an entry of its own. All the other entries
were read against ``gce_apb_regs``, ``gce_mbist``, ``gce_tap`` and
``icefish_gce``, and three more were changed:

- The synchronizer entry now names ``core_fresh``. It is a level, not a
  toggle: the core sets it at its reset to ask for the configuration again.
- The snapshot entry now names its pair (``status_req``, ``status_ack``).
- The MBIST log entry said that a capture meeting the rise of ``BUSY``
  returns either the old log or the busy word. In fact the TAP captures the
  raw log while its synchronized ``BUSY`` is still 0, so it returns the old
  log with bit 2 read as 0 or 1. The entry also says now that the log words
  change only at a core reset or at the edge where ``BUSY`` falls, and that
  the ``log_*_pipe_q`` registers, which its wildcard also matches, reach
  only the core domain.

The ``reset`` and ``other`` entries were found true as written. No RTL,
constraint or layout changed.

Runs on the release 1.4 layout in the main build (final DEF ``9ef17923...``,
as in the release's start sums):

- ``signoff run --only crossings``: ``PASS crossings 13 of 13 items passed``
  (12 of 12 before the change). In func, ``clear_hold`` has 14 crossings,
  into ``sticky`` and ``snap_sticky``. The configuration words have 56 and
  the MBIST entry 23, all into ``u_tap.dr_shift``.
- ``make signoff`` with ``-j 8``, not a release run, 17.9 minutes::

     PASS  crossings    13 of 13 items passed, 108 s
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

  The figures equal the release run's: setup +0.722 ns, hold +0.105 ns and
  83.96 mW.

Reading the RTL for the MBIST entry turned up a window that the interface
specification (Test access port) does not describe. ``BUSY`` there covers a
pending start request, and a busy register reads only bit 2. The TAP,
however, reads the raw log until its two-stage copy of ``busy_q`` is 1.
Between a start request and the rise of ``busy_q``, a capture therefore
returns the old log with ``BUSY`` 0, and within two ``tck`` edges of that
rise it returns the old log with bit 2 as 0 or 1. The request takes three
or four ``clk_core`` edges to raise ``busy_q``. Through the TAP's own
instruction scan (four-bit IR), the first ``MBIST_LOG`` capture after
``MBIST_START`` comes eleven ``tck`` edges after the request and sees
``busy_q`` as it was two edges earlier. So it falls in the window only when
the ``clk_core`` period exceeds about two to three ``tck`` periods. The
specification allows up to four. No run tried this. It is listed in the
README's open points.

Start request in ``MBIST_LOG`` after release 1.4
------------------------------------------------

The window found above is now a stated limit, in text only; no RTL,
constraint, layout or test changed, and no run was made for it. The
interface specification (Test access port) says that a start request shows
as ``BUSY`` at most four ``clk_core`` periods plus four ``tck`` periods
after the rising ``tck`` edge that leaves its Update-DR, and that a capture
before then can return the old log with bit 2 as 0 or 1. The APB copy shows
the request at most four ``clk_core`` periods after that edge plus the
status delay. The integration notes (Memory BIST, step 3) place the first
capture after that bound: the eleven ``tck`` periods of the instruction scan
suffice up to a ``clk_core`` period of 1.75 ``tck`` periods, and nine cycles
in Run-Test/Idle cover the slowest ``clk_core`` allowed, four ``tck``
periods. The architecture note (Memory BIST) now derives the bound.

The figures come from reading ``gce_tap`` and ``gce_mbist``:

- ``bist_start_toggle`` changes at the rising ``tck`` edge that leaves
  Update-DR.
- ``u_start_sync`` takes the new level at the first ``clk_core`` edge after
  it, or the second where the first meets the change.
  ``start_request`` is 1 after the next edge, and ``busy_q`` rises at the
  edge after that: the third or fourth ``clk_core`` edge, at most four
  periods.
- ``u_sync_log_busy`` takes ``busy_q`` at the first or second ``tck`` edge
  after its rise, so ``log_busy`` is 1 from the edge after that. A
  Capture-DR sees it from the third or fourth ``tck`` edge after the rise of
  ``busy_q``, at most four ``tck`` periods. Before then the TAP captures the
  raw ``mbist_log``, whose bit 2 is ``busy_q`` itself.
- ``gce_apb_regs`` replaces the log by 0x4 in the core domain whenever
  ``mbist_log[2]`` is 1, so its copy needs only the core's part of the bound
  and the status delay.
- The path from Update-DR through Select-DR, the four-bit instruction scan,
  Update-IR, Select-DR and Capture-DR puts the capture at the eleventh
  ``tck`` edge after the one that leaves Update-DR, and each cycle in
  Run-Test/Idle adds one edge; 11 + 9 = 20 edges reach 4 x 4 + 4 ``tck``
  periods.

The bench runs only at the rated ``clk_core`` period of 8.5 ns. There the
bound is 234 ns, under five ``tck`` periods, and any capture that follows an
instruction scan comes at least eleven ``tck`` periods after the Update-DR.
No run checks the bound at a slower ``clk_core``.
