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

# EQUIVALENCE WITH RELEASE 1.1
# The revision's final netlist is proved against its own RTL by
# $(ECO_MAKE) equivalence-final. Against release 1.1's RTL it must differ in
# the IDCODE capture of bits 28 and 29 alone, where release 1.1 loads 1 and 0
# and the revision 0 and 1. A copy with the data pins of the two registers
# put back on release 1.1's nets must be equivalent, and the netlist itself
# must differ at those registers and at no other point that the checker
# lists. The point list is also read once with bit 29 left out, and must
# then fail.
#
# The checker decides the points in the time left after the first
# difference, and on a loaded machine it often left hundreds undecided. The
# proof of the restored copy settles them.
ECO_OLD_DIR := $(ECO_FLOW_DIR)/equivalence_1_1
ECO_OLD_RTL_FILES := $(sort $(wildcard rtl/*.sv))
ECO_OLD_STAGES := build/synth/stages
ECO_CHANGED_REGISTERS := u_tap.dr_shift[28] u_tap.dr_shift[29]
ECO_CHANGED_VALUES := 1/0 0/1
ECO_CHANGED_POINTS := $(join $(addsuffix =,$(ECO_CHANGED_REGISTERS)),$(ECO_CHANGED_VALUES))
ECO_CHANGED_SEEN_AT := tdo
ECO_LEFT_OUT := $(lastword $(ECO_CHANGED_REGISTERS))
EQUIV_POINTS := python3 tools/eqcheck_points.py
quoted = $(foreach word,$(1),'$(word)')

eco-equivalence-old: $(ECO_FLOW_DIR)/6_final.v
	$(call eco_release_file,$(ECO_START).v)
	$(call eco_release_file,$(ECO_OLD_STAGES)/read.v)
	@rm -rf $(ECO_OLD_DIR) && mkdir -p $(ECO_OLD_DIR)

# restored copy
	python3 checks/restore_data_pins.py --old $(ECO_START).v --new $< --register $(call quoted,$(ECO_CHANGED_REGISTERS)) \
	  -o $(ECO_OLD_DIR)/restored.v
	@echo "proof of the restored copy against release 1.1's RTL > $(ECO_OLD_DIR)/restored.log"
	@EQUIV_CONSTANTS="$(FINAL_CONSTANTS)" $(EQUIV_RUN) $(ECO_OLD_DIR)/restored $(ECO_OLD_DIR)/restored.v $(ECO_OLD_STAGES) \
	  $(ECO_OLD_RTL_FILES) > $(ECO_OLD_DIR)/restored.log 2>&1 \
	  || { tail -5 $(ECO_OLD_DIR)/restored.log; echo "the restored copy is not equivalent to release 1.1"; exit 1; }
	@echo "the restored copy is equivalent to release 1.1"

# revision
	@echo "proof of $< against release 1.1's RTL > $(ECO_OLD_DIR)/revision.log"
	@EQUIV_CONSTANTS="$(FINAL_CONSTANTS)" $(EQUIV_RUN) $(ECO_OLD_DIR)/revision $< $(ECO_OLD_STAGES) $(ECO_OLD_RTL_FILES) \
	  > $(ECO_OLD_DIR)/revision.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "equivalence with release 1.1: exit $$status, not a difference"; \
	    tail -5 $(ECO_OLD_DIR)/revision.log; exit 1; fi
	@$(EQUIV_POINTS) $(ECO_OLD_DIR)/revision --seen-at $(ECO_CHANGED_SEEN_AT) --expect $(call quoted,$(ECO_CHANGED_POINTS)) \
	  > $(ECO_OLD_DIR)/points.txt; status=$$?; cat $(ECO_OLD_DIR)/points.txt; \
	  if [ $$status -eq 3 ]; then echo "the undecided points are settled by the restored copy"; \
	  elif [ $$status -ne 0 ]; then exit 1; fi

# point list with a register left out
	@if $(EQUIV_POINTS) $(ECO_OLD_DIR)/revision --seen-at $(ECO_CHANGED_SEEN_AT) \
	  --expect '$(firstword $(ECO_CHANGED_POINTS))' > $(ECO_OLD_DIR)/points_bad.txt; then \
	  echo "the point list passed with $(ECO_LEFT_OUT) left out"; exit 1; fi
	@grep -qF "FAIL point $(ECO_LEFT_OUT) data is not expected" $(ECO_OLD_DIR)/points_bad.txt \
	  || { cat $(ECO_OLD_DIR)/points_bad.txt; echo "the point list missed $(ECO_LEFT_OUT), which was left out"; exit 1; }
	@echo "the point list fails with $(ECO_LEFT_OUT) left out as it should"

.PHONY: eco-equivalence-old

# SPARE CELLS
# The revision's own DEF is checked by $(ECO_MAKE) spare-check. The bad copy
# connects two more of its spares half-way, and the check must name both.
ECO_SPARE_BAD := $(ECO_FLOW_DIR)/spare_used_bad

eco-spare-check-bad: $(ECO_FLOW_DIR)/6_final.def
	python3 tests/cases/spares/make_used_bad.py --def $< -o $(ECO_SPARE_BAD).def --expect $(ECO_SPARE_BAD).expect
	@if $(SPARE_CHECK) --def $(ECO_SPARE_BAD).def > $(ECO_SPARE_BAD)_check.log 2>&1; then \
	  echo "spare check passed a DEF with spares connected half-way"; exit 1; fi
	@while read -r fault; do \
	  grep -qxF "FAIL $$fault" $(ECO_SPARE_BAD)_check.log || { cat $(ECO_SPARE_BAD)_check.log; \
	    echo "spare check missed: $$fault"; exit 1; }; \
	done < $(ECO_SPARE_BAD).expect
	@echo "spare check fails the DEF with spares connected half-way as it should"

.PHONY: eco-spare-check-bad

# REVISION CHECKS
eco-checks: $(ECO_FLOW_DIR)/6_final.v $(ECO_FLOW_DIR)/6_final.def $(ECO_TB_PKG) \
    eco-idcode-bad eco-idcode eco-equivalence-old eco-spare-check-bad
	@echo "eco-checks: IDCODE on both netlists, proof against release 1.1 and used spares as required"

.PHONY: eco-checks
