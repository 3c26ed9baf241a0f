# PROTOCOL MODELS
MODEL_DIR := build/model
MODELS := messages pipeline
RUMUR := rumur
MODEL_CC := cc -O2 -mcx16 -pthread
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

.PHONY: model model-bad

model: $(patsubst %,$(MODEL_DIR)/%.pass,$(MODELS))

# A run passes only when the verifier ends by itself and says that it
# explored the whole state space without an error. Unhit covers count as errors.
$(MODEL_DIR)/%.pass: protocol/%.m protocol/model.mk
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^[[:space:]]*No error found\.' $(MODEL_DIR)/$*.log \
	    || ! grep -q '^State Space Explored:' $(MODEL_DIR)/$*.log; then \
	  tail -n 40 $(MODEL_DIR)/$*.log; \
	  echo "$*: FAIL (exit $$status), see $(MODEL_DIR)/$*.log"; exit 1; \
	fi
	@echo "$*: $$(grep -A2 '^State Space Explored:' $(MODEL_DIR)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')" | tee $@

# BAD VARIANTS
# Each sed script under protocol/bad/MODEL/ breaks one rule of that model.
# A variant passes only when its run ends with the expected error and the
# trace holds the expected step.
BAD_VARIANTS := $(patsubst protocol/bad/%.sed,%,$(sort $(wildcard protocol/bad/*/*.sed)))

expect.bist_blocks_fill := deadlock
step.bist_blocks_fill := Rule "BIST start request"
expect.bist_ignores_pending := invariant "an outstanding request names a PENDING slot with its tile" failed
step.bist_ignores_pending := Rule "BIST ends"
expect.surplus_frees := invariant "an outstanding request names a PENDING slot with its tile" failed
step.surplus_frees := Rule "DMA sends a beat", last: true
expect.discard_ends_at_length := invariant "an outstanding request names a PENDING slot with its tile" failed
step.discard_ends_at_length := Rule "DMA starts a stray packet"
expect.barred_never_reset := deadlock
step.barred_never_reset := Rule "DMA stops without tlast"
expect.no_core_reset := deadlock
step.no_core_reset := Rule "DMA loses a request"
expect.reset_keeps_dma := invariant "an outstanding request names a PENDING slot with its tile" failed
step.reset_keeps_dma := Rule "core reset"
expect.prefetch_ignores_pins := a window reads only the tile it named
step.prefetch_ignores_pins := Rule "edge held, request"
expect.check_stage_unprotected := a window reads only the tile it named
step.check_stage_unprotected := Rule "edge, no coordinate, request"
expect.over_bound := liveness property "the pipe empties and every fill settles" violated
step.over_bound := Rule "edge, coordinate"

model-bad: $(patsubst %,$(MODEL_DIR)/bad/%.pass,$(BAD_VARIANTS))

# One thread keeps the search order, and with it the counterexample, the
# same from run to run. The verifier exits with 1 when it finds an error.
define run_bad_variant
@mkdir -p $(@D)
@if [ -z '$(expect.$*)' ]; then echo "$*: no expected error in protocol/model.mk"; exit 1; fi
sed -f $< $(word 2,$^) > $(@D)/$*.m
@if cmp -s $(@D)/$*.m $(word 2,$^); then echo "$*: the sed script changed nothing"; exit 1; fi
$(RUMUR) --quiet --threads 1 --output $(@D)/$*.c $(@D)/$*.m
$(MODEL_CC) -o $(@D)/$* $(@D)/$*.c
@rm -f $@
@status=0; timeout $(MODEL_TIMEOUT) $(@D)/$* > $(@D)/$*.log 2>&1 || status=$$?; \
if [ $$status -ne 1 ] || ! grep -qF '$(expect.$*)' $(@D)/$*.log \
    || ! grep -qF '$(step.$*)' $(@D)/$*.log; then \
  tail -n 40 $(@D)/$*.log; \
  echo "$*: FAIL (exit $$status), expected: $(expect.$*)"; exit 1; \
fi
@echo '$*: $(expect.$*)' | tee $@
endef

$(MODEL_DIR)/bad/messages/%.pass: protocol/bad/messages/%.sed protocol/messages.m protocol/model.mk
	$(run_bad_variant)

$(MODEL_DIR)/bad/pipeline/%.pass: protocol/bad/pipeline/%.sed protocol/pipeline.m protocol/model.mk
	$(run_bad_variant)
