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

Figures marked *sign-off* come from the whole sign-off run at `50fd252`
(runs/signoff_pass.rst, recorded in runs/signoff.csv).

| Item | Target | Result | Run |
|---|---|---|---|
| Sign-off, all four modes | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed | sign-off |
| Sustained resampling | at least 67.2 Mpixel/s | 117.01 Mpixel/s | sign-off, bench run `workload` |
| Resampling with all tiles resident | at least 117 Mpixel/s | 117.65 Mpixel/s | sign-off, bench run `resident` |
| Latency, coordinate to output pixel | 12 cycles | 12 cycles, assertion `latency_bound` on every bench run | `make bench` |
| Clock `clk_core` | 8.5 ns | setup +0.343 ns, hold +0.028 ns (worst of every mode and corner) | sign-off |
| Cells | about 32,000 (limit 64,000) | 31,105 from synthesis, 29,738 logic cells routed, `COEF_W` = 10 | sign-off; runs/coef_trials.rst |
| Placed setup slack, `func`, slow corner | no worse than -0.43 ns | +0.73 ns | `make report` at `a4e6932` |
| `clk_core` insertion delay and skew | 3.0 ns and 0.6 ns | 2.19 and 0.18 ns slow, 0.95 and 0.09 ns fast | `make clock-check` in `make signoff` |
| Hold-buffer area | under 10% of cell area | 4.0% | `make hold-check` in `make signoff` |
| IR drop | 1.6% | 0.48% | sign-off |
| Power, sustained workload | worse of workload and all-macro BIST | 86.0 mW (workload 81.9 against BIST 63.3 mW in the project's comparison) | sign-off; `make gls-power` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | sign-off |
| Line and branch coverage | 90% | 100%, 99.8% | sign-off |
| MBIST run length | under 8,000 cycles | 5,673 cycles | architecture note, Memory BIST |
| Die | | 2,496.96 x 1,674.54 um, core 2,466.24 x 1,644.30 um | sign-off |

## Status

The design is signed off at `50fd252`: the whole sign-off run passed on the
layout that `make signoff` rebuilt from that commit, in `func`, `shift`,
`capture` and `mbist`, at the slow, typical and fast corners.

The RTL is frozen at `8910bac`. A later RTL change needs a reason from a
report, a review or a failing test.

Open and weak points:

- The worst hold slack is 28 ps, on an input in `shift` and `capture` at the
  fast corner. The flow's timer reads hold about 19 ps above sign-off's.
- The kit's extra DRC rules and the density rules were left out of the
  sign-off run, as at a release for a block of this size.
- A grid whose neighbouring nodes lie more than 56 source pixels apart can pin
  every slot, and the engine then stops with `NO_VICTIM` until a core reset.
  The interface specification states this limit.
- A TAP that was never reset can start one MBIST run after power-on, so the
  specification asks for all three resets together at power-on. The netlist
  reset check keeps that order as a listed miss.
- Three control mutants survive, each with its reason in the verification
  note.

## Using the repository

`make ci` is the test command, and `.ci/run` calls it from a clean clone. It
checks the generated test cases, runs the twelve testbench runs in Verilator
and in the four-state simulator, checks the two protocol models, runs the
function group of the sign-off (lock, design, bench, mutants, coverage),
builds the layout through placement with its constraint, macro and supply
checks and the early sign-off, checks the floorplan and scan targets, and
proves the placed netlist equal to the RTL. From a clean clone of `036f2a9`
it passed in 5 minutes 48 seconds on 15 cores.

`make signoff` builds the layout to GDS from the committed files, runs the
project's scan, clock-tree and hold-area checks and the netlist simulations
on the final netlist, and then the whole sign-off. `make views` writes the
hand-off views of the routed block (GDS, abstract LEF, Liberty at the slow,
typical and fast corners, netlist, SPEF, SDC and the scan chain map) to
`build/flow/views`. `make model-bad`,
`make coef-trials` and `make gls` run on their own.

The project needs:

- `signoff`, the sign-off command, which alone decides what is signed off
- the synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/README.rst](tools/README.rst)
- OpenROAD (pictures), KLayout (GDS merge), Verilator (bench), rumur (protocol
  models) and Python 3
- the IHP SG13G2 PDK and its flow platform

## Documents

- [doc/interface.rst](doc/interface.rst): interface specification
- [doc/architecture.rst](doc/architecture.rst): architecture note
- [doc/design_review.rst](doc/design_review.rst): plan review table
- [doc/protocol.rst](doc/protocol.rst): slot protocol models
- [doc/verification.rst](doc/verification.rst): testbench and test plan
- [doc/test_structure.rst](doc/test_structure.rst): scan, MBIST and netlist simulations
- [doc/flow.rst](doc/flow.rst): layout flow
- [runs/](runs/): run table and records
