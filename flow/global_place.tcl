source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
# The scan data tie net is held out of the placer's buffering, since the
# chains replace it after placement.
set_dont_touch scan_data_low
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin_placed
unset_dont_touch scan_data_low

# SCAN DATA TIES
# Each scan data pin gets a tie cell of its own next to it.
repair_tie_fanout sg13g2_tielo/L_LO
global_connect

source [file join [file dirname [info script]] spares.tcl]

write_verilog $::env(STAGE_OUT).v
source [file join [file dirname [info script]] save.tcl]
