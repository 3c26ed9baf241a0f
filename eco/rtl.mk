# PATCHED SOURCES
# A patch must apply exactly as written, without fuzz or offset. Anything
# else means the frozen file has moved under it, and the copy is refused.
# A copy is written only under the revision's folder, because the rule
# removes its target first and must never reach a frozen file.
define apply_patch
	$(if $(filter $(ECO_DIR)/%,$@),,$(error $@ lies outside $(ECO_DIR), so it is not written from $(2)))
	@mkdir -p $(@D)
	@rm -f $@ $@.new
	@patch -F0 -N -r - -o - $(1) $(2) > $@.new 2> $@.log \
	  || { cat $@.log; rm -f $@.new; echo "$(2) does not apply to $(1)"; exit 1; }
	@if grep -v '^patching file' $@.log; then rm -f $@.new; echo "$(2) does not apply cleanly to $(1)"; exit 1; fi
	@mv $@.new $@
	@echo "$@: $(1) with $(2)"
endef

$(ECO_RTL_DIR)/gce_tap.sv: rtl/gce_tap.sv eco/gce_tap.patch
	$(call apply_patch,rtl/gce_tap.sv,eco/gce_tap.patch)

$(ECO_TB_PKG): tb/gce_tb_pkg.sv eco/gce_tb_pkg.patch
	$(call apply_patch,tb/gce_tb_pkg.sv,eco/gce_tb_pkg.patch)

# DESIGN FILE
$(ECO_DESIGN): design.json $(ECO_RTL_DIR)/gce_tap.sv $(ECO_TB_PKG)
	@python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  swap = dict(zip(sys.argv[1::2], sys.argv[2::2])); \
	  missing = set(swap) - set(design["files"] + design["bench"]["files"]); \
	  missing and sys.exit("design.json names no " + " ".join(sorted(missing))); \
	  design["files"] = [swap.get(name, name) for name in design["files"]]; \
	  design["bench"]["files"] = [swap.get(name, name) for name in design["bench"]["files"]]; \
	  print(json.dumps(design, indent=2))' \
	  rtl/gce_tap.sv $(ECO_RTL_DIR)/gce_tap.sv tb/gce_tb_pkg.sv $(ECO_TB_PKG) > $@
	@echo "$@: design.json with $(ECO_RTL_DIR)/gce_tap.sv and $(ECO_TB_PKG)"

# SYNTHESIS
eco-synth: $(ECO_RTL_DIR)/gce_tap.sv
	@$(ECO_MAKE) synth
	@test -s $(ECO_SYNTH_DIR)/synth.v && test -d $(ECO_SYNTH_DIR)/stages \
	  || { echo "eco-synth: no netlist or stages in $(ECO_SYNTH_DIR)"; exit 1; }
	@echo "eco-synth: $(ECO_SYNTH_DIR)/synth.v from $(ECO_RTL_DIR)/gce_tap.sv"

# TESTBENCH
# Both IDCODE values are built from the fields, not read from the patches,
# so a patch that writes a wrong value fails the cross runs.
PART_NUMBER := 0x1CEF
idcode = $(shell printf '%08x' $$(( ($(1) << 28) | ($(PART_NUMBER) << 12) | ($(ECO_MANUFACTURER) << 1) | 1 )))
RELEASE_IDCODE := $(call idcode,1)
ECO_IDCODE := $(call idcode,$(ECO_VERSION))

ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
CROSS_RUNS := resets mbist_pass

eco-bench: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BENCH_DIR)/rev2 BENCH_RTL="$(ECO_BENCH_RTL)" BENCH_PKG=$(ECO_TB_PKG)
	@$(MAKE) --no-print-directory eco-bench-cross

# A source of one release with the package of the other must fail on the
# IDCODE alone, reading the RTL's value where the package expects its own.
# The bench exits 0 after a failed run, so its closing line is what counts.
eco-bench-cross: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory $(ECO_BENCH_DIR)/cross_rtl/obj/bench \
	  BENCH_DIR=$(ECO_BENCH_DIR)/cross_rtl BENCH_RTL="$(ECO_BENCH_RTL)"
	@$(MAKE) --no-print-directory $(ECO_BENCH_DIR)/cross_package/obj/bench \
	  BENCH_DIR=$(ECO_BENCH_DIR)/cross_package BENCH_PKG=$(ECO_TB_PKG)
	@wrong=0; \
	printf '%-14s %-4s %-8s %-11s %-5s %-6s %-7s %s\n' bench rtl package run exit errors result message; \
	for bench in "cross_rtl 1.2 1.1 $(ECO_IDCODE) $(RELEASE_IDCODE)" "cross_package 1.1 1.2 $(RELEASE_IDCODE) $(ECO_IDCODE)"; do \
	  set -- $$bench; \
	  for run in $(CROSS_RUNS); do \
	    log=$(ECO_BENCH_DIR)/$$1/run.$$run.log; \
	    $(ECO_BENCH_DIR)/$$1/obj/bench +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	    code=$$?; \
	    last=$$(grep -v '^- \|^FIGURE \|^[[:space:]]*$$' $$log | tail -n 1); \
	    errors=$$(echo "$$last" | sed -n "s/^BENCH FAIL: \([0-9]*\) errors in run $$run$$/\1/p"); \
	    others=$$(grep '^BENCH FAIL [0-9.]* ns: ' $$log | grep -vc 'tdo: IDCODE '); \
	    message=$$(grep -m 1 -o "tdo: IDCODE .* read 0x$$4, expected 0x$$5" $$log); \
	    if [ $$code -eq 0 ] && [ -n "$$errors" ] && [ $$others -eq 0 ] && [ -n "$$message" ]; then \
	      result=fails; \
	    else \
	      result=WRONG; wrong=$$((wrong + 1)); \
	    fi; \
	    printf '%-14s %-4s %-8s %-11s %-5s %-6s %-7s %s\n' $$1 $$2 $$3 $$run $$code "$${errors:--}" $$result \
	      "$${message:-no IDCODE failure reading 0x$$4}"; \
	  done; \
	done; \
	if [ $$wrong -ne 0 ]; then echo "$$wrong cross runs did not fail on the IDCODE alone, logs in $(ECO_BENCH_DIR)"; exit 1; fi
	@echo "cross runs: every one fails on the IDCODE"

.PHONY: eco-synth eco-bench eco-bench-cross
