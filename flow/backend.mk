# CORNERS
# Timing repair after the tree reads both corners, the macro's views included.
FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(MACRO)_fast_1p32V_m55C.lib
SLOW_LIB_FILES := $(LIB_FILES)
export SLOW_LIB_FILES FAST_LIB_FILES

$(HASH_DIR)/backend.settings: FORCE
	@mkdir -p $(@D)
	@echo "$(SLOW_LIB_FILES) | $(FAST_LIB_FILES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

BACKEND_SCRIPTS := $(FLOW_SCRIPTS) $(HASH_DIR)/backend.settings

# SCAN CHAINS
$(FLOW_DIR)/3_3_stitch.odb $(FLOW_DIR)/3_3_stitch.def &: $(FLOW_SCRIPTS) $(call stamps,flow/stitch.tcl $(FLOW_DIR)/3_2_detailed.odb)
	$(call stage,stitch,3_3_stitch,3_2_detailed)

stitch: $(FLOW_DIR)/3_3_stitch.odb

.PHONY: stitch

# CHAIN MAP AND CHECK
# The map is traced from the last DEF, so it follows any buffer that repair
# puts on a scan path. The check must first fail on a DEF with a lockup latch
# bypassed and chain 0 cut short.
SCAN_DEF := $(FLOW_DIR)/6_final.def
SCAN_LEFS := $(CELL_LEFS)

$(FLOW_DIR)/scan_chains.csv: $(call stamps,flow/scan_map.py $(SCAN_DEF))
	python3 flow/scan_map.py --def $(SCAN_DEF) --lef $(SCAN_LEFS) -o $@

scan-map: $(FLOW_DIR)/scan_chains.csv

scan-check: scan-check-bad $(FLOW_DIR)/scan_chains.csv
	python3 checks/scan_check.py --def $(SCAN_DEF) --lef $(SCAN_LEFS)

scan-check-bad: $(SCAN_DEF)
	python3 tests/cases/scan/make_bad.py --def $(SCAN_DEF) --lef $(SCAN_LEFS) -o $(FLOW_DIR)/scan_bad.def
	@if python3 checks/scan_check.py --def $(FLOW_DIR)/scan_bad.def --lef $(SCAN_LEFS) > $(FLOW_DIR)/scan_bad_check.log 2>&1; then \
	  echo "scan check passed a bad DEF"; exit 1; fi
	@grep -q "^FAIL chain lengths" $(FLOW_DIR)/scan_bad_check.log && grep -q "through 0 lockup latches" $(FLOW_DIR)/scan_bad_check.log || \
	  (echo "scan check missed a fault of the bad DEF"; cat $(FLOW_DIR)/scan_bad_check.log; exit 1)
	@echo "scan check fails the bad DEF as it should"

.PHONY: scan-map scan-check scan-check-bad

# CLOCK TREE
LATE_SCRIPTS := $(BACKEND_SCRIPTS) $(call stamps,flow/corners.tcl flow/timing.tcl flow/backend_settings.tcl flow/scan_paths.sdc)

$(FLOW_DIR)/4_1_cts.odb $(FLOW_DIR)/4_1_cts.def $(FLOW_DIR)/4_1_cts.hold_cells &: $(LATE_SCRIPTS) $(call stamps,flow/cts.tcl $(FLOW_DIR)/3_3_stitch.odb)
	$(call stage,cts,4_1_cts,3_3_stitch)

cts: $(FLOW_DIR)/4_1_cts.odb

.PHONY: cts

# ROUTING
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RCX_RULES

$(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/5_1_grt.def $(FLOW_DIR)/5_1_grt.hold_cells &: $(LATE_SCRIPTS) $(call stamps,flow/global_route.tcl $(FLOW_DIR)/4_1_cts.odb)
	$(call stage,global_route,5_1_grt,4_1_cts)

$(FLOW_DIR)/5_2_drt.odb $(FLOW_DIR)/5_2_drt.def $(FLOW_DIR)/5_2_drt.spef &: $(LATE_SCRIPTS) $(call stamps,flow/detailed_route.tcl $(FLOW_DIR)/5_1_grt.odb)
	$(call stage,detailed_route,5_2_drt,5_1_grt)

grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_drt.odb

# FINISHING
$(FLOW_DIR)/6_1_fill.odb $(FLOW_DIR)/6_1_fill.def &: $(LATE_SCRIPTS) $(call stamps,flow/fill.tcl $(FLOW_DIR)/5_2_drt.odb)
	$(call stage,fill,6_1_fill,5_2_drt)

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef &: $(LATE_SCRIPTS) $(call stamps,flow/final.tcl $(FLOW_DIR)/6_1_fill.odb)
	$(call stage,final,6_final,6_1_fill)

# The GDS is streamed by KLayout from the final DEF and the kit's layouts.
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(MACRO).gds
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt

$(FLOW_DIR)/6_final.gds: $(call stamps,flow/gds_merge.py $(FLOW_DIR)/6_final.def)
	klayout -zz -r flow/gds_merge.py -rd def_file=$(FLOW_DIR)/6_final.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS))" -rd cells="$(abspath $(GDS_FILES))" -rd out=$@ \
	  > $(FLOW_DIR)/logs/6_final_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/6_final_gds.log; exit 1)
	@tail -1 $(FLOW_DIR)/logs/6_final_gds.log

final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds

.PHONY: grt route final

# CLOCK CHECK
# Insertion delay and skew of clk_core over flops and bank clock pins, at
# each corner alone. The check must first fail on a design whose bank (0, 0)
# is clocked 2 ns late.
CLOCK_CHECK = SPEF=$(FLOW_DIR)/6_final.spef MODE_SDC=$(MODE_SDC) $(LAYOUT_RUN) checks/clock_tree.tcl

clock-check: clock-check-bad $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/logs
	@CORNER=slow CORNER_LIB_FILES="$(SLOW_LIB_FILES)" STAGE_IN=$(FLOW_DIR)/6_final.odb $(CLOCK_CHECK) > $(FLOW_DIR)/logs/clock_check_slow.log 2>&1; \
	  slow=$$?; grep -E "^(clock tree|  |FIGURE|PASS|FAIL|Error)" $(FLOW_DIR)/logs/clock_check_slow.log; \
	  CORNER=fast CORNER_LIB_FILES="$(FAST_LIB_FILES)" STAGE_IN=$(FLOW_DIR)/6_final.odb $(CLOCK_CHECK) > $(FLOW_DIR)/logs/clock_check_fast.log 2>&1; \
	  fast=$$?; grep -E "^(clock tree|  |FIGURE|PASS|FAIL|Error)" $(FLOW_DIR)/logs/clock_check_fast.log; \
	  test $$slow -eq 0 -a $$fast -eq 0

clock-check-bad: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(FLOW_DIR)/logs
	@CORNER_LIB_FILES="$(SLOW_LIB_FILES)" STAGE_IN=$< STAGE_OUT=$(FLOW_DIR)/clock_bad.odb \
	  $(LAYOUT_RUN) tests/cases/clock/make_bad.tcl > $(FLOW_DIR)/logs/clock_bad_make.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/clock_bad_make.log; exit 1)
	@if CORNER=slow CORNER_LIB_FILES="$(SLOW_LIB_FILES)" STAGE_IN=$(FLOW_DIR)/clock_bad.odb $(CLOCK_CHECK) > $(FLOW_DIR)/logs/clock_bad_check.log 2>&1; then \
	  echo "clock check passed a bad design"; exit 1; fi
	@grep -q "^FAIL slow skew" $(FLOW_DIR)/logs/clock_bad_check.log || \
	  (echo "clock check missed the late bank clock"; tail -20 $(FLOW_DIR)/logs/clock_bad_check.log; exit 1)
	@echo "clock check fails the bad design as it should"

# HOLD-BUFFER AREA
# The cells that each hold repair added, as the stages list them, against
# the cell area of the final design.
HOLD_LISTS := $(FLOW_DIR)/4_1_cts.hold_cells $(FLOW_DIR)/5_1_grt.hold_cells

hold-check: hold-check-bad $(FLOW_DIR)/6_final.def
	python3 checks/hold_area.py --def $(FLOW_DIR)/6_final.def --lef $(CELL_LEFS) --hold-cells $(HOLD_LISTS)

# The check must fail on a list that names every cell of the design.
hold-check-bad: $(FLOW_DIR)/6_final.def
	@awk '$$1 == "-" && $$3 ~ /^sg13g2_/ { print $$2 }' $(FLOW_DIR)/6_final.def > $(FLOW_DIR)/hold_bad.list
	@if python3 checks/hold_area.py --def $(FLOW_DIR)/6_final.def --lef $(CELL_LEFS) --hold-cells $(FLOW_DIR)/hold_bad.list \
	  > $(FLOW_DIR)/hold_bad_check.log 2>&1; then echo "hold check passed a bad list"; exit 1; fi
	@grep -q "^FAIL hold cells" $(FLOW_DIR)/hold_bad_check.log || (cat $(FLOW_DIR)/hold_bad_check.log; exit 1)
	@echo "hold check fails the bad list as it should"

.PHONY: clock-check clock-check-bad hold-check hold-check-bad
