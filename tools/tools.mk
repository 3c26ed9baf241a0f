# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
# Log lines with the cell count and the self-check
SYNTH_SUMMARY := FLOW-040|PROOF-001
REFERENCE_RUN = $(SYNTH_TOOL) ref --threads $(THREADS)

# LAYOUT
# The layout scripts in flow/ keep to OpenROAD's commands, which this tool takes.
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit
# Hold repair pads only the endpoints below its margin. By default it also
# keeps slack in hand at endpoints that already meet the margin, which put
# in 2,035 cells where 237 gave the same hold in every scene.
export HOLD_REPAIR_OPTIONS := -hold_missed_only
# The tree builder's option for the slew it aims at on register clock pins.
export CTS_SLEW_OPTION := -max_slew

# SIMULATION
SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim

# NETLIST SIMULATION
# Kit cells run without their specify blocks: $(1) is the file list, $(2) the top.
NETLIST_SIM = $(SIM_RUN) -nospecify --threads 2 --top $(2) -f $(1)
# Activity of scope $(2) as SAIF in $(1), from $(3) ticks (1 ps) on.
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV_RUN = tools/eqcheck.sh
# The checker's verdict lines for a difference (exit 1) and for no answer (exit 2)
EQUIV_DIFFERENCE := Verdict: NOT-EQUIVALENT
EQUIV_NO_ANSWER := Verdict: INCONCLUSIVE

# VERSIONS
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool-versions
