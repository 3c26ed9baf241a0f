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
SCAN_DEF := $(FLOW_DIR)/3_3_stitch.def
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
