# TIMING MODEL CHECK
# Every arc of each model against the block's own timing of the same path,
# with the parasitics and constraints that the model was written from, by
# arc type. Differences over 10 ps fail unless a delay arc meets the block
# without the derates.
MODEL_CHECK_DIR := $(VIEW_WORK)/model_check
MODEL_CHECK = python3 checks/model_check.py
MODEL_RULES_func := --no-arcs $(RESET_PORTS)
MODEL_RULES_mbist := --no-arcs $(RESET_PORTS)
MODEL_RULES_shift := --recovery $(RESET_PORTS)
MODEL_RULES_capture := --recovery $(RESET_PORTS)

# $(1) is the mode and $(2) the corner.
define model_times
$(MODEL_CHECK_DIR)/block_$(1)_$(2).txt: $(HASH_DIR)/views.settings \
  $(call stamps,checks/model_check.tcl $(FLOW_DIR)/6_final.odb $(SPEF_slow) $(SPEF_fast) $(VIEW_WORK)/model_$(1).sdc $(VIEW_EXTRA_$(1)))
	@mkdir -p $$(@D)
	CORNER_LIB_FILES="$(VIEW_LIBS_$(2))" STAGE_IN=$(FLOW_DIR)/6_final.odb SPEF=$(SPEF_$(2)) \
	  MODEL_SDC=$(VIEW_WORK)/model_$(1).sdc VIEW_EXTRA_SDC="$(VIEW_EXTRA_$(1))" BLOCK_TIMES=$$@ \
	  $$(LAYOUT_RUN) checks/model_check.tcl > $$(@D)/block_$(1)_$(2).log 2>&1 || (tail -20 $$(@D)/block_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(VIEW_MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_times,$(mode),$(corner)))))

# TABLE CORNERS
# The same timing at the ends of each model's table indexes, taken from the
# model: every port's lowest and highest slew or load. $(1) is the mode and
# $(2) the corner.
define corner_times
$(MODEL_CHECK_DIR)/points_$(1)_$(2).txt: $(call stamps,$(call model_file,$(1),$(2)) checks/model_points.py checks/model_check.py)
	@mkdir -p $$(@D)
	python3 checks/model_points.py --lib $(call model_file,$(1),$(2)) -o $$@

$(MODEL_CHECK_DIR)/corners_$(1)_$(2).txt: $(HASH_DIR)/views.settings \
  $(call stamps,checks/model_check.tcl $(FLOW_DIR)/6_final.odb $(SPEF_slow) $(SPEF_fast) $(VIEW_WORK)/model_$(1).sdc $(VIEW_EXTRA_$(1)) \
  $(MODEL_CHECK_DIR)/points_$(1)_$(2).txt)
	@mkdir -p $$(@D)
	CORNER_LIB_FILES="$(VIEW_LIBS_$(2))" STAGE_IN=$(FLOW_DIR)/6_final.odb SPEF=$(SPEF_$(2)) \
	  MODEL_SDC=$(VIEW_WORK)/model_$(1).sdc VIEW_EXTRA_SDC="$(VIEW_EXTRA_$(1))" BLOCK_TIMES=$$@ \
	  CORNER_POINTS=$(MODEL_CHECK_DIR)/points_$(1)_$(2).txt \
	  $$(LAYOUT_RUN) checks/model_check.tcl > $$(@D)/corners_$(1)_$(2).log 2>&1 || (tail -20 $$(@D)/corners_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(VIEW_MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_times,$(mode),$(corner)))))

# $(1) is the mode.
model_check_mode = $(MODEL_CHECK) --mode $(1) --sdc $(VIEW_WORK)/model_$(1).sdc $(MODEL_RULES_$(1)) \
  --report $(MODEL_CHECK_DIR)/model_check_$(1).rpt \
  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(call model_file,$(1),$(corner)) $(MODEL_CHECK_DIR)/block_$(1)_$(corner).txt \
  $(MODEL_CHECK_DIR)/corners_$(1)_$(corner).txt)

MODEL_TIMES := $(foreach mode,$(VIEW_MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(MODEL_CHECK_DIR)/block_$(mode)_$(corner).txt $(MODEL_CHECK_DIR)/corners_$(mode)_$(corner).txt))

model-check: model-check-bad model-read model-same $(MODEL_TIMES) $(VIEW_ALL_MODELS)
	@faults=0; $(foreach mode,$(VIEW_MODEL_MODES),$(call model_check_mode,$(mode)) || faults=1;) test $$faults -eq 0

# SHARED MODELS
# A mode in VIEW_SHARED_MODES must have func's arcs, table for table, at
# every corner. The check must fail on a copy with one table raised by 1 ps.
MODEL_SAME = python3 checks/model_same.py $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(call model_file,$(1),$(corner)) $(VIEW_STEM)_func_$(corner).lib)

model-same: $(VIEW_ALL_MODELS) $(call stamps,checks/model_same.py)
	@mkdir -p $(MODEL_CHECK_DIR)
	@$(MODEL_BAD) --lib $(call model_file,mbist,slow) --pin apb_psel --related apb_clk --type setup_rising --table rise_constraint \
	  --add 0.001 -o $(MODEL_CHECK_DIR)/bad_same.lib
	@if python3 checks/model_same.py --corner slow $(MODEL_CHECK_DIR)/bad_same.lib $(VIEW_STEM)_func_slow.lib \
	  > $(MODEL_CHECK_DIR)/bad_same.log 2>&1; then echo "model comparison passed a raised table"; exit 1; fi
	@test "$$(grep -c '^FAIL slow ' $(MODEL_CHECK_DIR)/bad_same.log)" -eq 1 && \
	  grep -q "^FAIL slow apb_psel apb_clk setup_rising rise_constraint 1 differs by 1.0 ps" $(MODEL_CHECK_DIR)/bad_same.log || \
	  (echo "model comparison missed the raised table or failed another"; cat $(MODEL_CHECK_DIR)/bad_same.log; exit 1)
	@echo "model comparison fails the raised table as it should"
	@faults=0; $(foreach mode,$(VIEW_SHARED_MODES),$(call MODEL_SAME,$(mode)) || faults=1;) test $$faults -eq 0

# BAD MODELS
# Each must fail on its own fault and on nothing else: a functional model
# that keeps a setup arc on rst_core_n, a shift model whose reset check is
# typed setup, a shift model with one scan_en to scan_out arc 100 ps slow,
# a typical model whose rising setup of apb_psel is 100 ps late, one
# table late at its far corner alone, one output slew table too slow and
# one input pin too heavy.
MODEL_BAD = python3 tests/cases/model/make_bad.py

# $(1) is the case, $(2) the mode, $(3) the corner, $(4) the arguments of
# make_bad.py and $(5) the pattern that every FAIL line must match.
define model_bad_case
$(MODEL_CHECK_DIR)/bad_$(1).ok: $(MODEL_CHECK_DIR)/block_$(2)_$(3).txt $(MODEL_CHECK_DIR)/corners_$(2)_$(3).txt $(call model_file,$(2),$(3)) \
  $(call stamps,checks/model_check.py tests/cases/model/make_bad.py)
	@rm -f $$@
	@$(MODEL_BAD) --lib $(call model_file,$(2),$(3)) $(4) -o $(MODEL_CHECK_DIR)/bad_$(1).lib
	@if $(MODEL_CHECK) --mode $(2) --sdc $(VIEW_WORK)/model_$(2).sdc $(MODEL_RULES_$(2)) --report $(MODEL_CHECK_DIR)/bad_$(1).rpt \
	  --corner $(3) $(MODEL_CHECK_DIR)/bad_$(1).lib $(MODEL_CHECK_DIR)/block_$(2)_$(3).txt \
	  $(MODEL_CHECK_DIR)/corners_$(2)_$(3).txt > $(MODEL_CHECK_DIR)/bad_$(1).log 2>&1; then \
	  echo "model check passed the bad model $(1)"; exit 1; fi
	@grep -q "^FAIL $(2) $(3) " $(MODEL_CHECK_DIR)/bad_$(1).log && \
	  ! grep "^FAIL $(2) $(3) " $(MODEL_CHECK_DIR)/bad_$(1).log | grep -Ev "^FAIL $(2) $(3) $(5)" || \
	  (echo "model check missed the fault of the bad model $(1) or failed another arc"; cat $(MODEL_CHECK_DIR)/bad_$(1).log; exit 1)
	@grep "^FAIL $(2) $(3) " $(MODEL_CHECK_DIR)/bad_$(1).log
	@echo "model check fails the bad model $(1) as it should"
	@touch $$@
endef
$(eval $(call model_bad_case,reset_setup,func,slow,--pin rst_core_n --copy-from fill_tvalid --related clk_core --type setup_rising,rst_core_n clk_core setup_rise ))
$(eval $(call model_bad_case,reset_type,shift,slow,--pin rst_core_n --related tck --type recovery_rising --retype setup_rising,rst_core_n ))
$(eval $(call model_bad_case,scan_enable,shift,slow,--pin scan_out[0] --related scan_en --type combinational --late --table cell_rise --add 0.1,scan_out\[0\] scan_en max_comb rise ))
$(eval $(call model_bad_case,setup_late,func,typ,--pin apb_psel --related apb_clk --type setup_rising --table rise_constraint --add 0.1,apb_psel apb_clk setup_rise rise ))

# A functional model whose clock to out_tvalid rises 100 ps late at the
# largest clock slew and load alone. The check at the constraints' slews
# and loads must pass it and the table corners must not.
$(eval $(call model_bad_case,corner_late,func,slow,--pin out_tvalid --related clk_core --type rising_edge --late --table cell_rise --add 0.1 --last,out_tvalid clk_core max_rise rise at input slew 2\.5[0-9]* load 0\.3 ))

$(MODEL_CHECK_DIR)/bad_corner_present.ok: $(MODEL_CHECK_DIR)/bad_corner_late.ok
	@rm -f $@
	@$(MODEL_CHECK) --present-only --mode func --sdc $(VIEW_WORK)/model_func.sdc $(MODEL_RULES_func) \
	  --report $(MODEL_CHECK_DIR)/bad_corner_present.rpt --corner slow $(MODEL_CHECK_DIR)/bad_corner_late.lib \
	  $(MODEL_CHECK_DIR)/block_func_slow.txt $(MODEL_CHECK_DIR)/corners_func_slow.txt > $(MODEL_CHECK_DIR)/bad_corner_present.log 2>&1 || \
	  (echo "the check at the constraints' slews and loads failed the late corner, which it cannot reach"; \
	   cat $(MODEL_CHECK_DIR)/bad_corner_present.log; exit 1)
	@grep "^PASS" $(MODEL_CHECK_DIR)/bad_corner_present.log
	@touch $@

# A functional model whose rising slew at out_tvalid is 100 ps slow at the
# largest load alone.
$(eval $(call model_bad_case,slew_late,func,slow,--pin out_tvalid --related clk_core --type rising_edge --late --table rise_transition --add 0.1 --last,out_tvalid max_transition rise at point p[23] ))

# A functional model whose apb_psel pin is 10 fF heavier than its net.
$(eval $(call model_bad_case,capacitance,func,slow,--pin apb_psel --capacitance 0.01,apb_psel capacitance ))

MODEL_BAD_CASES := reset_setup reset_type scan_enable setup_late corner_late corner_present slew_late capacitance
model-check-bad: $(foreach case,$(MODEL_BAD_CASES),$(MODEL_CHECK_DIR)/bad_$(case).ok)

# OPEN TIMER
# Each model must read in the open timer without a warning. The check must
# fail on a model with one arc related to a pin that does not exist.
OPEN_TIMER := sta
MODEL_READ = $(OPEN_TIMER) -no_init -no_splash -exit checks/model_read.tcl

# $(1) is the model and $(2) the log.
define model_read
  MODEL_LIB=$(1) $(MODEL_READ) > $(2) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] || grep -Eq "^(Warning|Error)" $(2) || ! grep -q "^read .* 1 cell icefish_gce" $(2); then \
    echo "FAIL read $(notdir $(1))"; cat $(2); false; else grep "^read " $(2); fi
endef

model-read: $(VIEW_ALL_MODELS) checks/model_read.tcl
	@mkdir -p $(MODEL_CHECK_DIR)
	@sed '0,/related_pin : "scan_en";/s//related_pin : "scan_enable";/' $(VIEW_STEM)_shift_slow.lib > $(MODEL_CHECK_DIR)/bad_read.lib
	@if ($(call model_read,$(MODEL_CHECK_DIR)/bad_read.lib,$(MODEL_CHECK_DIR)/bad_read.log)) > /dev/null; then \
	  echo "model read passed a model with an arc from a missing pin"; exit 1; fi
	@grep -q "^Warning.* port scan_enable not found" $(MODEL_CHECK_DIR)/bad_read.log || \
	  (echo "model read failed the bad model for another cause"; cat $(MODEL_CHECK_DIR)/bad_read.log; exit 1)
	@echo "model read fails the model with an arc from a missing pin as it should"
	@faults=0; for lib in $(VIEW_ALL_MODELS); do \
	  ($(call model_read,$$lib,$(MODEL_CHECK_DIR)/read_$$(basename $$lib .lib).log)) || faults=1; \
	done; test $$faults -eq 0

.PHONY: model-check model-check-bad model-read model-same
