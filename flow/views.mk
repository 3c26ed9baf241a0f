# HAND-OFF VIEWS
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_STEM := $(VIEWS_DIR)/$(DESIGN)
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := slow typ fast
VIEW_LIBS_slow := $(SLOW_LIB_FILES)
VIEW_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(MACRO)_typ_1p20V_25C.lib
VIEW_LIBS_fast := $(FAST_LIB_FILES)

# MODES
# Each sign-off mode has its flat constraints and its models. The views'
# own files are read after the mode's constraints in the model and check
# sessions alone. They stay out of constraints/*.sdc, which synthesis and
# every layout stage stamp, so the layout does not change with them.
VIEW_MODES := func shift capture mbist
VIEW_MODEL_MODES := func shift capture mbist
RESET_PORTS := rst_core_n apb_rst_n trst_n
VIEW_EXTRA_func := constraints/views/resets.sdc
VIEW_EXTRA_mbist := constraints/views/resets.sdc
VIEW_EXTRA_shift := constraints/views/scan_enable.sdc
VIEW_EXTRA_capture :=

# In the test modes the reset synchronizers are bypassed, so the writer's
# setup and hold on the reset pins are their recovery and removal.
VIEW_RETYPED_MODES := shift capture

# The memory test's models equal the functional ones table for table, so
# they stay in the work folder and the chip uses func's (model-same below).
VIEW_SHARED_MODES := mbist
model_file = $(if $(filter $(1),$(VIEW_SHARED_MODES)),$(VIEW_WORK)/$(DESIGN),$(VIEW_STEM))_$(1)_$(2).lib

VIEW_MODELS := $(foreach mode,$(filter-out $(VIEW_SHARED_MODES),$(VIEW_MODEL_MODES)),$(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(mode)_$(corner).lib))
VIEW_ALL_MODELS := $(foreach mode,$(VIEW_MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(call model_file,$(mode),$(corner))))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_STEM)_$(mode).sdc)
VIEW_FILES := $(VIEW_STEM).gds $(VIEW_STEM).lef $(VIEW_MODELS) $(VIEW_SDCS) \
              $(VIEW_STEM).v $(VIEW_STEM).spef $(VIEW_STEM)_scan_chains.csv

$(HASH_DIR)/views.settings: FORCE
	@mkdir -p $(@D)
	@echo "$(foreach corner,$(VIEW_CORNERS),$(corner): $(VIEW_LIBS_$(corner)) |) $(TECH_LEF) $(CELL_LEFS) | $(MODE_SDC) |\
	  $(foreach mode,$(VIEW_MODEL_MODES),$(mode): $(VIEW_EXTRA_$(mode)) |) $(RESET_PORTS) | $(VIEW_RETYPED_MODES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

VIEW_INPUTS := $(HASH_DIR)/views.settings $(call stamps,flow/views.tcl $(FLOW_DIR)/6_final.odb $(FINAL_SPEF))
VIEW_RUN = STAGE_IN=$(FLOW_DIR)/6_final.odb $(LAYOUT_RUN) flow/views.tcl

# ABSTRACT
$(VIEW_STEM).lef: $(VIEW_INPUTS) $(call stamps,$(SDC_FILES))
	@mkdir -p $(VIEWS_DIR)/logs
	CORNER=slow CORNER_LIB_FILES="$(VIEW_LIBS_slow)" SPEF=$(SPEF_slow) VIEW_SDC=$(MODE_SDC) LEF_OUT=$@ \
	  $(VIEW_RUN) > $(VIEWS_DIR)/logs/abstract.log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1)

# CONSTRAINTS
# The models read each mode's written constraints without the inputs'
# driving cells, which the model would add to every arc from a clock port.
# $(1) is the mode.
define mode_constraints
$(VIEW_STEM)_$(1).sdc: $(VIEW_INPUTS) $(call stamps,$(SDC_FILES))
	@mkdir -p $(VIEWS_DIR)/logs
	CORNER=slow CORNER_LIB_FILES="$(VIEW_LIBS_slow)" SPEF=$(SPEF_slow) VIEW_SDC=constraints/$(1).sdc SDC_OUT=$$@ \
	  $$(VIEW_RUN) > $(VIEWS_DIR)/logs/sdc_$(1).log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/sdc_$(1).log; exit 1)

$(VIEW_WORK)/model_$(1).sdc: $(call stamps,$(VIEW_STEM)_$(1).sdc)
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $(VIEW_STEM)_$(1).sdc > $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call mode_constraints,$(mode))))

# TIMING MODELS
# Each corner takes its own parasitics. The writer keeps the zero-slew
# delay of each input's own wire at every slew of its tables, where the
# block's late wire delay grows with the slew (up to 40 ps on scan_in[0]
# at the slow corner). A second session measures that growth at each slew
# of the tables, and the tables take it before the reset arcs are retyped.
# $(1) is the mode, $(2) the corner.
MODEL_RUN = CORNER_LIB_FILES="$(VIEW_LIBS_$(2))" SPEF=$(SPEF_$(2)) VIEW_SDC=$(VIEW_WORK)/model_$(1).sdc \
  VIEW_EXTRA_SDC="$(VIEW_EXTRA_$(1))" STAGE_IN=$(FLOW_DIR)/6_final.odb $(LAYOUT_RUN)

define mode_model
$(call model_file,$(1),$(2)): $(VIEW_INPUTS) \
  $(call stamps,$(VIEW_WORK)/model_$(1).sdc $(VIEW_EXTRA_$(1)) $(SPEF_slow) $(SPEF_fast) flow/retype_resets.py \
  flow/model_slews.py flow/model_slews.tcl)
	@mkdir -p $(VIEWS_DIR)/logs
	CORNER=$(2) CORNER_LIB_FILES="$(VIEW_LIBS_$(2))" SPEF=$(SPEF_$(2)) VIEW_SDC=$(VIEW_WORK)/model_$(1).sdc \
	  VIEW_EXTRA_SDC="$(VIEW_EXTRA_$(1))" LIBRARY_NAME=$(DESIGN)_$(1)_$(2) LIB_OUT=$(VIEW_WORK)/written_$(1)_$(2).lib \
	  $$(VIEW_RUN) > $(VIEWS_DIR)/logs/model_$(1)_$(2).log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/model_$(1)_$(2).log; exit 1)
	python3 flow/model_slews.py --lib $(VIEW_WORK)/written_$(1)_$(2).lib --ports $(VIEW_WORK)/slews_$(1)_$(2).txt
	PORT_SLEWS=$(VIEW_WORK)/slews_$(1)_$(2).txt SLEW_SHIFTS=$(VIEW_WORK)/shifts_$(1)_$(2).txt $$(call MODEL_RUN,$(1),$(2)) \
	  flow/model_slews.tcl > $(VIEWS_DIR)/logs/slews_$(1)_$(2).log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/slews_$(1)_$(2).log; exit 1)
	python3 flow/model_slews.py --lib $(VIEW_WORK)/written_$(1)_$(2).lib --shifts $(VIEW_WORK)/shifts_$(1)_$(2).txt \
	  -o $(VIEW_WORK)/corrected_$(1)_$(2).lib
	$(if $(filter $(1),$(VIEW_RETYPED_MODES)),python3 flow/retype_resets.py --pins $(RESET_PORTS) -o $$@ \
	  $(VIEW_WORK)/corrected_$(1)_$(2).lib,cp $(VIEW_WORK)/corrected_$(1)_$(2).lib $$@)
endef
$(foreach mode,$(VIEW_MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call mode_model,$(mode),$(corner)))))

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

# The views are written from release 1.3's layout, which the start check
# holds to its sums first.
views: start-check views-check-bad abstract-check model-check $(VIEW_FILES)
	@$(call check_views,$(VIEW_FILES),$(VIEW_STEM).lef)
	@ls -l $(VIEW_FILES) | awk '{ printf "%12d  %s\n", $$5, $$NF }'

.PHONY: views views-check-bad
