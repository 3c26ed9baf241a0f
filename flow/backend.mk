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

$(FLOW_DIR)/5_2_drt.odb $(FLOW_DIR)/5_2_drt.def &: $(LATE_SCRIPTS) $(call stamps,flow/detailed_route.tcl $(FLOW_DIR)/5_1_grt.odb)
	$(call stage,detailed_route,5_2_drt,5_1_grt)

# ROUTED HOLD REPAIR
$(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/5_3_eco.def $(FLOW_DIR)/5_3_eco.hold_cells &: $(LATE_SCRIPTS) \
    $(call stamps,flow/eco.tcl $(FLOW_DIR)/5_2_drt.odb $(FLOW_DIR)/5_2_drt_slow.spef $(FLOW_DIR)/5_2_drt_fast.spef)
	@mkdir -p $(FLOW_DIR)/logs
	STAGE_OUT=$(FLOW_DIR)/5_3_eco STAGE_IN=$(FLOW_DIR)/5_2_drt.odb SPEF_SLOW=$(FLOW_DIR)/5_2_drt_slow.spef \
	  SPEF_FAST=$(FLOW_DIR)/5_2_drt_fast.spef $(LAYOUT_RUN) flow/eco.tcl > $(FLOW_DIR)/logs/5_3_eco.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/5_3_eco.log; exit 1)
	@grep -h "^eco:" $(FLOW_DIR)/logs/5_3_eco.log

grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_3_eco.odb

# FINISHING
# A metal-only revision brings its own fill stage, and runs the stages below
# in its folder with FILL_GIVEN set.
ifndef FILL_GIVEN
$(FLOW_DIR)/6_1_fill.odb $(FLOW_DIR)/6_1_fill.def &: $(LATE_SCRIPTS) $(call stamps,flow/fill.tcl $(FLOW_DIR)/5_3_eco.odb)
	$(call stage,fill,6_1_fill,5_3_eco)
endif

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v &: $(LATE_SCRIPTS) $(call stamps,flow/final.tcl $(FLOW_DIR)/6_1_fill.odb)
	$(call stage,final,6_final,6_1_fill)

# EXTRACTION
# The routed parasitics come from the open extractor that sign-off runs, on
# the DEF. The router's own extraction read 6% more capacitance on signal
# nets and 9% more on clock nets with the same rules, which left the flow's
# hold 16 ps above sign-off's. $(1) is the stage.
EXTRACT_RUN := openroad -threads $(THREADS) -no_init -no_splash -exit

define extract
	@mkdir -p $(FLOW_DIR)/logs
	DEF=$(FLOW_DIR)/$(1).def SPEF_STEM=$(FLOW_DIR)/$(1) $(EXTRACT_RUN) flow/extract.tcl \
	  > $(FLOW_DIR)/logs/$(1)_extract.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/$(1)_extract.log; exit 1)
	@grep -h "RCX-0045" $(FLOW_DIR)/logs/$(1)_extract.log
endef

$(FLOW_DIR)/5_2_drt.spef $(FLOW_DIR)/5_2_drt_slow.spef $(FLOW_DIR)/5_2_drt_fast.spef &: $(HASH_DIR)/layout.settings \
    $(call stamps,flow/extract.tcl $(FLOW_DIR)/5_2_drt.def)
	$(call extract,5_2_drt)

FINAL_SPEF := $(FLOW_DIR)/6_final.spef
SPEF_slow := $(FLOW_DIR)/6_final_slow.spef
SPEF_typ := $(FINAL_SPEF)
SPEF_fast := $(FLOW_DIR)/6_final_fast.spef

$(FINAL_SPEF) $(SPEF_slow) $(SPEF_fast) &: $(HASH_DIR)/layout.settings $(call stamps,flow/extract.tcl $(FLOW_DIR)/6_final.def)
	$(call extract,6_final)

# FINAL TIMING
# Every mode at the slow and fast corners, one session each, with the
# constraints and parasitics of sign-off.
REPORT_MODES := func shift capture mbist
REPORT_CORNERS := slow fast
LIBS_slow := $(SLOW_LIB_FILES)
LIBS_fast := $(FAST_LIB_FILES)
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))
FINAL_REPORTS := $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(FLOW_DIR)/reports/6_final_$(mode)_$(corner).rpt))

# The final timing runs in the open timer on the final DEF, as sign-off does.
TIMING_RUN := openroad -threads $(THREADS) -no_init -no_splash -exit

$(FLOW_DIR)/reports/6_final_%.rpt: $(HASH_DIR)/backend.settings $(call stamps,flow/report_final.tcl $(SDC_FILES) $(FLOW_DIR)/6_final.def $(FINAL_SPEF) $(SPEF_slow) $(SPEF_fast))
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) CORNER_LIB_FILES="$(LIBS_$(call corner_of,$*))" \
	  MODE_SDC=constraints/$(call mode_of,$*).sdc STAGE_IN=$(FLOW_DIR)/6_final.def SPEF=$(SPEF_$(call corner_of,$*)) REPORT=$@ \
	  $(TIMING_RUN) flow/report_final.tcl > $(FLOW_DIR)/logs/6_final_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/6_final_$*.log; exit 1)

$(FLOW_DIR)/reports/6_final.rpt: $(FINAL_REPORTS)
	@printf '%-8s %-6s %-6s %10s %8s\n' mode corner check worst failing > $@
	@grep -h '^SLACK' $(FINAL_REPORTS) | awk '{ printf "%-8s %-6s %-6s %10.4f %8d\n", $$2, $$3, $$4, $$5, $$6 }' >> $@
	@test `grep -c '^SLACK' $(FINAL_REPORTS) | awk -F: '{ n += $$2 } END { print n }'` -eq $(words $(FINAL_REPORTS) $(FINAL_REPORTS)) || \
	  (echo "final timing: a report lacks its slack lines"; rm -f $@; exit 1)
	@cat $@

final-timing: $(FLOW_DIR)/reports/6_final.rpt

# The GDS is streamed by KLayout from the final DEF and the kit's layouts.
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(MACRO).gds
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt

$(FLOW_DIR)/6_final.gds: $(call stamps,flow/gds_merge.py $(FLOW_DIR)/6_final.def)
	klayout -zz -r flow/gds_merge.py -rd def_file=$(FLOW_DIR)/6_final.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS))" -rd cells="$(abspath $(GDS_FILES))" -rd out=$@ \
	  > $(FLOW_DIR)/logs/6_final_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/6_final_gds.log; exit 1)
	@tail -1 $(FLOW_DIR)/logs/6_final_gds.log

final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/reports/6_final.rpt

.PHONY: grt route final final-timing

# TEST CLOCK REPORT
# tck arrival at each tree and the slack of the chain links between trees,
# in the test modes at both corners.
TEST_CLOCK_REPORTS := $(foreach mode,shift capture,$(foreach corner,slow fast,$(FLOW_DIR)/reports/test_clocks_$(mode)_$(corner).rpt))

$(FLOW_DIR)/reports/test_clocks_%.rpt: $(HASH_DIR)/backend.settings \
    $(call stamps,flow/test_clocks.tcl $(SDC_FILES) $(FLOW_DIR)/6_final.odb $(FINAL_SPEF) $(SPEF_slow) $(SPEF_fast) $(FLOW_DIR)/scan_chains.csv)
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) CORNER_LIB_FILES="$(LIBS_$(call corner_of,$*))" \
	  MODE_SDC=constraints/$(call mode_of,$*).sdc STAGE_IN=$(FLOW_DIR)/6_final.odb SPEF=$(SPEF_$(call corner_of,$*)) \
	  CHAIN_MAP=$(FLOW_DIR)/scan_chains.csv REPORT=$@ $(LAYOUT_RUN) flow/test_clocks.tcl \
	  > $(FLOW_DIR)/logs/test_clocks_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/test_clocks_$*.log; exit 1)

test-clocks: $(TEST_CLOCK_REPORTS)
	@cat $(TEST_CLOCK_REPORTS)

.PHONY: test-clocks

# CLOCK CHECK
# Insertion delay and skew of clk_core over flops and bank clock pins, at
# each corner alone. The check must first fail on a design whose bank (0, 0)
# is clocked 2 ns late.
CLOCK_CHECK = MODE_SDC=$(MODE_SDC) $(LAYOUT_RUN) checks/clock_tree.tcl

clock-check: clock-check-bad $(FLOW_DIR)/6_final.odb $(SPEF_slow) $(SPEF_fast)
	@mkdir -p $(FLOW_DIR)/logs
	@CORNER=slow CORNER_LIB_FILES="$(SLOW_LIB_FILES)" SPEF=$(SPEF_slow) STAGE_IN=$(FLOW_DIR)/6_final.odb $(CLOCK_CHECK) > $(FLOW_DIR)/logs/clock_check_slow.log 2>&1; \
	  slow=$$?; grep -E "^(clock tree|  |FIGURE|PASS|FAIL|Error)" $(FLOW_DIR)/logs/clock_check_slow.log; \
	  CORNER=fast CORNER_LIB_FILES="$(FAST_LIB_FILES)" SPEF=$(SPEF_fast) STAGE_IN=$(FLOW_DIR)/6_final.odb $(CLOCK_CHECK) > $(FLOW_DIR)/logs/clock_check_fast.log 2>&1; \
	  fast=$$?; grep -E "^(clock tree|  |FIGURE|PASS|FAIL|Error)" $(FLOW_DIR)/logs/clock_check_fast.log; \
	  test $$slow -eq 0 -a $$fast -eq 0

clock-check-bad: $(FLOW_DIR)/6_final.odb $(SPEF_slow)
	@mkdir -p $(FLOW_DIR)/logs
	@CORNER_LIB_FILES="$(SLOW_LIB_FILES)" STAGE_IN=$< STAGE_OUT=$(FLOW_DIR)/clock_bad.odb \
	  $(LAYOUT_RUN) tests/cases/clock/make_bad.tcl > $(FLOW_DIR)/logs/clock_bad_make.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/clock_bad_make.log; exit 1)
	@if CORNER=slow CORNER_LIB_FILES="$(SLOW_LIB_FILES)" SPEF=$(SPEF_slow) STAGE_IN=$(FLOW_DIR)/clock_bad.odb $(CLOCK_CHECK) > $(FLOW_DIR)/logs/clock_bad_check.log 2>&1; then \
	  echo "clock check passed a bad design"; exit 1; fi
	@grep -q "^FAIL slow skew" $(FLOW_DIR)/logs/clock_bad_check.log || \
	  (echo "clock check missed the late bank clock"; tail -20 $(FLOW_DIR)/logs/clock_bad_check.log; exit 1)
	@echo "clock check fails the bad design as it should"

# HOLD-BUFFER AREA
# The cells that each hold repair added, as the stages list them, against
# the cell area of the final design.
HOLD_LISTS := $(FLOW_DIR)/4_1_cts.hold_cells $(FLOW_DIR)/5_1_grt.hold_cells $(FLOW_DIR)/5_3_eco.hold_cells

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

# SPARE CELLS
# Clusters, their mix and ties, and the farthest register from a cluster.
# The check must fail on a DEF with one spare NAND made a NOR and a spare flop
# on a clock net.
SPARE_CHECK = python3 checks/spare_check.py --lef $(CELL_LEFS) --settings flow/settings.tcl

spare-check: spare-check-bad $(FLOW_DIR)/6_final.def
	@mkdir -p $(FLOW_DIR)/reports
	$(SPARE_CHECK) --def $(FLOW_DIR)/6_final.def --table $(FLOW_DIR)/reports/spare_clusters.csv

spare-check-bad: $(FLOW_DIR)/6_final.def
	python3 tests/cases/spares/make_bad.py --def $(FLOW_DIR)/6_final.def -o $(FLOW_DIR)/spare_bad.def
	@if $(SPARE_CHECK) --def $(FLOW_DIR)/spare_bad.def > $(FLOW_DIR)/spare_bad_check.log 2>&1; then \
	  echo "spare check passed a bad DEF"; exit 1; fi
	@grep -q "not the planned mix" $(FLOW_DIR)/spare_bad_check.log && grep -q "CLK is on .*, not on a spare tie" $(FLOW_DIR)/spare_bad_check.log || \
	  (echo "spare check missed a fault of the bad DEF"; cat $(FLOW_DIR)/spare_bad_check.log; exit 1)
	@echo "spare check fails the bad DEF as it should"

.PHONY: spare-check spare-check-bad
