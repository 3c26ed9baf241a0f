# IDCODE OVER THE TAP
# mbist_pass reads the IDCODE through the TAP after reset, after an IR load
# and around the pauses. With the revision's package, release 1.1's final
# netlist must fail on those reads alone, and the revision's must pass.
ECO_IDCODE_DIR := $(ECO_DIR)/idcode
ECO_IDCODE_READ := tdo: IDCODE .* read 0x$(RELEASE_IDCODE), expected 0x$(ECO_IDCODE)

# Release 1.1's files are read as they stand. As prerequisites they would
# let a changed flow script rebuild the layout that the revision starts from.
eco_release_file = @test -s $(1) || { echo "$(1) is missing: release 1.1 is the start of the revision"; exit 1; }

eco-idcode eco-idcode-bad: private GLS_MODELS := $(patsubst $(GLS_TB_PKG),$(ECO_TB_PKG),$(GLS_MODELS))

eco-idcode-bad: $(ECO_TB_PKG)
	$(call eco_release_file,$(ECO_START).v)
	$(call write_list,$(ECO_IDCODE_DIR)/release.f,$(ECO_START).v $(GLS_BENCH))
	$(call simulate,$(ECO_IDCODE_DIR)/release.f,icefish_gce_tb,+test=mbist_pass $(GLS_PERIOD),$(ECO_IDCODE_DIR)/release.log)
	@$(VERDICT) $(ECO_IDCODE_DIR)/release.log --pass-line "BENCH PASS" --expect-fail "^BENCH FAIL .*$(ECO_IDCODE_READ)"
	@if grep "^BENCH FAIL [0-9]" $(ECO_IDCODE_DIR)/release.log | grep -v "tdo: IDCODE .*0x$(RELEASE_IDCODE)"; then \
	  echo "release 1.1 fails on more than its IDCODE, see $(ECO_IDCODE_DIR)/release.log"; exit 1; fi
	@grep -m 1 "$(ECO_IDCODE_READ)" $(ECO_IDCODE_DIR)/release.log

eco-idcode: $(ECO_FLOW_DIR)/6_final.v $(ECO_TB_PKG)
	$(call write_list,$(ECO_IDCODE_DIR)/revision.f,$< $(GLS_BENCH))
	$(call simulate,$(ECO_IDCODE_DIR)/revision.f,icefish_gce_tb,+test=mbist_pass $(GLS_PERIOD),$(ECO_IDCODE_DIR)/revision.log)
	@$(VERDICT) $(ECO_IDCODE_DIR)/revision.log --pass-line "BENCH PASS"

.PHONY: eco-idcode eco-idcode-bad
