# HOLD AND POWER BREAKDOWN
# Sign-off's power by part of the design, and the hold cells by the step that
# placed them and by the class of pin that their chains end on, with the hold
# each class needs without them. The inputs are read as they stand and are no
# prerequisites, so that the breakdown never rebuilds the layout it describes.
BREAKDOWN_FLOW ?= $(FLOW_DIR)
BREAKDOWN_SIGNOFF ?= build/signoff/$(DESIGN)
BREAKDOWN_DIR ?= $(BREAKDOWN_FLOW)/breakdown

BREAKDOWN_LISTS = $(addprefix $(BREAKDOWN_FLOW)/,4_1_cts.hold_cells 5_1_grt.hold_cells 5_3_eco.hold_cells)
BREAKDOWN_INPUTS = $(addprefix $(BREAKDOWN_FLOW)/,6_final.def 6_final.odb 6_final_slow.spef 6_final_fast.spef) \
  $(BREAKDOWN_LISTS) $(BREAKDOWN_SIGNOFF)/report.json $(BREAKDOWN_SIGNOFF)/power/instances.tsv
BREAKDOWN = python3 scripts/breakdown.py --lef $(CELL_LEFS) --def $(BREAKDOWN_FLOW)/6_final.def

breakdown: breakdown-bad
	@mkdir -p $(BREAKDOWN_DIR)/logs

# power by part
	$(BREAKDOWN) power --hold-cells $(BREAKDOWN_LISTS) --report $(BREAKDOWN_SIGNOFF)/report.json \
	  --instances $(BREAKDOWN_SIGNOFF)/power/instances.tsv --out $(BREAKDOWN_DIR) --text $(BREAKDOWN_DIR)/power.txt

# hold cells by step
	$(BREAKDOWN) steps --hold-cells $(BREAKDOWN_LISTS) --instances $(BREAKDOWN_SIGNOFF)/power/instances.tsv \
	  --out $(BREAKDOWN_DIR) --text $(BREAKDOWN_DIR)/steps.txt

# chain ends and their hold timing
	$(BREAKDOWN) endpoints --hold-cells $(BREAKDOWN_LISTS) -o $(BREAKDOWN_DIR)/chain_ends.tsv
	STAGE_IN=$(BREAKDOWN_FLOW)/6_final.odb SPEF_SLOW=$(BREAKDOWN_FLOW)/6_final_slow.spef \
	  SPEF_FAST=$(BREAKDOWN_FLOW)/6_final_fast.spef HOLD_LISTS="$(BREAKDOWN_LISTS)" \
	  ENDPOINTS=$(BREAKDOWN_DIR)/chain_ends.tsv TIMING=$(BREAKDOWN_DIR)/hold_timing.tsv \
	  $(LAYOUT_RUN) scripts/hold_endpoints.tcl > $(BREAKDOWN_DIR)/logs/hold_endpoints.log 2>&1 \
	  || (tail -20 $(BREAKDOWN_DIR)/logs/hold_endpoints.log; exit 1)
	@grep -h "^hold endpoints:" $(BREAKDOWN_DIR)/logs/hold_endpoints.log

# hold cells by endpoint class
	$(BREAKDOWN) classes --hold-cells $(BREAKDOWN_LISTS) --instances $(BREAKDOWN_SIGNOFF)/power/instances.tsv \
	  --timing $(BREAKDOWN_DIR)/hold_timing.tsv --out $(BREAKDOWN_DIR) --text $(BREAKDOWN_DIR)/classes.txt

# summary
	@{ echo "Hold and power breakdown"; echo; \
	  echo "flow build: $(BREAKDOWN_FLOW)"; echo "sign-off:   $(BREAKDOWN_SIGNOFF)"; \
	  echo "final DEF sha256: `sha256sum < $(BREAKDOWN_FLOW)/6_final.def | cut -d' ' -f1`"; echo; \
	  cat $(BREAKDOWN_DIR)/power.txt $(BREAKDOWN_DIR)/steps.txt $(BREAKDOWN_DIR)/classes.txt; } > $(BREAKDOWN_DIR)/breakdown.txt
	@cat $(BREAKDOWN_DIR)/breakdown.txt

# The power sum must fail on a table without the row of one bank, and the
# step count on a routed repair list that names a cell the DEF lacks.
BREAKDOWN_BAD := $(BREAKDOWN_DIR)/bad
BREAKDOWN_BAD_LISTS = $(filter-out %/5_3_eco.hold_cells,$(BREAKDOWN_LISTS)) $(BREAKDOWN_BAD)/5_3_eco.hold_cells

breakdown-bad: breakdown-inputs
	@mkdir -p $(BREAKDOWN_BAD)
	@awk -F'\t' '$$2 == "$(MACRO)" && !dropped { dropped = 1; next } { print }' \
	  $(BREAKDOWN_SIGNOFF)/power/instances.tsv > $(BREAKDOWN_BAD)/instances.tsv
	@if $(BREAKDOWN) power --hold-cells $(BREAKDOWN_LISTS) --report $(BREAKDOWN_SIGNOFF)/report.json \
	  --instances $(BREAKDOWN_BAD)/instances.tsv --out $(BREAKDOWN_BAD) --text $(BREAKDOWN_BAD)/power.txt \
	  > $(BREAKDOWN_BAD)/power.log 2>&1; then echo "breakdown passed a power table without a bank"; exit 1; fi
	@grep -q "^FAIL power: the parts add up to" $(BREAKDOWN_BAD)/power.log || \
	  (echo "breakdown missed the power of the removed bank"; cat $(BREAKDOWN_BAD)/power.log; exit 1)
	@grep -h "^FAIL" $(BREAKDOWN_BAD)/power.log
	@{ cat $(BREAKDOWN_FLOW)/5_3_eco.hold_cells; echo; echo hold_absent; } | grep . > $(BREAKDOWN_BAD)/5_3_eco.hold_cells
	@if $(BREAKDOWN) steps --hold-cells $(BREAKDOWN_BAD_LISTS) --instances $(BREAKDOWN_SIGNOFF)/power/instances.tsv \
	  --out $(BREAKDOWN_BAD) --text $(BREAKDOWN_BAD)/steps.txt > $(BREAKDOWN_BAD)/steps.log 2>&1; then \
	  echo "breakdown passed a hold list with a cell that the DEF lacks"; exit 1; fi
	@grep -q "^FAIL steps: the steps add up to [0-9]* hold cells, the hold-area check counts" $(BREAKDOWN_BAD)/steps.log || \
	  (echo "breakdown missed the hold cell that the DEF lacks"; cat $(BREAKDOWN_BAD)/steps.log; exit 1)
	@grep -h "^FAIL" $(BREAKDOWN_BAD)/steps.log
	@echo "breakdown fails the bad power table and the bad hold list as it should"

breakdown-inputs:
	@for file in $(BREAKDOWN_INPUTS); do \
	  test -s $$file || { echo "breakdown: $$file is missing"; exit 1; }; done

.PHONY: breakdown breakdown-bad breakdown-inputs
