# METAL-ONLY REVISION
# Release 1.2 is release 1.1's routed database with spare cells connected to
# raise the IDCODE version. Its layout, netlists and checks live in their own
# build folder, and the flow's final stages and checks run there through a
# second make with the folders below.
ECO_DIR := build/eco
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_TB_DIR := $(ECO_DIR)/tb
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_CONFIG := signoff/$(DESIGN)_rev2.toml
ECO_RTL_FILES := $(patsubst rtl/gce_tap.sv,$(ECO_RTL_DIR)/gce_tap.sv,$(sort $(wildcard rtl/*.sv)))
ECO_TB_PKG := $(ECO_TB_DIR)/gce_tb_pkg.sv

# The start is always the normal build's final layout of release 1.1.
ECO_START := build/flow/6_final

# Target IDCODE fields of the revision
ECO_VERSION := 2
ECO_MANUFACTURER := 0x0F1

ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
  GLS_DIR=$(ECO_DIR)/gls GLS_TB_PKG=$(ECO_TB_PKG) SIGNOFF_CONFIG=$(ECO_CONFIG) FILL_GIVEN=1


# START CHECK
# The start must be the released layout, byte for byte in its DEF and in its
# GDS but for the writing dates. The check must first fail on a DEF with
# one wire moved.
ECO_START_SUMS := eco/start_1_1.sha256
ECO_START_CHECK = python3 eco/start_check.py --sums $(ECO_START_SUMS)

$(ECO_DIR)/start.ok: $(call stamps,eco/start_check.py $(ECO_START_SUMS) $(ECO_START).def $(ECO_START).gds)
	@rm -f $@
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory eco-start-check-bad
	$(ECO_START_CHECK) --def $(ECO_START).def --gds $(ECO_START).gds
	@touch $@

eco-start-check-bad: $(ECO_START).def $(ECO_START).gds
	@mkdir -p $(ECO_DIR)
	@awk '!done && /^ *\+ ROUTED Metal2 / { sub(/\( [0-9]+ /, "( 480 "); done = 1 } { print }' $(ECO_START).def > $(ECO_DIR)/start_bad.def
	@if $(ECO_START_CHECK) --def $(ECO_DIR)/start_bad.def --gds $(ECO_START).gds > $(ECO_DIR)/start_bad.log 2>&1; then \
	  echo "start check passed a changed DEF"; exit 1; fi
	@grep -q "^FAIL start def" $(ECO_DIR)/start_bad.log || (cat $(ECO_DIR)/start_bad.log; exit 1)
	@echo "start check fails the changed DEF as it should"

# PATCH
# The TAP captures the IDCODE in Capture-DR (state code 3) with the IDCODE
# instruction (1) loaded.
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_CAPTURE := u_tap.state=3 u_tap.instruction=1
ECO_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_HOLD := --hold-upper-layers
ECO_PATCH = python3 eco/idcode_patch.py --liberty $(ECO_CELL_LIB) --capture $(ECO_CAPTURE) $(ECO_HOLD)

ECO_START_GATE := $(ECO_DIR)/start.ok

$(ECO_PATCH_DIR)/patch.tcl $(ECO_PATCH_DIR)/patch.json $(ECO_PATCH_DIR)/spares.csv &: $(ECO_START_GATE) \
    $(call stamps,eco/idcode_patch.py $(ECO_START).v)
	@mkdir -p $(@D)
	$(ECO_PATCH) --netlist $(ECO_START).v --def $(ECO_START).def --version $(ECO_VERSION) --manufacturer $(ECO_MANUFACTURER) \
	  -o $(ECO_PATCH_DIR)/patch.json --table $(ECO_PATCH_DIR)/spares.csv --tcl $(ECO_PATCH_DIR)/patch.tcl \
	  > $(ECO_PATCH_DIR)/patch.log 2>&1 || (cat $(ECO_PATCH_DIR)/patch.log; exit 1)
	@cat $(ECO_PATCH_DIR)/patch.log

# The patch is checked again on its own, and that check must fail on a copy
# whose first gate is left with its capture input on the tie.
eco-patch-bad: $(ECO_PATCH_DIR)/patch.json
	@mkdir -p $(ECO_PATCH_DIR)/bad
	$(ECO_PATCH) --netlist $(ECO_START).v --def $(ECO_START).def --version $(ECO_VERSION) --manufacturer $(ECO_MANUFACTURER) \
	  --verify $(ECO_PATCH_DIR)/patch.json
	python3 -c 'import json, sys; patch = json.load(open(sys.argv[1])); links = patch["connections"]; \
	  links.remove(next(link for link in links if link[2] == patch["capture_net"])); json.dump(patch, open(sys.argv[2], "w"))' \
	  $(ECO_PATCH_DIR)/patch.json $(ECO_PATCH_DIR)/bad/patch.json
	@if $(ECO_PATCH) --netlist $(ECO_START).v --def $(ECO_START).def --version $(ECO_VERSION) --manufacturer $(ECO_MANUFACTURER) \
	  --verify $(ECO_PATCH_DIR)/bad/patch.json > $(ECO_PATCH_DIR)/bad/patch.log 2>&1; then echo "patch check passed a bad patch"; exit 1; fi
	@grep -q "differs outside the capture\|does not capture\|captures 0x" $(ECO_PATCH_DIR)/bad/patch.log || (cat $(ECO_PATCH_DIR)/bad/patch.log; exit 1)
	@cat $(ECO_PATCH_DIR)/bad/patch.log
	@echo "patch check fails the bad patch as it should"

# ROUTING
# Only the touched nets are routed, on Metal1 to Metal3, and spliced into the
# start DEF. The result is the revision's fill stage, from which the flow's
# own final stage, extraction, timing and checks go on in the revision's
# folder. The hold cells are those of release 1.1.
ECO_LAYERS := Metal1 Via1 Metal2 Via2 Metal3

ifndef FILL_GIVEN
$(ECO_FLOW_DIR)/6_1_fill.odb $(ECO_FLOW_DIR)/6_1_fill.def &: $(ECO_PATCH_DIR)/patch.tcl \
    $(call stamps,flow/eco_route.tcl flow/eco_load.tcl eco/splice_def.py)
	@mkdir -p $(ECO_FLOW_DIR)/logs
	ECO_START_DEF=$(ECO_START).def ECO_PATCH_TCL=$(ECO_PATCH_DIR)/patch.tcl ECO_BOTTOM_LAYER=$(firstword $(ECO_LAYERS)) \
	  ECO_TOP_LAYER=$(lastword $(ECO_LAYERS)) ECO_DRC_REPORT=$(ECO_PATCH_DIR)/route_drc.rpt ECO_ROUTE_REPORT=$(ECO_PATCH_DIR)/route.csv \
	  ECO_ROUTED_DEF=$(ECO_PATCH_DIR)/routed.def $(LAYOUT_RUN) flow/eco_route.tcl > $(ECO_FLOW_DIR)/logs/6_0_eco_route.log 2>&1 \
	  || (tail -20 $(ECO_FLOW_DIR)/logs/6_0_eco_route.log; exit 1)
	@test ! -s $(ECO_PATCH_DIR)/route_drc.rpt || (echo "eco: the router left violations"; head $(ECO_PATCH_DIR)/route_drc.rpt; exit 1)
	@grep -q "^antenna_violations,0,," $(ECO_PATCH_DIR)/route.csv || (echo "eco: antenna violations on the touched nets"; exit 1)
	@cat $(ECO_PATCH_DIR)/route.csv
	python3 eco/splice_def.py --start $(ECO_START).def --routed $(ECO_PATCH_DIR)/routed.def --patch $(ECO_PATCH_DIR)/patch.json \
	  --nets $(ECO_PATCH_DIR)/route.csv --layers $(ECO_LAYERS) $(ECO_HOLD) -o $(ECO_FLOW_DIR)/6_1_fill.def
	ECO_DEF=$(ECO_FLOW_DIR)/6_1_fill.def STAGE_OUT=$(ECO_FLOW_DIR)/6_1_fill.odb $(LAYOUT_RUN) flow/eco_load.tcl \
	  > $(ECO_FLOW_DIR)/logs/6_1_fill.log 2>&1 || (tail -20 $(ECO_FLOW_DIR)/logs/6_1_fill.log; exit 1)
	cp $(FLOW_DIR)/4_1_cts.hold_cells $(FLOW_DIR)/5_1_grt.hold_cells $(FLOW_DIR)/5_3_eco.hold_cells $(ECO_FLOW_DIR)/
endif

eco-route: $(ECO_FLOW_DIR)/6_1_fill.odb

# FINAL STAGES
eco-final: $(ECO_FLOW_DIR)/6_1_fill.odb
	$(ECO_MAKE) final

.PHONY: eco-start-check-bad eco-patch-bad eco-route eco-final

# CLOSE-UP
# The TAP, the changed flops, the spare cluster and the rerouted nets of the
# revision, drawn from the final DEF.
ECO_PICTURE_AREA := 400 855 590 990

doc/eco_closeup.png: $(call stamps,flow/eco_picture.py $(ECO_FLOW_DIR)/6_final.def $(ECO_PATCH_DIR)/patch.json)
	klayout -zz -r flow/eco_picture.py -rd def_file=$(ECO_FLOW_DIR)/6_final.def -rd lefs="$(CELL_LEFS)" \
	  -rd patch_file=$(ECO_PATCH_DIR)/patch.json -rd area="$(ECO_PICTURE_AREA)" -rd pixels=1200 -rd out=$@

# VIEWS
views-rev2: $(ECO_FLOW_DIR)/6_1_fill.odb
	$(ECO_MAKE) views

.PHONY: views-rev2

# SIGN-OFF OF THE REVISION
# The project's own checks of the revision come first: the start, the
# patch, the bench on both RTLs, the IDCODE read on both netlists and the
# proof against release 1.1's RTL. The flow's checks, proofs and netlist
# simulations then run in the revision's folder ahead of sign-off with the
# revision's configuration.
signoff-rev2: eco-patch-bad eco-bench eco-synth $(ECO_FLOW_DIR)/6_1_fill.odb $(ECO_DESIGN)
	$(ECO_MAKE) final
	$(MAKE) --no-print-directory eco-checks
	$(ECO_MAKE) signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS)"

.PHONY: signoff-rev2

# THE CHIP'S OWN CODE
# The same route from release 1.2 to the chip's IDCODE, in a scratch folder:
# patch, routing, the flow's final stages and timing, and a proof against a
# copy of the RTL that carries the new value. CHIP_MANUFACTURER is the
# 11-bit manufacturer identity of IDCODE bits 11 to 1, and CHIP_VERSION the
# next layout revision. A net that the patch must reroute loses any
# wiring it had above Metal3, and the patch log names each such net.
CHIP_DIR := build/eco-chip
CHIP_VERSION ?= 3
CHIP_MANUFACTURER ?=

chip-code: $(ECO_FLOW_DIR)/6_final.def
	@test -n "$(CHIP_MANUFACTURER)" || (echo "chip-code: give CHIP_MANUFACTURER, the 11-bit manufacturer code"; exit 1)
	$(MAKE) --no-print-directory ECO_DIR=$(CHIP_DIR) ECO_START=$(ECO_FLOW_DIR)/6_final ECO_START_GATE= ECO_HOLD= \
	  ECO_VERSION=$(CHIP_VERSION) ECO_MANUFACTURER=$(CHIP_MANUFACTURER) chip-code-run

CHIP_RTL_FILES = $(patsubst rtl/gce_tap.sv,$(ECO_DIR)/code/gce_tap.sv,$(sort $(wildcard rtl/*.sv)))

$(ECO_DIR)/code/gce_tap.sv: $(ECO_PATCH_DIR)/patch.json rtl/gce_tap.sv
	@mkdir -p $(@D)
	python3 -c 'import json, re, sys; value = json.load(open(sys.argv[1]))["target"][2:]; \
	  text, count = re.subn(r"(IDCODE = 32.h)[0-9A-Fa-f_]+;", r"\g<1>" + value + ";", open(sys.argv[2]).read()); \
	  sys.exit("no IDCODE line") if count != 1 else open(sys.argv[3], "w").write(text)' $< rtl/gce_tap.sv $@
	@grep "IDCODE = " $@

chip-code-run: $(ECO_FLOW_DIR)/6_1_fill.odb $(ECO_DIR)/code/gce_tap.sv
	$(ECO_MAKE) RTL_FILES="$(CHIP_RTL_FILES)" synth final equivalence-final
	@cat $(ECO_PATCH_DIR)/patch.log $(ECO_PATCH_DIR)/route.csv

.PHONY: chip-code chip-code-run

include eco/rtl.mk
include eco/checks.mk
