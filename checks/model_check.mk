# TIMING MODEL CHECK
# Every arc of each corner's model against the block's own timing of the
# same paths, with the parasitics and constraints the model was written
# from. Differences over 10 ps fail unless a derate or a port's exception
# accounts for them.
MODEL_CHECK_DIR := $(VIEW_WORK)/model_check
MODEL_TIMES := $(foreach corner,$(VIEW_CORNERS),$(MODEL_CHECK_DIR)/block_$(corner).txt)
MODEL_CHECK = python3 checks/model_check.py --sdc $(VIEW_WORK)/model.sdc

# $(1) is the corner.
define model_times
$(MODEL_CHECK_DIR)/block_$(1).txt: $(HASH_DIR)/views.settings \
  $(call stamps,checks/model_check.tcl $(FLOW_DIR)/6_final.odb $(SPEF_$(1)) $(VIEW_WORK)/model.sdc)
	@mkdir -p $$(@D)
	CORNER_LIB_FILES="$(VIEW_LIBS_$(1))" STAGE_IN=$(FLOW_DIR)/6_final.odb SPEF=$(SPEF_$(1)) \
	  MODEL_SDC=$(VIEW_WORK)/model.sdc BLOCK_TIMES=$$@ $$(LAYOUT_RUN) checks/model_check.tcl \
	  > $$(@D)/block_$(1).log 2>&1 || (tail -20 $$(@D)/block_$(1).log; exit 1)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_times,$(corner))))

model-check: model-check-bad $(MODEL_TIMES) $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).lib)
	@$(MODEL_CHECK) --report $(MODEL_CHECK_DIR)/model_check.rpt \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEW_STEM)_$(corner).lib $(MODEL_CHECK_DIR)/block_$(corner).txt)

# The check must fail on exactly one arc of a typical model whose rising
# setup of apb_psel is 100 ps late.
model-check-bad: $(MODEL_CHECK_DIR)/block_typ.txt $(VIEW_STEM)_typ.lib
	@python3 tests/cases/model/make_bad.py --lib $(VIEW_STEM)_typ.lib --pin apb_psel --related apb_clk \
	  --type setup_rising --table rise_constraint --add 0.1 -o $(MODEL_CHECK_DIR)/bad_typ.lib
	@if $(MODEL_CHECK) --report $(MODEL_CHECK_DIR)/bad_check.rpt --corner typ $(MODEL_CHECK_DIR)/bad_typ.lib $< \
	  > $(MODEL_CHECK_DIR)/bad_check.log 2>&1; then echo "model check passed a bad model"; exit 1; fi
	@test `grep -c "^FAIL typ " $(MODEL_CHECK_DIR)/bad_check.log` -eq 1 \
	  && grep -q "^FAIL typ apb_psel apb_clk setup_rise rise model" $(MODEL_CHECK_DIR)/bad_check.log || \
	  (echo "model check missed the late setup or failed another arc"; cat $(MODEL_CHECK_DIR)/bad_check.log; exit 1)
	@grep "^FAIL typ " $(MODEL_CHECK_DIR)/bad_check.log
	@echo "model check fails the bad model as it should"

.PHONY: model-check model-check-bad
