# NETLISTS
# The layout netlist is written from a stage's database unless GLS_NETLIST
# names one, such as the final netlist of the routed flow.
GLS_DIR := build/gls
GLS_LAYOUT_DIR ?= $(FLOW_DIR)
GLS_STAGE ?= 3_3_stitch
GLS_NETLIST ?= $(GLS_DIR)/layout/$(GLS_STAGE).v
GLS_DEF ?= $(GLS_LAYOUT_DIR)/$(GLS_STAGE).def
GLS_SPEF ?=
GLS_CHAIN_MAP ?= $(GLS_LAYOUT_DIR)/scan_chains.csv
GLS_SYNTH_NETLIST ?= $(SYNTH_DIR)/synth.v
GLS_TB_PKG ?= tb/gce_tb_pkg.sv
GLS_TIMEOUT := 900

CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GLS_MODELS := $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(GLS_TB_PKG) tb/$(MACRO).sv
GLS_BENCH := tb/icefish_gce_tb.sv
GLS_PERIOD := +period_ns=8.5

.PHONY: gls gls-scan-shift gls-scan-shift-bad gls-capture-x gls-capture-x-bad gls-mbist gls-mbist-bad \
        gls-reset-x gls-reset-x-bad gls-power gls-power-bad

gls: gls-scan-shift gls-capture-x gls-mbist gls-reset-x gls-power

# Netlist work is light, so two threads are enough.
$(GLS_DIR)/%: private THREADS = 2

# SIMULATION
# The simulator's own command and options stand in tools/tools.mk.
gls_sim = $(if $(NETLIST_SIM),$(call NETLIST_SIM,$(1),$(2)),$(error NETLIST_SIM is not set in tools/tools.mk))
gls_activity = $(if $(SIM_ACTIVITY),$(call SIM_ACTIVITY,$(1),$(2),$(3)),$(error SIM_ACTIVITY is not set in tools/tools.mk))

# $(1) file list, $(2) top, $(3) plusargs, $(4) log. The exit code and the
# wall time go beside the log, and verdict.py judges both.
define simulate
	@mkdir -p $(dir $(4))
	@echo "simulate $(2) $(strip $(3)) > $(4)"
	@start=$$(date +%s); timeout $(GLS_TIMEOUT) $(call gls_sim,$(1),$(2)) $(3) > $(4) 2>&1; \
	  echo "$$? $$(( $$(date +%s) - start ))" > $(4).rc
endef

# $(1) file list, $(2) files and plusargs to list after the models. The list
# is replaced only when its content changes, so that a run that depends on it
# is redone only then.
define write_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(GLS_MODELS) $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

VERDICT := python3 checks/gls/verdict.py

# LAYOUT NETLIST
$(GLS_DIR)/layout/%.v: $(GLS_LAYOUT_DIR)/%.odb checks/gls/write_netlist.tcl
	@mkdir -p $(@D)
	GLS_DB=$< GLS_NETLIST_OUT=$@ $(LAYOUT_RUN) checks/gls/write_netlist.tcl > $(@D)/$*.log 2>&1 \
	  || (tail -20 $(@D)/$*.log; exit 1)

# SCAN SHIFT
# Every chain of the map shifts its own pattern through in test mode, and
# each bit must leave scan_out after the chain's latency, lockup latches
# included. The bad input is a map in which chain 3 is one flop short.
SCAN_DIR := $(GLS_DIR)/scan

$(SCAN_DIR)/latency.args: $(GLS_CHAIN_MAP) checks/gls/scan_latency.py
	@mkdir -p $(@D)
	python3 checks/gls/scan_latency.py --map $< -o $@

$(SCAN_DIR)/bad_map.csv: $(GLS_CHAIN_MAP) checks/gls/make_bad.py
	@mkdir -p $(@D)
	python3 checks/gls/make_bad.py --map $< --short-chain 3 -o $@

$(SCAN_DIR)/bad_latency.args: $(SCAN_DIR)/bad_map.csv checks/gls/scan_latency.py
	python3 checks/gls/scan_latency.py --map $< -o $@ > /dev/null

gls-scan-shift: gls-scan-shift-bad $(GLS_NETLIST) $(SCAN_DIR)/latency.args
	$(call write_list,$(SCAN_DIR)/shift.f,$(GLS_NETLIST) checks/gls/scan_tb.sv $(strip $(file <$(SCAN_DIR)/latency.args)))
	$(call simulate,$(SCAN_DIR)/shift.f,gls_scan_tb,+mode=shift,$(SCAN_DIR)/shift.log)
	@grep "^chain" $(SCAN_DIR)/shift.log || true
	@$(VERDICT) $(SCAN_DIR)/shift.log --pass-line "GLS PASS"

gls-scan-shift-bad: $(GLS_NETLIST) $(SCAN_DIR)/bad_latency.args
	$(call write_list,$(SCAN_DIR)/bad_shift.f,$(GLS_NETLIST) checks/gls/scan_tb.sv $(strip $(file <$(SCAN_DIR)/bad_latency.args)))
	$(call simulate,$(SCAN_DIR)/bad_shift.f,gls_scan_tb,+mode=shift,$(SCAN_DIR)/bad_shift.log)
	@$(VERDICT) $(SCAN_DIR)/bad_shift.log --pass-line "GLS PASS" --expect-fail "^GLS FAIL .*chain 3: bit"

# CAPTURE
# The chains are loaded by shift, take one capture edge with scan_en at 0
# and are unloaded, and no captured bit may be unknown. The macro outputs
# are unknown throughout, so the read data bypass is what keeps them out.
# The bad input cuts test_mode off everything but the test clock muxes.
gls-capture-x: gls-capture-x-bad $(GLS_NETLIST) $(SCAN_DIR)/latency.args
	$(call write_list,$(SCAN_DIR)/capture.f,$(GLS_NETLIST) checks/gls/scan_tb.sv $(strip $(file <$(SCAN_DIR)/latency.args)))
	$(call simulate,$(SCAN_DIR)/capture.f,gls_scan_tb,+mode=capture,$(SCAN_DIR)/capture.log)
	@grep "^capture:" $(SCAN_DIR)/capture.log || true
	@$(VERDICT) $(SCAN_DIR)/capture.log --pass-line "GLS PASS"

$(SCAN_DIR)/no_bypass.v: $(GLS_NETLIST) checks/gls/make_bad.py checks/gls/netlist.py
	@mkdir -p $(@D)
	python3 checks/gls/make_bad.py --netlist $< --no-test-bypass -o $@

gls-capture-x-bad: $(SCAN_DIR)/no_bypass.v $(SCAN_DIR)/latency.args
	$(call write_list,$(SCAN_DIR)/bad_capture.f,$< checks/gls/scan_tb.sv $(strip $(file <$(SCAN_DIR)/latency.args)))
	$(call simulate,$(SCAN_DIR)/bad_capture.f,gls_scan_tb,+mode=capture,$(SCAN_DIR)/bad_capture.log)
	@$(VERDICT) $(SCAN_DIR)/bad_capture.log --pass-line "GLS PASS" --expect-fail "^GLS FAIL .*captured x"

# MBIST AND RESET
# Both run on the synthesized and on the layout netlist. The bench drives
# test_mode, scan_en and scan_in at 0. The reset check starts from an
# unknown state and applies the resets alone in the bench's order and again
# in reverse, and all together. The core reset first, with the TAP never
# reset, breaks the power-on rule and is a listed miss: its run must still
# show the unknown ready outputs, so that a change of behaviour is seen.
RESET_ORDERS := tap,apb,core,core,apb,tap all
LISTED_RESET_ORDER := core,apb,tap

define netlist_runs
gls-mbist-$(1): $(2)
	$$(call write_list,$(GLS_DIR)/$(1)/bench.f,$(2) $(GLS_BENCH))
	$$(call simulate,$(GLS_DIR)/$(1)/bench.f,icefish_gce_tb,+test=mbist_fault $(GLS_PERIOD),$(GLS_DIR)/$(1)/mbist_fault.log)
	$$(call simulate,$(GLS_DIR)/$(1)/bench.f,icefish_gce_tb,+test=mbist_pass $(GLS_PERIOD),$(GLS_DIR)/$(1)/mbist_pass.log)
	@grep -h "MBIST run\|MBIST fault injected\|MBIST log read" $(GLS_DIR)/$(1)/mbist_fault.log || true
	@$(VERDICT) $(GLS_DIR)/$(1)/mbist_fault.log --pass-line "BENCH PASS"; \
	  fault=$$$$?; $(VERDICT) $(GLS_DIR)/$(1)/mbist_pass.log --pass-line "BENCH PASS" && exit $$$$fault

gls-reset-x-$(1): $(2)
	$$(call write_list,$(GLS_DIR)/$(1)/reset.f,$(2) checks/gls/reset_tb.sv)
	$$(foreach order,$$(RESET_ORDERS),$$(call simulate,$(GLS_DIR)/$(1)/reset.f,gls_reset_tb,+order=$$(order),$(GLS_DIR)/$(1)/reset_$$(subst $$(comma),_,$$(order)).log)$$(newline))
	$$(call simulate,$(GLS_DIR)/$(1)/reset.f,gls_reset_tb,+order=$$(LISTED_RESET_ORDER),$(GLS_DIR)/$(1)/reset_listed.log)
	@failed=0; for order in $(subst $(comma),_,$(RESET_ORDERS)); do \
	  $(VERDICT) $(GLS_DIR)/$(1)/reset_$$$$order.log --pass-line "GLS PASS" || failed=1; \
	done; \
	$(VERDICT) $(GLS_DIR)/$(1)/reset_listed.log --pass-line "GLS PASS" --expect-fail "^GLS FAIL .*_tready is unknown" \
	  && echo "listed miss: the core reset before any TAP reset leaves grid_tready and fill_tready unknown" || failed=1; \
	exit $$$$failed

.PHONY: gls-mbist-$(1) gls-reset-x-$(1)
endef

comma := ,
define newline


endef

$(eval $(call netlist_runs,synth,$(GLS_SYNTH_NETLIST)))
$(eval $(call netlist_runs,layout,$(GLS_NETLIST)))

gls-mbist: gls-mbist-bad gls-mbist-synth gls-mbist-layout

gls-reset-x: gls-reset-x-bad gls-reset-x-synth gls-reset-x-layout

# With +fault=none the macros are whole, so every logged failure is missing.
gls-mbist-bad: $(GLS_SYNTH_NETLIST)
	$(call write_list,$(GLS_DIR)/synth/bench.f,$< $(GLS_BENCH))
	$(call simulate,$(GLS_DIR)/synth/bench.f,icefish_gce_tb,+test=mbist_fault +fault=none $(GLS_PERIOD),$(GLS_DIR)/synth/bad_mbist_fault.log)
	@$(VERDICT) $(GLS_DIR)/synth/bad_mbist_fault.log --pass-line "BENCH PASS" --expect-fail "^BENCH FAIL .*MBIST_LOG"

# The register behind out_tvalid loses its reset.
$(GLS_DIR)/synth/lost_reset.v: $(GLS_SYNTH_NETLIST) checks/gls/make_bad.py checks/gls/netlist.py
	@mkdir -p $(@D)
	python3 checks/gls/make_bad.py --netlist $< --lost-reset out_tvalid -o $@

gls-reset-x-bad: $(GLS_DIR)/synth/lost_reset.v
	$(call write_list,$(GLS_DIR)/synth/bad_reset.f,$< checks/gls/reset_tb.sv)
	$(call simulate,$(GLS_DIR)/synth/bad_reset.f,gls_reset_tb,+order=tap$(comma)apb$(comma)core,$(GLS_DIR)/synth/bad_reset.log)
	@$(VERDICT) $(GLS_DIR)/synth/bad_reset.log --pass-line "GLS PASS" --expect-fail "^GLS FAIL .*out_tvalid is unknown"

# POWER
# The workload from the end of its first output tile to the end of its
# last, and the clean MBIST run of mbist_pass while it holds the store. The
# first simulation finds the window, the second records activity in it, and
# each net's activity is then given to the pins on it. Power is reported on
# the layout at the typical corner with the functional constraints.
POWER_DIR := $(GLS_DIR)/power
POWER_RUNS := workload mbist_pass
POWER_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(MACRO)_typ_1p20V_25C.lib
POWER_SDC := constraints/func.sdc
POWER_SCOPE := gls_power_tb.bench.dut
window_kind_workload := tiles
window_kind_mbist_pass := store

$(POWER_DIR)/power.f: $(GLS_NETLIST) FORCE
	$(call write_list,$@,$(GLS_NETLIST) $(GLS_BENCH) checks/gls/power_tb.sv)

$(POWER_DIR)/%.window: $(POWER_DIR)/power.f $(GLS_NETLIST) $(GLS_MODELS) $(GLS_BENCH) checks/gls/power_tb.sv checks/gls/power_window.py
	$(call simulate,$<,gls_power_tb,+test=$* $(GLS_PERIOD),$(POWER_DIR)/$*.window.log)
	@$(VERDICT) $(POWER_DIR)/$*.window.log --pass-line "BENCH PASS"
	python3 checks/gls/power_window.py --log $(POWER_DIR)/$*.window.log --kind $(window_kind_$*) -o $@

$(POWER_DIR)/%.nets.saif: $(POWER_DIR)/%.window
	$(call simulate,$(POWER_DIR)/power.f,gls_power_tb,+test=$* $(GLS_PERIOD) +stop_ns=$(word 2,$(file <$<)) \
	  $(call gls_activity,$@,$(POWER_SCOPE),$(word 3,$(file <$<))),$(POWER_DIR)/$*.activity.log)
	@$(VERDICT) $(POWER_DIR)/$*.activity.log --pass-line "GLS WINDOW stop [0-9.]+"

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.nets.saif $(POWER_DIR)/%.window checks/gls/saif_pins.py checks/gls/netlist.py
	python3 checks/gls/saif_pins.py --saif $< --netlist $(GLS_NETLIST) --scope $(POWER_SCOPE) \
	  --window $(POWER_DIR)/$*.window -o $@

$(POWER_DIR)/%.power.rpt: $(POWER_DIR)/%.saif $(GLS_DEF) checks/gls/power.tcl
	POWER_DEF=$(GLS_DEF) POWER_SPEF=$(GLS_SPEF) POWER_SAIF=$< POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	  POWER_LIB_FILES="$(POWER_LIB_FILES)" POWER_SDC=$(POWER_SDC) MACRO=$(MACRO) \
	  $(LAYOUT_RUN) checks/gls/power.tcl > $@ 2>&1 || (tail -20 $@; exit 1)

gls-power: gls-power-bad $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.rpt)
	python3 checks/gls/power_compare.py $(foreach run,$(POWER_RUNS),--run $(run) $(POWER_DIR)/$(run).power.rpt $(POWER_DIR)/$(run).window)
	@grep "^supply" $(POWER_DIR)/workload.power.rpt

# The bad input is the simulator's activity before it reaches the pins.
$(POWER_DIR)/bad.power.rpt: $(POWER_DIR)/mbist_pass.nets.saif $(GLS_DEF) checks/gls/power.tcl
	POWER_DEF=$(GLS_DEF) POWER_SPEF=$(GLS_SPEF) POWER_SAIF=$< POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	  POWER_LIB_FILES="$(POWER_LIB_FILES)" POWER_SDC=$(POWER_SDC) MACRO=$(MACRO) \
	  $(LAYOUT_RUN) checks/gls/power.tcl > $@ 2>&1 || (tail -20 $@; exit 1)

gls-power-bad: $(POWER_DIR)/bad.power.rpt $(POWER_DIR)/workload.power.rpt
	@if python3 checks/gls/power_compare.py --run bad $< $(POWER_DIR)/mbist_pass.window \
	  --run workload $(POWER_DIR)/workload.power.rpt $(POWER_DIR)/workload.window > $(POWER_DIR)/bad_compare.log 2>&1; then \
	  echo "power comparison passed a report without pin activity"; exit 1; fi
	@grep -q "^FAIL bad: only" $(POWER_DIR)/bad_compare.log || (cat $(POWER_DIR)/bad_compare.log; exit 1)
	@echo "power comparison fails the report without pin activity as it should"

.PRECIOUS: $(POWER_DIR)/%.window $(POWER_DIR)/%.nets.saif $(POWER_DIR)/%.saif $(POWER_DIR)/%.power.rpt
