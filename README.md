# Icefish-GCE

Icefish-GCE is a geometric correction engine. It resamples pushbroom image
lines into map-projected 32x32 output tiles. A grid interpolator turns a 5x5
lattice of ground-grid nodes into a source line and sample for every output
pixel, a residency tracker keeps up to eight 32x32 source tiles in sixteen
two-port SRAM banks and requests missing ones from a fetch DMA, and a
separable 4x4 cubic-convolution filter writes one 16-bit pixel per cycle. The
block carries full scan in eight chains, March C- memory BIST on all sixteen
banks and an IEEE 1149.1 TAP. It is hardened as one flat block,
`icefish_gce`, in IHP SG13G2 at 118 MHz.

<img src="doc/layout.png" alt="Routed layout: four rows of four banks with the logic in the west strip and the two channels" width="480">

## Targets and results

*Sign-off* is release 1.4's release run (runs/release_1_4.rst).

| Item | Target | Result | Run |
|---|---|---|---|
| Sign-off, four modes | PASS with the release bars | PASS, record 18 of 18 | sign-off |
| Die | at most 4,181,300 um2 in 1.1's outline | 4,181,259 um2 (2,496.96 x 1,674.54 um), pins as in 1.1 | sign-off, `floorplan-check` |
| Sustained resampling | at least 67.2 Mpixel/s | 117.01 Mpixel/s | sign-off, `workload` |
| Resampling, tiles resident | one pixel per cycle, 117.6 Mpixel/s | 117.65 Mpixel/s | sign-off, `resident` |
| Latency | 12 cycles | 12 cycles, `latency_bound` in every run | `bench` |
| `clk_core` | 8.5 ns, setup +0.60 ns, hold +0.10 ns, all modes and corners | setup +0.722 ns, hold +0.105 ns | sign-off |
| Cells | about 32,000 (limit 64,000) | 31,213 from synthesis | sign-off, runs/coef_trials.rst |
| Placed setup, `func`, slow | at least -0.43 ns | +0.73 ns | `make report` on the 1.4 build |
| `clk_core` insertion, skew | 3.0 ns, 0.6 ns | 2.47 ns, 0.33 ns, slow | `clock-check` |
| Hold-buffer area | at most 3.5% of cell area | 3.3%, 2,732 cells, 27,147 um2 | `hold-check` |
| Power | at most 85.76 mW, worse of workload and all-macro BIST | 83.96 mW | sign-off, `goals` |
| Static IR drop | 2% per rail at 1.25 times the power, 1.6% in sign-off | VDD 0.596%, VSS 0.513% | sign-off, scaled |
| Decap | sized in the layout flow note, Decap | 1.0 nF typical | `breakdown` |
| Spare cells | about 1% of logic area | 1.1%, 20 clusters, farthest register 243 um | `spare-check` |
| Scan chains | eight, within 1% | 914 to 916 flops, 0 wrong bits in shift | `scan-check`, `gls` |
| `IDCODE` | a new revision per layout | 0x41CEF1E3 | sign-off netlist runs |
| Final netlist | proved equal to the RTL | proved | `equivalence-final` |
| Flow against sign-off | within about 5 ps | within 0.05 ps | runs/release_1_4.rst |
| Kit's extra DRC rules | no marker on the 1.4 GDS | 0 markers, 862 rules | runs/drc_extra_rules_1_4.rst |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off |
| Line and branch coverage | 90% | 100%, 99.8% | sign-off |
| MBIST run length | under 8,000 cycles | 5,673 cycles | architecture note, Memory BIST |
| Layout of release 1.4 | the recorded build's | DEF `9ef17923...`, GDS content `8622a749...`, netlist `5b80e26a...` | `start-check`, 1.4 build |
| Timing models by mode | every table within 10 ps of the block at 10 fF and zero slew and at its index ends, derates aside | 5.9 ps on checks, 6.8 ps on delays, no fault | `model-check`, runs/release_1_4.rst |

## Status

Release 1.4 at `35f47d7` is signed off and released. Its release run
(runs/release_1_4.rst) ended

    SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

After the release, `c7874ca` corrected the reasons of the sign-off configuration's crossing entries; it changed no other file. A whole sign-off of that commit on the release's layout again gave SIGNOFF PASS with 30 groups, crossings 13 of 13 and record 18 of 18 (runs/reset_repairs.rst, Crossing reasons after release 1.4).

| Release | Commit | Change | Build | Record |
|---|---|---|---|---|
| 1.4 | `35f47d7` | reset repairs in the RTL, new layout, `IDCODE` version 4 | `make signoff SIGNOFF_ARGS="--release -j 8"`, `make views` | runs/release_1_4.rst |
| 1.3.2 | `45f54e4` | timing models corrected at large input slews | release notes | runs/release_1_3_2.rst |
| 1.3.1 | `75978ca` | hand-off views by mode | release notes | runs/release_1_3_1.rst |
| 1.3 | `e7d9b74` | new layout, fewer hold cells, less power | release notes | runs/release_1_3.rst |
| 1.2 | `98545b6` | `IDCODE` version 2 in metal | release notes | runs/release_1_2.rst |
| 1.1 | `0c7259b` | decap, spare cells, full proof | release notes | runs/release_1_1.rst |
| 1.0 | `a624050` | first release | release notes | runs/release_1_0.rst |

## Open and weak points

- Density rules are left to the chip, and the kit's extra DRC rules run outside sign-off (runs/drc_extra_rules_1_4.rst).
- Bank-input launch registers were not moved or resized, and no shared delay was tried (runs/hold_recovery_1_3.rst, Not tried). The functional bank inputs hold 1,062 hold cells and 0.337 mW in 1.4 (`make breakdown`).
- Fast-corner hold is 5 ps above target, on an input port in the test modes, and hold cells take 3.3% of the cell area against the project's 3.5% (runs/closure_1_4.rst).
- Sign-off's RTL check leaves 143 of 24,989 compare points on random cycles (runs/release_1_4.rst).
- A TAP capture of `MBIST_LOG` that meets a core reset can mix the old log and 0 (interface specification, Test access port).
- The bound on when a start request shows as `BUSY` in `MBIST_LOG` comes from reading the RTL; the bench runs only at the rated `clk_core` period (runs/reset_repairs.rst, Start request in `MBIST_LOG` after release 1.4).
- The one APB wait state is simulated only for a setup phase at the releasing edge of `apb_rst_n`, and the `BIST_EN` check at a core reset rests on the macro model's rule assertions (runs/reset_repairs.rst).
- Grid nodes over 56 source pixels apart can pin every slot and stop the engine (`NO_VICTIM`) until a core reset (interface specification, Grid packets).
- A TAP never reset can start one MBIST run, so all three resets must be asserted together at power-on. The reset check lists a core reset before any TAP reset as a miss (test structure note, Reset order).
- One mutant over all modules and two in control logic survive, none reachable at the ports (verification note, Mutants and coverage).
- Sign-off holds `scan_en` constant, and only the shift models time it against `tck` (integration notes, Scan enable).
- The timing models leave out the derates on their delay arcs, which the chip applies (integration notes, Derates). The model check compares each table at its index ends and one inner point (runs/model_check_tables.rst).
- No reset pulse under two rising edges of its clock was simulated or timed (interface specification, Clocks and resets).
- `make chip-code` routes on Metal1 to Metal3, yet in the fifteen-bit case on 1.4 the capture term lost its Via3 and Metal4 wiring, so those masks change too (runs/eco_chip_code_1_4.rst).

## Building and checking

`make ci` is the test command, and `.ci/run` calls it from a clean clone. It
runs the twelve bench runs in Verilator and the four-state simulator, the
two protocol models and sign-off's function group, and lays out, checks and
proves the block through placement. From a clean clone of `7d55da5` it
passed in 3.7 minutes on 15 cores.

`make signoff` builds the layout and runs the project's checks and sign-off.
`make views` runs `start-check`, writes the hand-off views to
`build/flow/views` and checks them (`model-check`, `model-same`,
`model-read`). `make chip-code CHIP_MANUFACTURER=0xNNN` routes and proves a
chip's own code in `build/eco-chip` (integration notes, Metal-only changes).
Each release builds from its commit in the release table. The start sums of
release 1.3, `eco/start_1_3.sha256`, stay in the tree for `make chip-code`
on that layout, which runs at `45f54e4`.

Outside CI: `drc-extra` (over an hour), `test-clocks`, `decap-capacitance`,
`model-bad`, `coef-trials`, `gls`, `breakdown`, `pin-list
PIN_LIST_DEF=...`, `chip-code-sums` and `chip-code-refuse-bad`.

## What it needs

- `signoff`, the sign-off command, which alone decides what is signed off
- the tools listed with their versions in [tools/README.rst](tools/README.rst)
- OpenROAD (extraction, final timing, pictures), OpenSTA (model reading), KLayout (GDS merge), Verilator, rumur, ngspice and Python 3
- the IHP SG13G2 PDK and its flow platform

## Documents

- [Interface specification](doc/interface.rst)
- [Architecture](doc/architecture.rst)
- [Plan review](doc/design_review.rst)
- [Slot protocol models](doc/protocol.rst)
- [Verification](doc/verification.rst)
- [Test structure](doc/test_structure.rst)
- [Layout flow](doc/flow.rst)
- [Integration notes](doc/integration.rst)
- [Release notes](doc/release_notes.rst)
- [Run records](runs/)
