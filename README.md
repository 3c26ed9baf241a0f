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

<img src="doc/layout.png" alt="Placed layout: four rows of four banks on the east, logic in the west strip and the two channels" width="480">

## Targets and results

| Item | Target | Result | Run |
|---|---|---|---|
| Sustained resampling | at least 67.2 Mpixel/s | 117.01 Mpixel/s | bench run `workload`, `make bench` at `8910bac` |
| Resampling with all tiles resident | at least 117 Mpixel/s | 117.65 Mpixel/s | bench run `resident`, `make bench` at `8910bac` |
| Latency, coordinate to output pixel | 12 cycles | 12 cycles, assertion `latency_bound` holds on every bench run | `make bench` at `8910bac` |
| Cell count | about 32,000 (limit 64,000) | 31,121 instances with the banks, `COEF_W` = 10 | `make synth` at `8910bac` |
| Placed setup slack, `func`, slow corner | no worse than -0.43 ns | +0.597 ns | runs/first_placement.rst |
| Routed setup and hold slack | 0 or better | +0.262 ns setup, +0.051 ns hold (flow's own timer) | runs/first_routed_design.rst |
| MBIST run length | under 8,000 cycles | 5,673 cycles | architecture note, Memory BIST |

## Status

At `8910bac` the full-size RTL passes its twelve bench runs, is placed on the
designed floorplan within the timing bound, and has been routed to a GDS. The
whole sign-off run on the routed layout has not been made yet, so nothing is
signed off.

## Using the repository

`make ci` is the test command, and `.ci/run` calls it from a clean clone. It
checks the generated test cases, runs the twelve testbench runs, checks the
two protocol models, runs the function group of the sign-off (lock, design,
bench, mutants, coverage), builds the layout through placement with its
constraint, macro and supply checks and the early sign-off, checks the
floorplan and scan targets, and proves the placed netlist equal to the RTL.

`make signoff` builds the layout to GDS from the committed files, runs the
project's own layout checks and netlist simulations, and then the whole
sign-off. `make model-bad`, `make coef-trials` and `make gls` run on their
own.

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
