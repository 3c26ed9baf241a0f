# Icefish-GCE

Icefish-GCE is a geometric correction engine. It resamples pushbroom image
lines into map-projected 32x32 output tiles: a grid interpolator turns a 5x5
lattice of ground-grid nodes into a source line and sample for every output
pixel, a residency tracker keeps up to eight 32x32 source tiles in sixteen
two-port SRAM banks and requests the missing ones from a fetch DMA, and a
separable 4x4 cubic-convolution filter writes one 16-bit pixel per cycle. The
block carries its own production test: full scan in eight chains, March C-
memory BIST on all sixteen banks, and an IEEE 1149.1 TAP. It is hardened as
one flat block, `icefish_gce`, in IHP SG13G2 at 118 MHz.

<img src="doc/layout.png" alt="Routed layout: four rows of four banks with the logic in the west strip and the two channels" width="480">

## Targets and results

Figures marked *sign-off* come from the release run of release 1.2 at
`98545b6` (runs/release_1_2.rst). It gave every slack, clock, power and
drop figure of release 1.1's release run at `0c7259b` within 0.1 ps and
0.1 uW, and the recorded runs of both (runs/closure_1_1.rst,
runs/closure_1_2.rst) gave the same figures as their release runs.

| Item | Target | Result | Run |
|---|---|---|---|
| Sign-off, all four modes | SIGNOFF PASS with the release bars | SIGNOFF PASS, 31 groups passed (record 18 of 18, frozen 15 of 15) | sign-off |
| Metal-only revision (1.2) | no cell added, removed, moved or resized, Via3 and above as in 1.1 | 0, 0, 0, 0; 9 nets rerouted on Metal1 to Metal3; `frozen` passed on all 15 items | sign-off |
| Die | goal at most 4,181,300 um2 | 4,181,259 um2 (2,496.96 x 1,674.54 um), core 2,466.24 x 1,644.30 um | sign-off |
| Sustained resampling | at least 67.2 Mpixel/s | 117.01 Mpixel/s | sign-off, bench run `workload` |
| Resampling with all tiles resident | at least 117 Mpixel/s | 117.65 Mpixel/s | sign-off, bench run `resident` |
| Latency, coordinate to output pixel | 12 cycles | 12 cycles, assertion `latency_bound` on every bench run | `make bench` |
| Clock `clk_core` | 8.5 ns | setup +0.621 ns (worst of every mode and corner), hold +0.113 ns in `func` and `mbist` and +0.109 ns in `shift` and `capture` | sign-off |
| Cells | about 32,000 (limit 64,000) | 31,105 from synthesis of the frozen RTL (31,040 for 1.2's patched RTL), 29,738 logic cells routed, `COEF_W` = 10 | sign-off; runs/coef_trials.rst |
| Placed setup slack, `func`, slow corner | no worse than -0.43 ns | +0.73 ns | `make report` at `a4e6932` |
| `clk_core` insertion delay and skew | 3.0 ns and 0.6 ns | 2.33 and 0.23 ns slow, 1.04 and 0.14 ns fast (latest register, spread); sign-off's mean arrival 2.19 ns, skew 0.25 ns | `make clock-check` in `make signoff`; sign-off |
| Hold-buffer area | under 10% of cell area | 6.1% (spares, decap and fill left out) | `make hold-check` in `make signoff` |
| Static IR drop | 2% per rail at 1.25 times the worse of sustained resampling and all-macro BIST (sign-off: 1.6% at the workload's power) | VDD 0.594%, VSS 0.513% at 107.7 mW (sign-off: 0.475% and 0.411% at 86.2 mW) | sign-off, scaled by 1.25 |
| Power, sustained workload | worse of workload and all-macro BIST | 86.2 mW, of it 0.036 mW leakage with decap and spares (workload 81.8 against BIST 63.1 mW in the project's comparison) | sign-off; `make gls-power` in `make signoff` |
| Decap | sized in the layout flow note | 1.0 nF typical in 29,650 cells, 360,527 um2, 22 uW leakage | `make hold-check`; layout flow note, Decap |
| Spare cells | about 1% of logic area, clusters over the logic | 20 clusters of 26 cells and 8 ties, 9,580 um2 (1.1%), farthest register 228 um from a cluster; 4 used by release 1.2 | `make spare-check` in `make signoff` and `make signoff-rev2` |
| Equivalence of the final netlist | complete proof against the RTL | proved (`scan_en` and `test_mode` at 0), no point left to random cycles; 1.2's netlist proved against its patched RTL, and different from 1.1's RTL at exactly `u_tap.dr_shift[28]` and `[29]` | `make equivalence-final` in `make signoff` and `make signoff-rev2`; `make eco-checks` |
| Flow against sign-off timing | within about 5 ps | 0.0 ps on all sixteen setup and hold figures | runs/closure_1_1.rst, runs/tdo_budget_correlation.rst |
| DRC, kit's extra rules | no marker | 0 markers over 862 rules (main and extra decks), decap included, on the 1.1 and the 1.2 layout | `make drc-extra`; runs/drc_extra_rules_1_1.rst, runs/drc_extra_rules_1_2.rst |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | sign-off |
| Line and branch coverage | 90% | 100%, 99.8% | sign-off |
| MBIST run length | under 8,000 cycles | 5,673 cycles | architecture note, Memory BIST |

## Release 1.2

Release 1.2 is commit `98545b6`. It is the routed layout of release 1.1
with the TAP's `IDCODE` version raised from 1 to 2 (0x11CEF1E3 to
0x21CEF1E3) in metal alone, and at that commit the route is a scripted,
signed-off part of the flow:

- the start is release 1.1's final DEF and GDS, rebuilt by make and checked
  against the sums of the 1.1 release build (`eco/start_1_1.sha256`),
- the change stands as patches under `eco/` to copies of the TAP and of the
  testbench package in `build/eco`,
- `eco/idcode_patch.py` derives the gates of each changed capture bit from
  the netlist and maps them onto spare cells, here two nor2 and two
  inverters of cluster `w12`,
- only the nine touched nets are routed, on Metal1 to Metal3, with every
  other net held (`flow/eco_route.tcl`, `eco/splice_def.py`),
- `signoff/icefish_gce_rev2.toml` signs it off with the locked
  `icefish_gce_rev2.limits.toml` and a `[frozen]` table against the 1.1 DEF
  (no cell added, removed, moved or resized, Via3 and above unchanged).

From a clean checkout and an empty build folder,
`make signoff-rev2 SIGNOFF_ARGS="--release -j 8"` ended

    SIGNOFF PASS icefish_gce_rev2: 31 passed; not applicable: rebuilt, levels, faults

in 39 minutes, and `make views-rev2` then wrote and checked the hand-off
views of 1.2 in `build/eco/flow/views` (runs/release_1_2.rst, which sets 1.2
against 1.1). The recorded run before it is runs/closure_1_2.rst.

<img src="doc/eco_closeup.png" alt="Release 1.2 close-up: TAP cells in blue, the two changed dr_shift flops in magenta, spare cluster w12 in yellow with its four used spares in red, new wires on Metal2 in green and Metal3 in orange" width="480">

Release 1.2 builds from its own commit. `make signoff-rev2` builds release
1.1's layout first, in the same build folder, and starts from it:

    git checkout 98545b6
    make signoff-rev2 SIGNOFF_ARGS="--release -j 8"
    make views-rev2

At that commit `make chip-code` took the same route from release 1.2 to a
chip's own manufacturer code (runs/eco_chip_code.rst). The head takes it from
its own layout (see Using the repository).

Release 1.1 still builds and signs off from the same commit with
`make signoff SIGNOFF_ARGS="--release -j 8"` (in the release build: `SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults`, record 18 of 18, 34 minutes on the layout already built).

## Release 1.1

Release 1.1 is commit `0c7259b`. It lays out the same frozen RTL in the
same outline as release 1.0, with the same locked limits, and adds what a
chip team expects inside a hard macro:

- 1.0 nF of decap, placed before detailed routing where the static drop is
  highest (layout flow note, Decap),
- twenty clusters of spare gates and flip-flops for metal-only fixes, named
  `spare_*` (layout flow note, Spare cells; integration notes, Spare cells),
- a complete equivalence proof of the final netlist against the RTL in
  `make signoff`,
- the final timing in the open timer, which now reads every figure as
  sign-off does (runs/tdo_budget_correlation.rst),
- routed repair margins of 0.6 ns setup and 0.11 ns hold, which won back
  the slack that the spares' legalization had cost (runs/closure_1_1.rst).

From a clean checkout and an empty build folder,
`make signoff SIGNOFF_ARGS="--release -j 8"` ended

    SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

and `make views` then wrote and checked the hand-off views in the same build
(runs/release_1_1.rst, which sets 1.1 against 1.0). The integration notes
(doc/integration.rst) describe the views for the chip.

Release 1.1 builds and signs off from the commit of release 1.2:

    git checkout 98545b6
    make signoff SIGNOFF_ARGS="--release -j 8"
    make views

## Release 1.0

Release 1.0 is commit `a624050` and builds from that commit
(runs/release_1_0.rst). Its layout holds no decap and no spare cells.

    git checkout a624050
    make signoff
    make views

## Status

The design is signed off and released at `98545b6` (release 1.2), a
metal-only revision of release 1.1 whose recorded run at `138bbd4` passed
before it. Release 1.1 was signed off and released at `0c7259b`, and the
recorded run at `e0112b5` passed before it on the same layout: the whole
sign-off passed on the layout that `make signoff` built from an empty build
folder, in `func`, `shift`, `capture` and `mbist`, at the slow, typical and
fast corners, with the outline goal in the locked limits. Release 1.0
(`a624050`) and its closing run (`0741e54`, runs/closure_signoff.rst) came
before, and the first pass was at `50fd252` (runs/signoff_pass.rst).

The routed stages are timed with sign-off's own extraction, and a routed
repair stage closes the last setup and hold misses on it
(runs/flow_signoff_correlation.rst). The final timing runs in the same
timer as sign-off (runs/tdo_budget_correlation.rst). The test clock trees
are padded at their own inputs (runs/test_clock_balance.rst).

The RTL is frozen at `8910bac`. A later RTL change needs a reason from a
report, a review or a failing test.

Open and weak points:

- The density rules are not run, since fill is left to the chip, and the
  kit's extra DRC rules stay out of the sign-off run as at a release for a
  block of this size. They ran on their own on the 1.1 and 1.2 layouts
  (runs/drc_extra_rules_1_1.rst, runs/drc_extra_rules_1_2.rst).
- The routed repair margins that won back setup and hold after the spares
  came in cost hold cells: the hold-buffer area rose from 4.8% in release
  1.0 to 6.1%.
- Test-mode setup at the slow corner is 3.19 ns, 0.27 ns below release 1.0,
  on the `trst_n` recovery check at the falling-edge `tdo` register. No
  repair times the test modes for setup.
- Sign-off's own RTL check leaves 143 of 24,956 compare points on random
  cycles. The project's proof of the final netlist (`make
  equivalence-final`) is complete.
- A grid whose neighbouring nodes lie more than 56 source pixels apart can pin
  every slot, and the engine then stops with `NO_VICTIM` until a core reset.
  The interface specification states this limit.
- A TAP that was never reset can start one MBIST run after power-on, so the
  specification asks for all three resets together at power-on. The netlist
  reset check keeps that order as a listed miss.
- Three control mutants survive, each with its reason in the verification
  note.
- The timing models leave out the reset pins' bounds and the derates, which
  the integration notes state for the chip.
- Eight spare tie nets were routed with a Metal4 jog, so their spares (the
  mux2 and buf_4 cells of `w12`, nearest the TAP, among them) can be used
  only with a change on Via3 and Metal4. The metal-only patch leaves them.
- The proof of 1.2's netlist against 1.1's RTL leaves points undecided from
  run to run. A complete proof of a copy with the two changed registers put
  back settles them (`make eco-checks` at `98545b6`).
- The patch script derives capture terms of constant register loads only.
  In the fifteen-bit case one touched net lost a Metal4 jog, so a chip's
  own code can change Via3 and Metal4 as well (runs/eco_chip_code.rst).

## Using the repository

`make ci` is the test command, and `.ci/run` calls it from a clean clone. It
checks the generated test cases, runs the twelve testbench runs in Verilator
and in the four-state simulator, checks the two protocol models, runs the
function group of the sign-off (lock, design, bench, mutants, coverage),
builds the layout through placement with its constraint, macro and supply
checks and the early sign-off, checks the floorplan and scan targets, and
proves the placed netlist equal to the RTL. From a clean clone of `e50f179`
it passed in 7 minutes on 15 cores.

`make signoff` builds release 1.3's layout to GDS from the committed files,
runs the project's scan, clock-tree, hold-area and spare-cell checks, the
equivalence proof of the final netlist and the netlist simulations on the
final netlist, and then the whole sign-off. `make views` writes the
hand-off views of the routed block (GDS, abstract LEF, Liberty at the slow,
typical and fast corners, netlist, SPEF, SDC and the scan chain map) to
`build/flow/views`, and checks the abstract against the final DEF and each
timing model against the block's own timing. `make drc-extra` runs the
kit's extra DRC rules once on the final GDS (over an hour), and
`make test-clocks` reports `tck` arrival per tree. `make decap-capacitance`
estimates the decap cells' capacitance in ngspice.

`make chip-code CHIP_MANUFACTURER=0xNNN` routes and proves a chip's own
manufacturer code on the head's final layout in `build/eco-chip`, keeping the
layout's version unless `CHIP_VERSION` asks for another. It first checks that
layout against the sums of the 1.3 release build in `eco/start_1_3.sha256`,
which `make chip-code-sums` writes from that build, and it refuses a code
that an earlier release or the layout itself already reads
(`make chip-code-refuse-bad`). Releases 1.1 and 1.2 build from `98545b6`
and release 1.0 from `a624050` (see their sections). `make model-bad`,
`make coef-trials` and `make gls` run on their own. The integration notes
(doc/integration.rst) describe the views for the chip.

The project needs:

- `signoff`, the sign-off command, which alone decides what is signed off
- the synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/README.rst](tools/README.rst)
- OpenROAD (extraction of the routed stages, final timing, pictures),
  KLayout (GDS merge), Verilator (bench), rumur (protocol models), ngspice
  (decap capacitance) and Python 3
- the IHP SG13G2 PDK and its flow platform

## Documents

- [doc/interface.rst](doc/interface.rst): interface specification
- [doc/architecture.rst](doc/architecture.rst): architecture note
- [doc/design_review.rst](doc/design_review.rst): plan review table
- [doc/protocol.rst](doc/protocol.rst): slot protocol models
- [doc/verification.rst](doc/verification.rst): testbench and test plan
- [doc/test_structure.rst](doc/test_structure.rst): scan, MBIST and netlist simulations
- [doc/flow.rst](doc/flow.rst): layout flow
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [runs/](runs/): run table and records
