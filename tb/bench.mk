# TESTBENCH
BENCH_DIR ?= build/tb
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_PKG ?= tb/gce_tb_pkg.sv
BENCH_PERIOD_NS ?= 8.5
BENCH_JOBS ?= 4

# The sign-off build takes the macro model from its configuration and makes the kit cells from Liberty.
# This build names both itself, so the order matters: the package that the macro model imports comes first.
BENCH_SOURCES = $(BENCH_PKG) tb/gce_tb_cells.sv tb/RM_IHPSG13_2P_512x16_c2_bm_bist.sv $(BENCH_RTL) \
                tb/icefish_gce_tb.sv

BENCH_FLAGS = --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps --top-module icefish_gce_tb \
              --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
              -Wno-TIMESCALEMOD -Wno-ZERODLY -Irtl

BENCH_PROGRAM = $(BENCH_DIR)/obj/bench

$(BENCH_PROGRAM): $(BENCH_SOURCES) design.json tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o bench $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; echo "bench build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# Each run gets the plusargs of design.json, with the period added last as at sign-off.
.PHONY: bench cases-check
bench: $(BENCH_PROGRAM)
	@python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(BENCH_DIR)/runs.txt
	@failed=0; total=0; \
	printf '%-16s %-6s %8s  %s\n' run result cpu_s figures; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/^test=//'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  $(BENCH_PROGRAM) +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  last=$$(grep -v '^- \|^FIGURE \|^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log | tail -n 1); \
	  figures=$$(sed -n 's/^FIGURE //p' $$log | tr '\n' ' '); \
	  printf '%-16s %-6s %8s  %s\n' $$name $$result "$${cpu:-?}" "$$figures"; \
	  total=$$(awk "BEGIN { print $$total + $${cpu:-0} }"); \
	done < $(BENCH_DIR)/runs.txt; \
	echo "cpu time of all runs: $$total s"; \
	if [ $$failed -ne 0 ]; then echo "$$failed runs failed, logs in $(BENCH_DIR)"; exit 1; fi

cases-check:
	python3 model/gce_model.py --selftest
	python3 tests/cases/gen_cases.py --check

# FOUR-STATE RUNS
# The same runs in the simulator, from unknown registers, with the kit cell
# models and the macro model named here. A run passes on exit 0 with BENCH
# PASS as its last bench line.
BENCH_4STATE_DIR ?= build/tb/four_state

bench-4state: tb/bench.mk design.json
	@mkdir -p $(BENCH_4STATE_DIR)
	@python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(BENCH_4STATE_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/^test=//'); \
	  log=$(BENCH_4STATE_DIR)/run.$$name.log; \
	  $(SIM_RUN) $(BENCH_SOURCES) --top icefish_gce_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  last=$$(grep -v '^[a-z]*: warning\|^FIGURE \|^[[:space:]]*$$' $$log | grep -v ': warning: ' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-16s %-6s %s\n' $$name $$result "$$(sed -n 's/^FIGURE //p' $$log | tr '\n' ' ')"; \
	done < $(BENCH_4STATE_DIR)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "$$failed four-state runs failed, logs in $(BENCH_4STATE_DIR)"; exit 1; fi

.PHONY: bench-4state
