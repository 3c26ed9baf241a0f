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

Figures marked *sign-off* come from the release run of release 1.0 at
`a624050` (runs/release_1_0.rst). The closing run at `0741e54`
(runs/closure_signoff.rst, recorded in runs/signoff.csv) built the same
layout and gave the same figures.

| Item | Target | Result | Run |
|---|---|---|---|
| Sign-off, all four modes | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 groups passed | sign-off |
| Die | goal at most 4,181,300 um2 | 4,181,259 um2 (2,496.96 x 1,674.54 um), core 2,466.24 x 1,644.30 um | sign-off |
| Sustained resampling | at least 67.2 Mpixel/s | 117.01 Mpixel/s | sign-off, bench run `workload` |
| Resampling with all tiles resident | at least 117 Mpixel/s | 117.65 Mpixel/s | sign-off, bench run `resident` |
| Latency, coordinate to output pixel | 12 cycles | 12 cycles, assertion `latency_bound` on every bench run | `make bench` |
| Clock `clk_core` | 8.5 ns | setup +0.543 ns, hold +0.089 ns (worst of every mode and corner; +0.104 ns hold in `shift` and `capture`) | sign-off |
| Cells | about 32,000 (limit 64,000) | 31,105 from synthesis, 29,738 logic cells routed, `COEF_W` = 10 | sign-off; runs/coef_trials.rst |
| Placed setup slack, `func`, slow corner | no worse than -0.43 ns | +0.73 ns | `make report` at `a4e6932` |
| `clk_core` insertion delay and skew | 3.0 ns and 0.6 ns | 2.32 and 0.22 ns slow, 1.04 and 0.13 ns fast (latest register, spread); sign-off's mean arrival 2.19 ns, skew 0.26 ns | `make clock-check` in `make signoff`; sign-off |
| Hold-buffer area | under 10% of cell area | 4.8% | `make hold-check` in `make signoff` |
| Static IR drop | 2% per rail at 1.25 times the worse of sustained resampling and all-macro BIST (sign-off: 1.6% at the workload's power) | VDD 0.609%, VSS 0.533% at 107.6 mW (sign-off: 0.487% and 0.426% at 86.1 mW) | sign-off, scaled by 1.25 |
| Power, sustained workload | worse of workload and all-macro BIST | 86.1 mW (workload 81.7 against BIST 63.1 mW in the project's comparison) | sign-off; `make gls-power` in `make signoff` |
| Flow against sign-off timing | within about 5 ps | within 1.7 ps on every setup and hold figure but test-mode setup at the slow corner (0.24 ns on a `tdo` budget) | runs/flow_signoff_correlation.rst, runs/closure_signoff.rst |
| DRC, kit's extra rules | no marker | 0 markers over 862 rules (main and extra decks) | `make drc-extra` on the closing layout; runs/drc_extra_rules.rst |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | sign-off |
| Line and branch coverage | 90% | 100%, 99.8% | sign-off |
| MBIST run length | under 8,000 cycles | 5,673 cycles | architecture note, Memory BIST |

## Release 1.0

Release 1.0 is commit `a624050`. From a clean checkout and an empty build
folder, `make signoff SIGNOFF_ARGS="--release -j 8"` ended

    SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

and `make views` then wrote and checked the hand-off views in the same build
(runs/release_1_0.rst). The integration notes (doc/integration.rst) describe
the views for the chip.

## Status

The design is signed off and released at `a624050`, and the closing run at
`0741e54` passed before it on the same layout: the whole sign-off passed on
the layout that `make signoff` built from an empty build folder, in `func`,
`shift`, `capture` and `mbist`, at the slow, typical and fast corners, with
the outline goal in the locked limits. The first pass was at `50fd252`
(runs/signoff_pass.rst).

The routed stages are timed with sign-off's own extraction, and a routed
repair stage closes the last setup and hold misses on it
(runs/flow_signoff_correlation.rst). The test clock trees are padded at
their own inputs (runs/test_clock_balance.rst).

The RTL is frozen at `8910bac`. A later RTL change needs a reason from a
report, a review or a failing test.

Open and weak points:

- The density rules are not run, since fill is left to the chip, and the
  kit's extra DRC rules stay out of the sign-off run as at a release for a
  block of this size. They ran once on their own on the closing layout with
  no marker (runs/drc_extra_rules.rst).
- The flow reads test-mode setup at the slow corner 0.24 ns short of
  sign-off on the `tdo` budget, most likely because the layout tool lists a
  clock's registers without case analysis. The binding figures agree within
  1.7 ps.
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

## Using the repository

`make ci` is the test command, and `.ci/run` calls it from a clean clone. It
checks the generated test cases, runs the twelve testbench runs in Verilator
and in the four-state simulator, checks the two protocol models, runs the
function group of the sign-off (lock, design, bench, mutants, coverage),
builds the layout through placement with its constraint, macro and supply
checks and the early sign-off, checks the floorplan and scan targets, and
proves the placed netlist equal to the RTL. From a clean clone of `b88de82`
it passed in 8 minutes on 15 cores.

`make signoff` builds the layout to GDS from the committed files, runs the
project's scan, clock-tree and hold-area checks and the netlist simulations
on the final netlist, and then the whole sign-off. `make views` writes the
hand-off views of the routed block (GDS, abstract LEF, Liberty at the slow,
typical and fast corners, netlist, SPEF, SDC and the scan chain map) to
`build/flow/views`, and checks the abstract against the final DEF and each
timing model against the block's own timing. `make drc-extra` runs the
kit's extra DRC rules once on the final GDS (over an hour), and
`make test-clocks` reports `tck` arrival per tree. `make model-bad`,
`make coef-trials` and `make gls` run on their own. The integration notes
(doc/integration.rst) describe the views for the chip.

The project needs:

- `signoff`, the sign-off command, which alone decides what is signed off
- the synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/README.rst](tools/README.rst)
- OpenROAD (extraction of the routed stages, pictures), KLayout (GDS merge),
  Verilator (bench), rumur (protocol models) and Python 3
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
