# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
REFERENCE_RUN = $(SYNTH_TOOL) ref --threads $(THREADS)

# LAYOUT
# The layout scripts in flow/ keep to OpenROAD's commands, which this tool takes.
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# SIMULATION
SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV_RUN = tools/eqcheck.sh

# VERSIONS
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool-versions
