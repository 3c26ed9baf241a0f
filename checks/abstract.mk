# ABSTRACT CHECK
# Every signal pin of the LEF must have the shapes of its port in the final
# DEF, and every supply pin the TopMetal1 taps of the grid, with the sign-off
# supply sources on them.
ABSTRACT_CHECK = python3 checks/abstract_check.py --def $(FLOW_DIR)/6_final.def --sources signoff/$(DESIGN).toml --lef

abstract-check: abstract-check-bad $(VIEW_STEM).lef $(FLOW_DIR)/6_final.def
	@$(ABSTRACT_CHECK) $(VIEW_STEM).lef

# The check must fail on a LEF with tdo moved to Metal3 and on one without a
# VSS tap, and name only that pin.
abstract-check-bad: $(VIEW_STEM).lef $(FLOW_DIR)/6_final.def
	@mkdir -p $(VIEW_WORK)
	@python3 tests/cases/abstract/make_bad.py --lef $(VIEW_STEM).lef --pin tdo --layer Metal3 -o $(VIEW_WORK)/abstract_layer.lef
	@python3 tests/cases/abstract/make_bad.py --lef $(VIEW_STEM).lef --pin VSS --drop-port -o $(VIEW_WORK)/abstract_tap.lef
	@for case in layer tap; do \
	  if $(ABSTRACT_CHECK) $(VIEW_WORK)/abstract_$$case.lef > $(VIEW_WORK)/abstract_$$case.log 2>&1; then \
	    echo "abstract check passed a bad LEF ($$case)"; exit 1; fi; \
	done
	@test "$$(grep -c '^FAIL' $(VIEW_WORK)/abstract_layer.log)" -eq 1 && \
	  grep -q '^FAIL pin tdo layer Metal3 in the LEF, Metal2 in the DEF' $(VIEW_WORK)/abstract_layer.log || \
	  (echo "abstract check missed the pin on a wrong layer"; cat $(VIEW_WORK)/abstract_layer.log; exit 1)
	@grep -q '^FAIL pin VSS missing TopMetal1 ' $(VIEW_WORK)/abstract_tap.log && \
	  ! grep '^FAIL' $(VIEW_WORK)/abstract_tap.log | grep -qv ' VSS ' || \
	  (echo "abstract check missed the missing VSS tap"; cat $(VIEW_WORK)/abstract_tap.log; exit 1)
	@echo "abstract check fails the bad LEF as it should"

.PHONY: abstract-check abstract-check-bad
