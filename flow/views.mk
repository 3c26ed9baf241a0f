# HAND-OFF VIEWS
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_STEM := $(VIEWS_DIR)/$(DESIGN)
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := slow typ fast
VIEW_LIBS_slow := $(SLOW_LIB_FILES)
VIEW_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(MACRO)_typ_1p20V_25C.lib
VIEW_LIBS_fast := $(FAST_LIB_FILES)
VIEW_FILES := $(VIEW_STEM).gds $(VIEW_STEM).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).lib) \
              $(VIEW_STEM).v $(VIEW_STEM).spef $(VIEW_STEM).sdc $(VIEW_STEM)_scan_chains.csv

$(HASH_DIR)/views.settings: FORCE
	@mkdir -p $(@D)
	@echo "$(foreach corner,$(VIEW_CORNERS),$(corner): $(VIEW_LIBS_$(corner)) |) $(TECH_LEF) $(CELL_LEFS) | $(MODE_SDC)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

VIEW_INPUTS := $(HASH_DIR)/views.settings $(call stamps,flow/views.tcl $(FLOW_DIR)/6_final.odb $(FINAL_SPEF))
VIEW_RUN = STAGE_IN=$(FLOW_DIR)/6_final.odb $(LAYOUT_RUN) flow/views.tcl

# ABSTRACT AND CONSTRAINTS
$(VIEW_STEM).lef $(VIEW_STEM).sdc &: $(VIEW_INPUTS) $(call stamps,$(SDC_FILES))
	@mkdir -p $(VIEWS_DIR)/logs
	CORNER=slow CORNER_LIB_FILES="$(VIEW_LIBS_slow)" SPEF=$(SPEF_slow) VIEW_SDC=$(MODE_SDC) LEF_OUT=$(VIEW_STEM).lef SDC_OUT=$(VIEW_STEM).sdc \
	  $(VIEW_RUN) > $(VIEWS_DIR)/logs/abstract.log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1)

# TIMING MODELS
# The models read the written constraints without the inputs' driving cells,
# which the model would add to every arc from a clock port. Each corner takes
# its own parasitics.
$(VIEW_WORK)/model.sdc: $(call stamps,$(VIEW_STEM).sdc)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(VIEW_STEM).sdc > $@

$(VIEW_STEM)_%.lib: $(VIEW_INPUTS) $(call stamps,$(VIEW_WORK)/model.sdc $(SPEF_slow) $(SPEF_fast))
	@mkdir -p $(VIEWS_DIR)/logs
	CORNER=$* CORNER_LIB_FILES="$(VIEW_LIBS_$*)" SPEF=$(SPEF_$*) VIEW_SDC=$(VIEW_WORK)/model.sdc LIB_OUT=$@ \
	  $(VIEW_RUN) > $(VIEWS_DIR)/logs/model_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/model_$*.log; exit 1)

# COPIES OF THE FINAL STAGE
$(VIEW_STEM).gds: $(call stamps,$(FLOW_DIR)/6_final.gds)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.gds $@

$(VIEW_STEM).v: $(call stamps,$(FLOW_DIR)/6_final.v)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.v $@

$(VIEW_STEM).spef: $(call stamps,$(FINAL_SPEF))
	@mkdir -p $(@D)
	cp $(FINAL_SPEF) $@

$(VIEW_STEM)_scan_chains.csv: $(call stamps,$(FLOW_DIR)/scan_chains.csv)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/scan_chains.csv $@

# VIEW CHECK
# $(1) is the list of views and $(2) the LEF. Every view must hold data, the
# LEF's size must be the final DEF's die and its pins exactly the DEF's ports.
define check_views
	faults=0; \
	for view in $(1); do test -s $$view || { echo "FAIL view $$view is missing or empty"; faults=1; }; done; \
	awk 'FNR == 1 { file++ } \
	  file == 1 && $$1 == "SIZE" { size = sprintf("%.3f x %.3f", $$2, $$4) } \
	  file == 1 && $$1 == "PIN" { pins[$$2] = 1 } \
	  file == 2 && $$1 == "UNITS" && $$2 == "DISTANCE" { units = $$4 } \
	  file == 2 && $$1 == "DIEAREA" && units { die = sprintf("%.3f x %.3f", ($$7 - $$3) / units, ($$8 - $$4) / units) } \
	  file == 2 && $$1 == "PINS" { listed = 1; next } \
	  file == 2 && $$1 == "END" && $$2 == "PINS" { exit } \
	  file == 2 && listed && $$1 == "-" { ports[$$2] = 1; count++ } \
	  END { \
	    if (die == "" || !count) { print "FAIL LEF check read no die or no ports from the DEF"; exit 1 } \
	    if (size != die) { print "FAIL LEF size " size " um against the die " die " um"; faults++ } \
	    for (port in ports) if (!(port in pins)) { print "FAIL port " port " is missing from the LEF"; faults++ } \
	    for (pin in pins) if (!(pin in ports)) { print "FAIL pin " pin " of the LEF is no port of the DEF"; faults++ } \
	    if (faults) exit 1; \
	    print "PASS LEF " size " um with all " count " ports" }' $(2) $(FLOW_DIR)/6_final.def || faults=1; \
	test $$faults -eq 0
endef

# The check must fail on a LEF without out_tvalid and on an empty view.
views-check-bad: $(VIEW_STEM).lef
	@mkdir -p $(VIEW_WORK)
	@sed '/^  PIN out_tvalid$$/,/^  END out_tvalid$$/d' $(VIEW_STEM).lef > $(VIEW_WORK)/bad.lef
	@: > $(VIEW_WORK)/empty.lib
	@if ($(call check_views,$(VIEW_WORK)/bad.lef $(VIEW_WORK)/empty.lib,$(VIEW_WORK)/bad.lef)) > $(VIEW_WORK)/bad_check.log 2>&1; then \
	  echo "view check passed a bad LEF"; exit 1; fi
	@grep -q "^FAIL port out_tvalid" $(VIEW_WORK)/bad_check.log && grep -q "^FAIL view .*empty.lib" $(VIEW_WORK)/bad_check.log || \
	  (echo "view check missed a fault of the bad views"; cat $(VIEW_WORK)/bad_check.log; exit 1)
	@echo "view check fails the bad views as it should"

views: views-check-bad abstract-check model-check $(VIEW_FILES)
	@$(call check_views,$(VIEW_FILES),$(VIEW_STEM).lef)
	@ls -l $(VIEW_FILES) | awk '{ printf "%12d  %s\n", $$5, $$NF }'

.PHONY: views views-check-bad
