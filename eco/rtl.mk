# PATCHED SOURCES
# A patch must apply exactly as written, without fuzz or offset. Anything
# else means the frozen file has moved under it, and the copy is refused.
define apply_patch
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

.PHONY: eco-synth
