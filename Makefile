DESIGN := icefish_gce
THREADS := 8
.DEFAULT_GOAL := all

include tools/tools.mk

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO := RM_IHPSG13_2P_512x16_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(MACRO).lef
LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(MACRO)_slow_1p08V_125C.lib
RC_FILE := $(PLATFORM_DIR)/setRC.tcl
# Clock gates and probe cells only where the RTL places them, flops that the
# scan swap knows, and no delay cells before hold repair.
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlygate*

# SOURCES
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_PARAMETERS ?=
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_SDC := constraints/flow.sdc
MODE_SDC := constraints/func.sdc

# BUILD FOLDERS
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
EQUIV_DIR := $(FLOW_DIR)/equivalence
TRIAL_DIR := build/trials
HASH_DIR := $(FLOW_DIR)/hash

export DESIGN THREADS TECH_LEF CELL_LEFS LIB_FILES RC_FILE DONT_USE_CELLS FLOW_SDC SYNTH_PARAMETERS
export SIGNOFF_SDC_DIR := /opt/signoff

.PHONY: all ci synth coef-trials floorplan place report ci-flow early picture floorplan-check floorplan-check-bad floorplan-size-bad pin-list equivalence \
        clean-flow FORCE
.DELETE_ON_ERROR:

all: place report picture floorplan-check equivalence

ci: cases-check bench bench-4state model signoff-function ci-flow floorplan-check equivalence

# CONTENT STAMPS
# A stage depends on the stamps of its inputs, and a stamp is rewritten only
# when its file's content changes, so a new date alone redoes nothing.
stamps = $(patsubst %,$(HASH_DIR)/%.sha256,$(1))

$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The file lists and kit views that a stage reads are stamped the same way.
$(HASH_DIR)/synthesis.settings: FORCE
	@mkdir -p $(@D)
	@echo "$(RTL_FILES) | $(SYNTH_PARAMETERS) | $(LIB_FILES) | $(TECH_LEF) $(CELL_LEFS) | $(DONT_USE_CELLS) | $(FLOW_SDC)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HASH_DIR)/layout.settings: FORCE
	@mkdir -p $(@D)
	@echo "$(LIB_FILES) | $(TECH_LEF) $(CELL_LEFS) | $(RC_FILE) | $(DONT_USE_CELLS) | $(HOLD_REPAIR_OPTIONS) $(CTS_SLEW_OPTION) | $(FLOW_SDC)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v $(SYNTH_DIR)/cells.rpt &: $(HASH_DIR)/synthesis.settings $(call stamps,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FLOW_SDC) SYNTH_DIR=$(SYNTH_DIR) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "$(SYNTH_SUMMARY)" $(SYNTH_DIR)/synth.log

# COEFFICIENT WIDTH TRIALS
# Synthesis of the same RTL at each allowed COEF_W, outside the flow's own folders.
COEF_WIDTHS := 8 9 10 11 12

coef-trials: $(foreach width,$(COEF_WIDTHS),$(TRIAL_DIR)/coef_w$(width)/results.rpt)
	@printf '%-7s %8s %10s %15s %16s\n' COEF_W cells registers cell_area_um2 with_banks_um2
	@for width in $(COEF_WIDTHS); do \
	  dir=$(TRIAL_DIR)/coef_w$$width; \
	  banks=`awk '$$3 == "$(MACRO)" { print $$2 }' $$dir/cells.rpt`; \
	  awk -v width=$$width -v banks=$$banks '/^cells/ { cells = $$2 } /^registers/ { registers = $$2 } /^area/ { area = $$2 } \
	    END { printf "%-7s %8d %10d %15.0f %16.0f\n", width, cells, registers, area - banks, area }' $$dir/results.rpt; \
	done

$(TRIAL_DIR)/coef_w%/results.rpt: $(HASH_DIR)/synthesis.settings $(call stamps,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)
	@rm -rf $(@D) && mkdir -p $(@D)
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FLOW_SDC) SYNTH_DIR=$(@D) SYNTH_PARAMETERS=COEF_W=$* \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# FLOORPLAN
FLOW_SCRIPTS := $(HASH_DIR)/layout.settings $(call stamps,flow/load.tcl flow/save.tcl flow/settings.tcl $(SDC_FILES))
PLAN := $(FLOW_DIR)/floorplan_plan.tcl
export FLOORPLAN_PLAN := $(PLAN)

# Runs one layout stage: $(1) is the script in flow/, $(2) the saved stage, $(3) the stage it reads.
define stage
	@mkdir -p $(FLOW_DIR)/logs
	STAGE_OUT=$(FLOW_DIR)/$(2) $(if $(3),STAGE_IN=$(FLOW_DIR)/$(3).odb,NETLIST=$(SYNTH_DIR)/synth.v) \
	  $(LAYOUT_RUN) flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 || (tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1)
endef

$(FLOW_DIR)/floorplan.json $(PLAN) &: $(call stamps,flow/floorplan.py flow/settings.tcl $(SYNTH_DIR)/cells.rpt $(SYNTH_DIR)/synth.v)
	@mkdir -p $(FLOW_DIR)
	python3 flow/floorplan.py --settings flow/settings.tcl --cells $(SYNTH_DIR)/cells.rpt --netlist $(SYNTH_DIR)/synth.v \
	  --lef $(TECH_LEF) $(CELL_LEFS) --json $(FLOW_DIR)/floorplan.json --tcl $(PLAN)

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_SCRIPTS) $(call stamps,flow/floorplan.tcl $(PLAN) $(SYNTH_DIR)/synth.v)
	$(call stage,floorplan,2_1_floorplan)

$(FLOW_DIR)/2_2_scan.odb: $(FLOW_SCRIPTS) $(call stamps,flow/scan.tcl $(FLOW_DIR)/2_1_floorplan.odb)
	$(call stage,scan,2_2_scan,2_1_floorplan)

$(FLOW_DIR)/2_3_macros.odb: $(FLOW_SCRIPTS) $(call stamps,flow/macros.tcl $(PLAN) $(FLOW_DIR)/2_2_scan.odb)
	$(call stage,macros,2_3_macros,2_2_scan)

$(FLOW_DIR)/2_4_pins.odb: $(FLOW_SCRIPTS) $(call stamps,flow/pins.tcl $(wildcard flow/pins_*.csv) $(PLAN) $(FLOW_DIR)/2_3_macros.odb)
	$(call stage,pins,2_4_pins,2_3_macros)

$(FLOW_DIR)/2_5_grid.odb: $(FLOW_SCRIPTS) $(call stamps,flow/grid.tcl $(PLAN) $(FLOW_DIR)/2_4_pins.odb)
	$(call stage,grid,2_5_grid,2_4_pins)

floorplan: $(FLOW_DIR)/2_5_grid.odb

# PLACEMENT
$(FLOW_DIR)/3_1_global.odb $(FLOW_DIR)/3_1_global.v &: $(FLOW_SCRIPTS) $(call stamps,flow/global_place.tcl flow/spares.tcl $(PLAN) $(FLOW_DIR)/2_5_grid.odb)
	$(call stage,global_place,3_1_global,2_5_grid)

$(FLOW_DIR)/3_2_detailed.odb $(FLOW_DIR)/3_2_detailed.def &: $(FLOW_SCRIPTS) $(call stamps,flow/detailed_place.tcl $(FLOW_DIR)/3_1_global.odb)
	$(call stage,detailed_place,3_2_detailed,3_1_global)

place: $(FLOW_DIR)/3_2_detailed.odb

# The placed design is timed in functional mode at the slow corner.
$(FLOW_DIR)/reports/placed_timing.rpt: $(FLOW_SCRIPTS) $(call stamps,flow/report_placed.tcl $(FLOW_DIR)/3_2_detailed.odb)
	@mkdir -p $(@D)
	REPORT=$@ FLOW_SDC=$(MODE_SDC) STAGE_IN=$(FLOW_DIR)/3_2_detailed.odb \
	  $(LAYOUT_RUN) flow/report_placed.tcl > $(FLOW_DIR)/logs/report_placed.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/report_placed.log; exit 1)
	@sed -n -e '1,/^cells/p' -e '/^Global routing/,$$p' $@

report: $(FLOW_DIR)/reports/placed_timing.rpt

# CI FLOW
# Through global placement, then the constraints of the flow and of every
# sign-off mode, the macros and the supplies are held to account.
CHECK_MODES := flow func mbist shift capture

ci-flow: $(FLOW_DIR)/3_1_global.odb
	@for mode in $(CHECK_MODES); do \
	  log=$(FLOW_DIR)/logs/check_global_$$mode.log; \
	  FLOW_SDC=constraints/$$mode.sdc STAGE_IN=$< $(LAYOUT_RUN) flow/check_global.tcl > $$log 2>&1 \
	    || { echo "$$mode:"; grep -E "^FAIL|Error" $$log; exit 1; }; \
	  echo "$$mode: `grep -E '^PASS' $$log`"; \
	done
	@$(MAKE) --no-print-directory early

# EARLY SIGN-OFF
# Constraints of every mode on the placed design. Only a PARTIAL verdict whose
# failed items all stand in signoff/pending passes.
EARLY_DIR := build/signoff-early

early: $(FLOW_DIR)/3_2_detailed.def
	@rm -f $(EARLY_DIR)/report.json
	-signoff run signoff/$(DESIGN).toml --early $< --out $(EARLY_DIR) > $(FLOW_DIR)/logs/signoff_early.log 2>&1
	@grep -E "^(PASS|FAIL|N/A) |^SIGNOFF" $(FLOW_DIR)/logs/signoff_early.log
	python3 checks/early_verdict.py --report $(EARLY_DIR)/report.json --pending signoff/pending

# FLOORPLAN CHECK
FLOORPLAN_CHECK = python3 checks/floorplan_check.py --settings flow/settings.tcl --plan $(FLOW_DIR)/floorplan.json --lef $(TECH_LEF) $(CELL_LEFS)

floorplan-check: floorplan-check-bad floorplan-size-bad $(FLOW_DIR)/3_2_detailed.odb
	$(FLOORPLAN_CHECK) --def $(FLOW_DIR)/3_2_detailed.def --routing-script flow/global_place.tcl

# The check must fail on a placed DEF with a pin moved to another edge and off its listed place, a bank flipped
# and a scan flop made plain.
floorplan-check-bad: $(FLOW_DIR)/3_2_detailed.odb
	python3 tests/cases/floorplan/make_bad.py --def $(FLOW_DIR)/3_2_detailed.def -o $(FLOW_DIR)/bad.def
	@if $(FLOORPLAN_CHECK) --def $(FLOW_DIR)/bad.def --routing-script flow/global_place.tcl > $(FLOW_DIR)/bad_check.log 2>&1; then \
	  echo "floorplan check passed a bad DEF"; exit 1; fi
	@grep -q "^FAIL pin side" $(FLOW_DIR)/bad_check.log && grep -q "^FAIL pin list" $(FLOW_DIR)/bad_check.log \
	  && grep -q "^FAIL macro orientation" $(FLOW_DIR)/bad_check.log \
	  && grep -q "^FAIL scan flops" $(FLOW_DIR)/bad_check.log || \
	  (echo "floorplan check missed a fault of the bad DEF"; cat $(FLOW_DIR)/bad_check.log; exit 1)
	@echo "floorplan check fails the bad DEF as it should"

# RELEASED PINS
# flow/pins_1_1.csv holds the ports of release 1.1's final DEF, which make
# rebuilds at 98545b6. A later layout of the same logic places every port
# there.
pin-list:
	@test -n "$(PIN_LIST_DEF)" || (echo "pin-list: give PIN_LIST_DEF, the released final DEF"; exit 1)
	python3 flow/pin_list.py --def $(PIN_LIST_DEF) -o flow/pins_1_1.csv \
	  --title "Ports of release 1.1's final DEF, written by flow/pin_list.py from the build of 98545b6"

# A fixed core size must be refused off the site grid and when it is too
# small for the netlist at the set utilization.
FLOORPLAN_SIZE_BAD := 2466.00_1644.30:not.a.whole.number 1200.00_801.36:holds.the.start.area

floorplan-size-bad: $(FLOW_DIR)/floorplan.json
	@mkdir -p $(FLOW_DIR)/size_bad
	@for case in $(FLOORPLAN_SIZE_BAD); do \
	  size=$$(echo $${case%%:*} | tr _ ' '); message=$$(echo $${case#*:} | tr . ' '); \
	  sed "s/^set core_size .*/set core_size {$$size}/" flow/settings.tcl > $(FLOW_DIR)/size_bad/settings.tcl; \
	  grep -q "^set core_size {$$size}" $(FLOW_DIR)/size_bad/settings.tcl || { echo "floorplan-size-bad: no core_size line to change"; exit 1; }; \
	  if python3 flow/floorplan.py --settings $(FLOW_DIR)/size_bad/settings.tcl --cells $(SYNTH_DIR)/cells.rpt \
	    --netlist $(SYNTH_DIR)/synth.v --lef $(TECH_LEF) $(CELL_LEFS) --json $(FLOW_DIR)/size_bad/plan.json \
	    --tcl $(FLOW_DIR)/size_bad/plan.tcl > $(FLOW_DIR)/size_bad/plan.log 2>&1; then \
	    echo "floorplan took the bad core size $$size"; exit 1; fi; \
	  grep -q "$$message" $(FLOW_DIR)/size_bad/plan.log || { echo "floorplan refused $$size for another reason"; \
	    cat $(FLOW_DIR)/size_bad/plan.log; exit 1; }; \
	  echo "floorplan refuses core size $$size: $$(tail -1 $(FLOW_DIR)/size_bad/plan.log)"; \
	done

# PICTURE
# The routed DEF is drawn by OpenROAD, as the layout tool draws no pictures.
doc/layout.png: $(call stamps,flow/picture.tcl $(FLOW_DIR)/6_final.def)
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/6_final.def IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/picture.log; exit 1)

picture: doc/layout.png

# EQUIVALENCE
# The netlist after global placement against the RTL, with scan_en held at 0.
EQUIV_SCRIPTS := $(EQUIV_RUN) flow/strip_ports.py
equivalence: $(EQUIV_DIR)/proved

$(EQUIV_DIR)/proved: $(HASH_DIR)/synthesis.settings $(call stamps,$(RTL_FILES) $(FLOW_DIR)/3_1_global.v $(EQUIV_SCRIPTS))
	@rm -f $@
	$(EQUIV_RUN) $(EQUIV_DIR) $(FLOW_DIR)/3_1_global.v $(SYNTH_DIR)/stages $(RTL_FILES)
	@touch $@

# The final netlist against the RTL, in functional mode, for the hand-off.
# The proof must first find a difference in a copy with a fault in the
# last cell that drives apb_pready alone, where the port shows it at once.
# A NAND made into a NOR ahead of a register left the checker with no answer
# on release 1.3. No answer on the copy fails the rule.
EQUIV_FINAL_DIR := $(FLOW_DIR)/equivalence_final
FINAL_CONSTANTS := scan_en: 0, test_mode: 0

equivalence-final: $(EQUIV_FINAL_DIR)/proved

$(EQUIV_FINAL_DIR)/proved: $(HASH_DIR)/synthesis.settings $(call stamps,$(RTL_FILES) $(FLOW_DIR)/6_final.v $(EQUIV_SCRIPTS))
	@rm -f $@
	$(MAKE) --no-print-directory equivalence-final-bad
	EQUIV_CONSTANTS="$(FINAL_CONSTANTS)" $(EQUIV_RUN) $(EQUIV_FINAL_DIR) $(FLOW_DIR)/6_final.v $(SYNTH_DIR)/stages $(RTL_FILES) \
	  > $(EQUIV_FINAL_DIR).log 2>&1 || (tail -5 $(EQUIV_FINAL_DIR).log; exit 1)
	@tail -1 $(EQUIV_FINAL_DIR).log
	@touch $@

equivalence-final-bad: $(FLOW_DIR)/6_final.v
	@mkdir -p $(EQUIV_FINAL_DIR)_bad
	python3 tests/cases/equivalence/make_bad.py $(FLOW_DIR)/6_final.v --port apb_pready -o $(EQUIV_FINAL_DIR)_bad/net.v
	@EQUIV_CONSTANTS="$(FINAL_CONSTANTS)" $(EQUIV_RUN) $(EQUIV_FINAL_DIR)_bad/proof $(EQUIV_FINAL_DIR)_bad/net.v \
	  $(SYNTH_DIR)/stages $(RTL_FILES) > $(EQUIV_FINAL_DIR)_bad/proof.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$(EQUIV_DIFFERENCE)" $(EQUIV_FINAL_DIR)_bad/proof.log; then \
	    echo "equivalence fails the netlist with a fault on apb_pready as it should: a difference"; \
	  elif [ $$status -eq 2 ] && grep -q "$(EQUIV_NO_ANSWER)" $(EQUIV_FINAL_DIR)_bad/proof.log; then \
	    echo "equivalence: no answer on the netlist with a fault on apb_pready, not a difference"; \
	    tail -5 $(EQUIV_FINAL_DIR)_bad/proof.log; exit 1; \
	  else \
	    echo "equivalence: exit $$status on the netlist with a fault on apb_pready, and no verdict of the checker"; \
	    tail -5 $(EQUIV_FINAL_DIR)_bad/proof.log; exit 1; \
	  fi

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# UNITS OF THE PROJECT
include tb/bench.mk
include protocol/model.mk
include flow/backend.mk
include flow/views.mk
include checks/model_check.mk
include checks/abstract.mk
include checks/gls.mk
include scripts/decap.mk
include eco/eco.mk
include scripts/breakdown.mk

# SIGN-OFF
# The function group needs only the sources. The whole run reads the final
# layout after the project's own checks of it, with the netlist simulations
# on the final netlist and its chain map.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_ARGS ?=
FINAL_GLS := GLS_STAGE=6_final GLS_SPEF=$(FLOW_DIR)/6_final.spef GLS_CHAIN_MAP=$(FLOW_DIR)/scan_chains.csv

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function

signoff: final scan-check clock-check hold-check spare-check equivalence-final
	$(MAKE) --no-print-directory gls $(FINAL_GLS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

.PHONY: signoff-function signoff equivalence-final equivalence-final-bad

# THE KIT'S EXTRA DRC RULES
# The configuration leaves the kit's extra rules out, as a release does for a
# block of this size. This one-off run takes a copy of the configuration with
# them on, for the drc check alone and in a folder of its own. It takes over
# an hour, most of it on one core.
EXTRA_DRC_DIR := build/signoff-extra-drc

drc-extra: final
	@mkdir -p $(EXTRA_DRC_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(EXTRA_DRC_DIR)/$(DESIGN).toml
	@grep -qx 'extra_rules = true' $(EXTRA_DRC_DIR)/$(DESIGN).toml || (echo "drc-extra: no extra_rules line to turn on"; exit 1)
	signoff run $(EXTRA_DRC_DIR)/$(DESIGN).toml --only drc --out $(EXTRA_DRC_DIR)/run -v

.PHONY: drc-extra
