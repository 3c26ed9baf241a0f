# METAL-ONLY ROUTE
# make chip-code gives the chip its own IDCODE on the head's final layout in
# metal alone. Its patch, routing and database live in a scratch folder, and
# the flow's final stages, timing and proof run there through a second make
# with the folders below.
CHIP_DIR := build/eco-chip
CHIP_FLOW_DIR := $(CHIP_DIR)/flow
CHIP_PATCH_DIR := $(CHIP_DIR)/patch
CHIP_RTL_FILES = $(patsubst rtl/gce_tap.sv,$(CHIP_DIR)/code/gce_tap.sv,$(sort $(wildcard rtl/*.sv)))

# The start is named by its path, not by FLOW_DIR, because the second make
# moves FLOW_DIR to the scratch folder and would then check the scratch
# layout as the start.
CHIP_START_DIR := build/flow
CHIP_START := $(CHIP_START_DIR)/6_final

CHIP_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(CHIP_FLOW_DIR) SYNTH_DIR=$(CHIP_DIR)/synth \
  RTL_FILES="$(CHIP_RTL_FILES)" FILL_GIVEN=1

# TARGET IDCODE
# CHIP_MANUFACTURER is the 11-bit manufacturer identity of IDCODE bits 11
# to 1. CHIP_VERSION counts layouts, so the head's layout keeps its own
# unless another is asked for.
CHIP_VERSION ?= 4
CHIP_MANUFACTURER ?=

# Fields of the codes that earlier releases read, as release=version:code.
# A chip that reads one of them cannot be told from that release, and one
# that reads the start's own code needs no change, so both are refused
# before any work.
PART_NUMBER := 0x1CEF
EARLIER_RELEASES := 1.0=1:0x0F1 1.1=1:0x0F1 1.2=2:0x0F1 1.3=3:0x0F1
CHIP_TARGET = python3 eco/idcode_target.py --version $(CHIP_VERSION) --manufacturer $(CHIP_MANUFACTURER) \
  --part $(PART_NUMBER) --earlier $(EARLIER_RELEASES) --start-rtl rtl/gce_tap.sv

$(CHIP_DIR)/target.settings: FORCE
	@mkdir -p $(@D)
	@echo "$(CHIP_VERSION) | $(CHIP_MANUFACTURER) | $(CHIP_HOLD)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# START CHECK
# The start must be the release build's final layout, byte for byte in its
# DEF, its netlist and its GDS but for the writing dates. The check must
# first fail on a DEF with one wire moved and on a netlist with one cell
# renamed.
CHIP_SUMS := eco/start_1_4.sha256
CHIP_START_CHECK = python3 eco/start_check.py --sums $(CHIP_SUMS) --gds $(CHIP_START).gds

$(CHIP_DIR)/start.ok: $(call stamps,eco/start_check.py $(CHIP_SUMS) $(CHIP_START).def $(CHIP_START).gds $(CHIP_START).v)
	@rm -f $@
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory chip-code-start-bad
	$(CHIP_START_CHECK) --def $(CHIP_START).def --netlist $(CHIP_START).v
	@touch $@

start-check: $(CHIP_DIR)/start.ok

chip-code-start-bad: $(CHIP_START).def $(CHIP_START).gds $(CHIP_START).v
	@mkdir -p $(CHIP_DIR)
	@awk '!done && /^ *\+ ROUTED Metal2 / { sub(/\( [0-9]+ /, "( 480 "); done = 1 } { print }' $(CHIP_START).def > $(CHIP_DIR)/start_bad.def
	@if cmp -s $(CHIP_START).def $(CHIP_DIR)/start_bad.def; then echo "chip-code: no Metal2 wire was moved in the bad DEF"; exit 1; fi
	@if $(CHIP_START_CHECK) --def $(CHIP_DIR)/start_bad.def --netlist $(CHIP_START).v > $(CHIP_DIR)/start_bad.log 2>&1; then \
	  echo "start check passed a changed DEF"; exit 1; fi
	@grep -q "^FAIL start def" $(CHIP_DIR)/start_bad.log && ! grep -q "^FAIL start netlist" $(CHIP_DIR)/start_bad.log || \
	  (cat $(CHIP_DIR)/start_bad.log; exit 1)
	@echo "start check fails the changed DEF as it should"
	@sed '0,/sg13g2_nand2_1 /s//sg13g2_nand2_2 /' $(CHIP_START).v > $(CHIP_DIR)/start_bad.v
	@if cmp -s $(CHIP_START).v $(CHIP_DIR)/start_bad.v; then echo "chip-code: no cell was changed in the bad netlist"; exit 1; fi
	@if $(CHIP_START_CHECK) --def $(CHIP_START).def --netlist $(CHIP_DIR)/start_bad.v > $(CHIP_DIR)/start_bad_netlist.log 2>&1; then \
	  echo "start check passed a changed netlist"; exit 1; fi
	@grep -q "^FAIL start netlist" $(CHIP_DIR)/start_bad_netlist.log && ! grep -q "^FAIL start def" $(CHIP_DIR)/start_bad_netlist.log || \
	  (cat $(CHIP_DIR)/start_bad_netlist.log; exit 1)
	@echo "start check fails the changed netlist as it should"

# The committed sums come from the release build, which writes them here.
CHIP_SUMS_TITLE ?= Final layout of release 1.4 at $$(git describe --always --dirty --abbrev=7)
chip-code-sums: $(CHIP_START).def $(CHIP_START).gds $(CHIP_START).v
	python3 eco/start_check.py --write --sums $(CHIP_SUMS) --def $(CHIP_START).def --gds $(CHIP_START).gds \
	  --netlist $(CHIP_START).v --title "$(CHIP_SUMS_TITLE), written by make chip-code-sums"

# PATCH
# The TAP captures the IDCODE in Capture-DR (state code 3) with the IDCODE
# instruction (1) loaded. A touched net that had wiring above Metal3 loses
# it, and the patch log names each such net. CHIP_HOLD=--hold-upper-layers
# refuses such a patch instead.
CHIP_CAPTURE := u_tap.state=3 u_tap.instruction=1
CHIP_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHIP_HOLD ?=
CHIP_PATCH = python3 eco/idcode_patch.py --liberty $(CHIP_CELL_LIB) --capture $(CHIP_CAPTURE) $(CHIP_HOLD) \
  --netlist $(CHIP_START).v --def $(CHIP_START).def --version $(CHIP_VERSION) --manufacturer $(CHIP_MANUFACTURER)

$(CHIP_PATCH_DIR)/patch.tcl $(CHIP_PATCH_DIR)/patch.json $(CHIP_PATCH_DIR)/spares.csv &: $(CHIP_DIR)/start.ok \
    $(CHIP_DIR)/target.settings $(call stamps,eco/idcode_patch.py $(CHIP_START).v)
	@mkdir -p $(@D)
	$(CHIP_PATCH) -o $(CHIP_PATCH_DIR)/patch.json --table $(CHIP_PATCH_DIR)/spares.csv --tcl $(CHIP_PATCH_DIR)/patch.tcl \
	  > $(CHIP_PATCH_DIR)/patch.log 2>&1 || (cat $(CHIP_PATCH_DIR)/patch.log; exit 1)
	@cat $(CHIP_PATCH_DIR)/patch.log

# The patch is checked again on its own, and that check must fail on a copy
# whose first gate keeps its capture input on the tie.
chip-code-patch-bad: $(CHIP_PATCH_DIR)/patch.json
	@mkdir -p $(CHIP_PATCH_DIR)/bad
	$(CHIP_PATCH) --verify $(CHIP_PATCH_DIR)/patch.json
	python3 -c 'import json, sys; patch = json.load(open(sys.argv[1])); links = patch["connections"]; \
	  links.remove(next(link for link in links if link[2] == patch["capture_net"])); json.dump(patch, open(sys.argv[2], "w"))' \
	  $(CHIP_PATCH_DIR)/patch.json $(CHIP_PATCH_DIR)/bad/patch.json
	@if $(CHIP_PATCH) --verify $(CHIP_PATCH_DIR)/bad/patch.json > $(CHIP_PATCH_DIR)/bad/patch.log 2>&1; then \
	  echo "patch check passed a bad patch"; exit 1; fi
	@grep -q "differs outside the capture\|does not capture\|captures 0x" $(CHIP_PATCH_DIR)/bad/patch.log \
	  || (cat $(CHIP_PATCH_DIR)/bad/patch.log; exit 1)
	@cat $(CHIP_PATCH_DIR)/bad/patch.log
	@echo "patch check fails the bad patch as it should"

# ROUTING
# Only the touched nets are routed, on Metal1 to Metal3, and spliced into the
# start DEF. The result is the fill stage of the scratch folder, from which
# the flow's own final stage, extraction and timing go on there. The hold
# cells are those of the start.
#
# The second make finds this stage and the RTL copy made and has no rules
# for them. It stamps files in its own folder, and with the rules those new
# stamps would send it back to the start check and the patch.
CHIP_LAYERS := Metal1 Via1 Metal2 Via2 Metal3

ifndef FILL_GIVEN
$(CHIP_FLOW_DIR)/6_1_fill.odb $(CHIP_FLOW_DIR)/6_1_fill.def &: $(CHIP_PATCH_DIR)/patch.tcl \
    $(call stamps,flow/eco_route.tcl flow/eco_load.tcl eco/splice_def.py)
	@mkdir -p $(CHIP_FLOW_DIR)/logs
	ECO_START_DEF=$(CHIP_START).def ECO_PATCH_TCL=$(CHIP_PATCH_DIR)/patch.tcl ECO_BOTTOM_LAYER=$(firstword $(CHIP_LAYERS)) \
	  ECO_TOP_LAYER=$(lastword $(CHIP_LAYERS)) ECO_DRC_REPORT=$(CHIP_PATCH_DIR)/route_drc.rpt ECO_ROUTE_REPORT=$(CHIP_PATCH_DIR)/route.csv \
	  ECO_ROUTED_DEF=$(CHIP_PATCH_DIR)/routed.def $(LAYOUT_RUN) flow/eco_route.tcl > $(CHIP_FLOW_DIR)/logs/6_0_eco_route.log 2>&1 \
	  || (tail -20 $(CHIP_FLOW_DIR)/logs/6_0_eco_route.log; exit 1)
	@test ! -s $(CHIP_PATCH_DIR)/route_drc.rpt || (echo "chip-code: the router left violations"; head $(CHIP_PATCH_DIR)/route_drc.rpt; exit 1)
	@grep -q "^antenna_violations,0,," $(CHIP_PATCH_DIR)/route.csv || (echo "chip-code: antenna violations on the touched nets"; exit 1)
	@cat $(CHIP_PATCH_DIR)/route.csv
	python3 eco/splice_def.py --start $(CHIP_START).def --routed $(CHIP_PATCH_DIR)/routed.def --patch $(CHIP_PATCH_DIR)/patch.json \
	  --nets $(CHIP_PATCH_DIR)/route.csv --layers $(CHIP_LAYERS) $(CHIP_HOLD) -o $(CHIP_FLOW_DIR)/6_1_fill.def
	ECO_DEF=$(CHIP_FLOW_DIR)/6_1_fill.def STAGE_OUT=$(CHIP_FLOW_DIR)/6_1_fill.odb $(LAYOUT_RUN) flow/eco_load.tcl \
	  > $(CHIP_FLOW_DIR)/logs/6_1_fill.log 2>&1 || (tail -20 $(CHIP_FLOW_DIR)/logs/6_1_fill.log; exit 1)
	cp $(CHIP_START_DIR)/4_1_cts.hold_cells $(CHIP_START_DIR)/5_1_grt.hold_cells $(CHIP_START_DIR)/5_3_eco.hold_cells $(CHIP_FLOW_DIR)/

# RTL copy with the new value
$(CHIP_DIR)/code/gce_tap.sv: $(CHIP_PATCH_DIR)/patch.json rtl/gce_tap.sv
	@mkdir -p $(@D)
	python3 -c 'import json, re, sys; value = json.load(open(sys.argv[1]))["target"][2:]; \
	  text, count = re.subn(r"(IDCODE = 32.h)[0-9A-Fa-f_]+;", r"\g<1>" + value + ";", open(sys.argv[2]).read()); \
	  sys.exit("no IDCODE line") if count != 1 else open(sys.argv[3], "w").write(text)' $< rtl/gce_tap.sv $@
	@grep "IDCODE = " $@
endif

# CLOSE-UP
# The TAP, the changed flops, the spares and the rerouted nets, drawn from the
# final DEF over the area that the patch covers.
CHIP_CLOSEUP = klayout -zz -r flow/eco_picture.py -rd def_file=$(CHIP_FLOW_DIR)/6_final.def -rd lefs="$(CELL_LEFS)" \
  -rd patch_file=$(CHIP_PATCH_DIR)/patch.json -rd area= -rd pixels=1200 -rd out=$(CHIP_DIR)/closeup.png

# THE CHIP'S OWN CODE
# Patch, routing, the flow's final stages and timing, a proof of the final
# netlist against the RTL copy, and the close-up.
chip-code:
	@test -n "$(CHIP_MANUFACTURER)" || (echo "chip-code: give CHIP_MANUFACTURER, the 11-bit manufacturer code"; exit 1)
	@$(CHIP_TARGET)
	@test -s $(CHIP_SUMS) || (echo "chip-code: no $(CHIP_SUMS), which make chip-code-sums writes from the release build"; exit 1)
	@$(MAKE) --no-print-directory chip-code-run

chip-code-run: $(CHIP_FLOW_DIR)/6_1_fill.odb $(CHIP_DIR)/code/gce_tap.sv chip-code-patch-bad
	$(CHIP_MAKE) synth final equivalence-final
	$(CHIP_CLOSEUP) > $(CHIP_FLOW_DIR)/logs/closeup.log 2>&1 || (tail -20 $(CHIP_FLOW_DIR)/logs/closeup.log; exit 1)
	@cat $(CHIP_PATCH_DIR)/patch.log $(CHIP_PATCH_DIR)/route.csv

# The route must refuse the code of release 1.3 and the start's own code,
# and write nothing. Its start here does not exist, so a route that went on
# would stop at once.
CHIP_REFUSE_DIR := build/eco-chip-refuse
CHIP_REFUSE_CASES := 3:0x0F1:"is the IDCODE of release 1.3" 4:0x0F1:"the start already reads"

chip-code-refuse-bad:
	@rm -rf $(CHIP_REFUSE_DIR) $(CHIP_REFUSE_DIR).log
	@for case in $(CHIP_REFUSE_CASES); do \
	  version=$${case%%:*}; rest=$${case#*:}; manufacturer=$${rest%%:*}; message=$${rest#*:}; \
	  if $(MAKE) --no-print-directory chip-code CHIP_VERSION=$$version CHIP_MANUFACTURER=$$manufacturer \
	    CHIP_DIR=$(CHIP_REFUSE_DIR) CHIP_START=$(CHIP_REFUSE_DIR)/none > $(CHIP_REFUSE_DIR).log 2>&1; then \
	    echo "chip-code went on with version $$version and code $$manufacturer"; exit 1; fi; \
	  grep "^chip-code: refused, .*$$message" $(CHIP_REFUSE_DIR).log \
	    || { cat $(CHIP_REFUSE_DIR).log; echo "chip-code did not refuse version $$version and code $$manufacturer"; exit 1; }; \
	  if [ -e $(CHIP_REFUSE_DIR) ]; then echo "chip-code wrote $(CHIP_REFUSE_DIR) before it refused"; exit 1; fi; \
	done
	@rm -f $(CHIP_REFUSE_DIR).log
	@echo "chip-code refuses release 1.3's code and the start's own as it should"

.PHONY: chip-code chip-code-run chip-code-sums start-check chip-code-start-bad chip-code-patch-bad chip-code-refuse-bad
