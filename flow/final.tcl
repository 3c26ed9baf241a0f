source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing.tcl]
set stem $::env(STAGE_OUT)
source [file join [file dirname [info script]] save.tcl]

# PARASITICS
# Extraction without -for_timing keeps the couplings for the SPEF file, and
# the timer reads them back from it.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
define_test_scenes
read_spef $stem.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_corners 6_final

# NETLISTS
# The netlist with supply pins comes last, because writing it relinks the
# design and drops the parasitics.
write_verilog -remove_cells {sg13g2_fill_*} $stem.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $stem.powered.v
