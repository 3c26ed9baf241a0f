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

Figures marked *sign-off* come from the release run of release 1.3.1 at
`75978ca` (runs/release_1_3_1.rst). Its final DEF, GDS content and netlist
equal those of release 1.3's release run at `e7d9b74` (runs/release_1_3.rst)
and of the recorded run before it, and every recorded figure is 1.3's.
Release 1.1's figures, where the release 1.3 targets are set against them,
come from its release run at `0c7259b` (runs/release_1_1.rst).

| Item | Target | Result | Run |
|---|---|---|---|
| Sign-off, all four modes | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 groups passed (record 18 of 18) | sign-off |
| Die | goal at most 4,181,300 um2; release 1.3 in release 1.1's outline | 4,181,259 um2 (2,496.96 x 1,674.54 um), core 2,466.24 x 1,644.30 um; die, core, banks, supply taps and every pin as in 1.1 | sign-off; `make floorplan-check`; layout flow note, Outline and Pins |
| Sustained resampling | at least 67.2 Mpixel/s | 117.01 Mpixel/s | sign-off, bench run `workload` |
| Resampling with all tiles resident | at least 117 Mpixel/s | 117.65 Mpixel/s | sign-off, bench run `resident` |
| Latency, coordinate to output pixel | 12 cycles | 12 cycles, assertion `latency_bound` on every bench run | `make bench` |
| Clock `clk_core` | 8.5 ns; release 1.3: setup at least +0.60 ns and hold at least +0.10 ns in every mode at both corners | setup +0.689 ns in `func` and `mbist` and +2.655 ns in `shift` and `capture` at the slow corner (+2.686 and +3.868 ns fast); hold +0.108 ns in every mode at the fast corner (+0.248 ns in `func` and `mbist` and +0.234 ns in `shift` and `capture` slow) | sign-off |
| Cells | about 32,000 (limit 64,000) | 31,145 from synthesis, 29,746 logic cells routed, `COEF_W` = 10 | sign-off; runs/coef_trials.rst |
| Placed setup slack, `func`, slow corner | no worse than -0.43 ns | +0.73 ns | `make report` at `a4e6932` |
| `clk_core` insertion delay and skew | 3.0 ns and 0.6 ns, bank clock pins counted | 2.39 and 0.28 ns slow, 1.05 and 0.18 ns fast (latest register, spread); sign-off's mean arrival 2.20 ns and its `clock_skew_ns` 0.36 ns | `make clock-check` in `make signoff`; sign-off |
| Hold-buffer area | release 1.3: at most 3.5% of cell area (10% before) | 1,808 cells, 19,848 um2, 2.4% (release 1.1: 6,912 cells, 6.1%) | `make hold-check` in `make signoff` |
| Power, sustained workload | worse of workload and all-macro BIST; release 1.3: goal at most 85.76 mW, 0.40 mW below release 1.1's 86.16 mW | 83.74 mW, of it 0.035 mW leakage with decap and spares (workload 79.5 against BIST 61.3 mW in the project's comparison) | sign-off, `goals`; `make gls-power` in `make signoff` |
| Hold cells' power with their nets | reported, no bar | 0.337 mW (release 1.1: 0.796 mW) | `make breakdown`; runs/release_1_3.rst |
| Static IR drop | 2% per rail at 1.25 times the worse of sustained resampling and all-macro BIST (sign-off: 1.6% at the workload's power) | VDD 0.578%, VSS 0.513% at 104.7 mW (sign-off: 0.462% and 0.410% at 83.7 mW) | sign-off, scaled by 1.25 |
| Decap | sized in the layout flow note | 1.0 nF typical in 29,648 cells, 360,539 um2, 22 uW leakage | layout flow note, Decap; `make breakdown` |
| Spare cells | about 1% of logic area, clusters over the logic | 20 clusters of 26 cells and 8 ties, 9,580 um2 (1.1%), farthest register 226 um from a cluster; none used | `make spare-check` in `make signoff` |
| Scan chains | eight, balanced within 1% | 913 or 914 flops each, 11 lockup latches, 0 wrong bits in shift on the final netlist | `make scan-check` and `make gls` in `make signoff` |
| `IDCODE` | a new revision for each layout | 0x31CEF1E3 (version 3) | sign-off's netlist runs; interface specification, TAP |
| Equivalence of the final netlist | complete proof against the RTL | proved (`scan_en` and `test_mode` at 0), no point left to random cycles | `make equivalence-final` in `make signoff` |
| Flow against sign-off timing | within about 5 ps | within 0.05 ps on all sixteen setup and hold figures | runs/release_1_3.rst |
| DRC, kit's extra rules | no marker, once on the 1.3 GDS | 0 markers over 862 rules (main and extra decks), decap included, on the 1.3 layout (and on 1.1 and 1.2 before) | `make drc-extra`; runs/drc_extra_rules_1_3.rst |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | sign-off |
| Line and branch coverage | 90% | 100%, 99.8% | sign-off |
| MBIST run length | under 8,000 cycles | 5,673 cycles | architecture note, Memory BIST |
| Layout of release 1.3.1 | release 1.3's, unchanged | final DEF `d777a1dc...`, GDS content `128454f5...` and netlist `47ec4e78...` equal to 1.3's sums | `make start-check` in `make views`, release 1.3.1 build |
| Timing models by mode | every arc within 10 ps of the block's own timing, the derates aside | `func`, `shift` and `capture` at three corners, `mbist` equal to `func` table for table; largest difference 7.8 ps on checks, 4.6 ps on delays without derates, no fault | `make model-check` in `make views`, release 1.3.1 build |

## Release 1.3.1

Release 1.3.1 is commit `75978ca`. It is release 1.3's layout, unchanged,
with hand-off views for the chip's test modes as well as its function
(integration notes, Views and Timing models; layout flow note, Hand-off
views):

- Liberty models at the slow, typical and fast corners for `func`, `shift`
  and `capture`, each written from its sign-off mode's constraints and a
  small file of the views' own in `constraints/views/`, which nothing in the
  flow or sign-off reads. The `mbist` models equal `func`'s table for table,
  so the chip uses `func`'s.
- Flat constraints for each of the four modes, `icefish_gce_MODE.sdc`.
- No arc on the reset pins in `func` and `mbist`, where each reset is
  asserted asynchronously and released through its synchronizer, and
  recovery and removal to `tck` in `shift` and `capture`, where the
  synchronizers are bypassed.
- `scan_en` free in the `shift` models, with its setup and hold to `tck`
  and its arcs to `scan_out[7:0]`.
- A model check that compares every arc by type, combinational arcs
  included, under the port's own clocks, lets no exception excuse a check,
  and fails on four bad models.

The sums of release 1.3's layout (`eco/start_1_3.sha256`) gained the final
netlist's line, and `make views` holds the build to them first. The final
netlist's proof now fails its bad case with a difference, where it ended in
the checker's no-answer verdict in 1.3. From a clean checkout and an empty
build folder, `make signoff SIGNOFF_ARGS="--release -j 8"` ended

    SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 28 minutes, with the record group at 18 of 18 against 1.3's
figures, and `make views` then wrote and checked every view in the same
build in 4 minutes (runs/release_1_3_1.rst). It builds at the
head:

    make signoff SIGNOFF_ARGS="--release -j 8"
    make views

## Release 1.3

Release 1.3 is commit `e7d9b74`. It lays out the logic of release 1.1 again,
in the same outline and with the same locked limits, with the TAP's
`IDCODE` at version 3 (0x31CEF1E3, `b884c55`), the only RTL change. It
removes hold cells and power at their cause (runs/hold_power_breakdown_1_1.rst,
runs/hold_recovery_1_3.rst, layout flow note, Hold cells and Power):

- hold repair may use the kit's delay cells, which synthesis and setup
  repair still keep out, and chooses its cells at the fast corner endpoint
  by endpoint,
- the routed repair pads only the endpoints below its margin,
- setup repair's own hold cells are listed with the stage's, so the
  hold-buffer check counts every hold cell,
- the clock tree aims at 0.15 ns of slew at the register clock pins at the
  slow corner, where the tree builder's own aim took more buffers and power,
- the floorplan fixes release 1.1's core, which sizing from the netlist
  would have cut by a row and eleven sites, and places every port where
  release 1.1 has it, where the pin placer had moved 164 of 269.

The hold cells fell from 6,912 (6.1% of cell area) to 1,808 (2.4%), their
power with their nets from 0.796 to 0.337 mW, and the block's power from
86.16 to 83.74 mW. From a clean checkout and an empty build folder,
`make signoff SIGNOFF_ARGS="--release -j 8"` ended

    SIGNOFF PASS icefish_gce: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 32 minutes, and `make views` then wrote and checked the hand-off
views in the same build (runs/release_1_3.rst, which sets 1.3 against 1.1
group by group). The recorded run before it is runs/closure_1_3.rst. The
kit's extra DRC rules ran once on the same layout with no marker
(runs/drc_extra_rules_1_3.rst). The head builds the same layout, with
release 1.3.1's views. Release 1.3's own views, functional alone, build
from its commit:

    git checkout e7d9b74
    make signoff SIGNOFF_ARGS="--release -j 8"
    make views

Release 1.1's final DEF, from which the pin list comes, was built again at
`98545b6` with `make final` and equals that of 1.1's release build
(`de118b54...`).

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

The design is signed off and released at `75978ca` (release 1.3.1), release
1.3's layout with hand-off views by mode. Release 1.3 (`e7d9b74`) is a new
layout of release 1.1's logic in its outline and pins, whose recorded run
at `a90b73a` passed before it on the same final DEF: the whole sign-off passed
on the layout that `make signoff` built from an empty build folder, in
`func`, `shift`, `capture` and `mbist`, at the slow, typical and fast
corners, with the outline and power goals in the configuration. Release 1.2
(`98545b6`), a metal-only revision of release 1.1 (`0c7259b`), and release
1.0 (`a624050`) came before, and the first pass was at `50fd252`
(runs/signoff_pass.rst).

The routed stages are timed with sign-off's own extraction, and a routed
repair stage closes the last setup and hold misses on it
(runs/flow_signoff_correlation.rst). The final timing runs in the same
timer as sign-off (runs/tdo_budget_correlation.rst). The test clock trees
are padded at their own inputs (runs/test_clock_balance.rst).

The RTL was frozen at `8910bac`. Its one change since is the `IDCODE`
version of release 1.3 (`b884c55`), which the interface specification asks
of every new layout. A later RTL change needs a reason from a report, a
review or a failing test.

Open and weak points:

- The density rules are not run, since fill is left to the chip, and the
  kit's extra DRC rules stay out of the sign-off run as at a release for a
  block of this size. They ran on their own on the 1.1, 1.2 and 1.3
  layouts (runs/drc_extra_rules_1_1.rst, runs/drc_extra_rules_1_2.rst,
  runs/drc_extra_rules_1_3.rst).
- Of release 1.3's measures against hold cells and power, two were not
  tried: the launch registers of the bank inputs were neither moved nor
  resized, and no shared delay was put ahead of a fanout
  (runs/hold_recovery_1_3.rst, Not tried). The bank functional inputs
  still hold 1,035 of the 1,808 hold cells and 0.317 of their 0.337 mW.
- The hold slack at the fast corner, +0.108 ns in every mode, lies 8 ps
  above the +0.10 ns target.
- Test-mode setup at the slow corner is 2.66 ns (3.19 ns in release 1.1).
  No repair times the test modes for setup, and sign-off asks for no more
  than the +0.60 ns of every mode.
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
- Sign-off's own modes hold `scan_en` constant, and the flow times its
  transition against `clk_core`. Its setup and hold against `tck` and its
  arcs to `scan_out` rest on the shift models and their check alone.
  Timing it in sign-off's shift mode changes the flow's hold scenes and so
  the layout, so it waits for the next layout.
- The timing models leave out the derates on their clock to output and
  combinational arcs, which the integration notes state for the chip, and
  the model check compares each table at one point (zero input slew and
  10 fF).
- The interface specification's assertion length of a reset (two rising
  edges of its clock) is the shortest that the testbench applies. No
  shorter pulse was simulated or timed.
- The metal-only route to a chip's own `IDCODE` (`make chip-code`) routes
  the touched nets on Metal1 to Metal3 only. In the fifteen-bit case on
  release 1.3 one touched net lost its Via3 and Metal4 wiring, so such a
  code changes those masks as well, and on an earlier layout of the same
  logic a short at a spare's pins stayed until the held nets beside it were
  released (runs/eco_chip_code_1_3.rst).

## Using the repository

`make ci` is the test command, and `.ci/run` calls it from a clean clone. It
checks the generated test cases, runs the twelve testbench runs in Verilator
and in the four-state simulator, checks the two protocol models, runs the
function group of the sign-off (lock, design, bench, mutants, coverage),
builds the layout through placement with its constraint, macro and supply
checks and the early sign-off, checks the floorplan and scan targets, and
proves the placed netlist equal to the RTL. From a clean clone of `fc18d52`
it passed in 6 minutes on 15 cores.

`make signoff` builds release 1.3's layout to GDS from the committed files,
runs the project's scan, clock-tree, hold-area and spare-cell checks, the
equivalence proof of the final netlist and the netlist simulations on the
final netlist, and then the whole sign-off. `make views` writes the
hand-off views of the routed block (GDS, abstract LEF, Liberty for `func`,
`shift` and `capture` at the slow, typical and fast corners, flat SDC for
all four modes, netlist, SPEF and the scan chain map) to
`build/flow/views`. It first holds the layout to release 1.3's sums
(`make start-check`), and checks the abstract against the final DEF, each
timing model against the block's own timing (`make model-check`), the
`mbist` models against `func`'s (`make model-same`) and each model in the
open timer (`make model-read`). `make drc-extra` runs the
kit's extra DRC rules once on the final GDS (over an hour), and
`make test-clocks` reports `tck` arrival per tree. `make decap-capacitance`
estimates the decap cells' capacitance in ngspice.

`make chip-code CHIP_MANUFACTURER=0xNNN` routes and proves a chip's own
manufacturer code on the head's final layout in `build/eco-chip`, keeping the
layout's version unless `CHIP_VERSION` asks for another. It first checks that
layout's DEF, GDS content and netlist against the sums of the 1.3 release
build in `eco/start_1_3.sha256`, which `make chip-code-sums` writes from
that build, and it refuses a code
that an earlier release or the layout itself already reads
(`make chip-code-refuse-bad`). The pin stage places every port where
`flow/pins_1_1.csv` has it, which `make pin-list PIN_LIST_DEF=...` writes
from release 1.1's final DEF (built at `98545b6`). Releases 1.1 and 1.2
build from `98545b6` and release 1.0 from `a624050` (see their sections). `make model-bad`,
`make coef-trials` and `make gls` run on their own. The integration notes
(doc/integration.rst) describe the views for the chip.

The project needs:

- `signoff`, the sign-off command, which alone decides what is signed off
- the synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/README.rst](tools/README.rst)
- OpenROAD (extraction of the routed stages, final timing, pictures),
  OpenSTA (reading the timing models),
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
