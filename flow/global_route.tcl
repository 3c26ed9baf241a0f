source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]
define_test_scenes
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
dict for {layer share} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set folder [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $folder
global_route -congestion_report_file [file join $folder 5_1_grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corners 5_1_grt_routed

# TIMING REPAIR
# Setup and hold are repaired again on the global routes, with the margins
# of the clock tree stage.
global_route -start_incremental
repair_design
set before [instance_names]
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
set hold_cells [hold_cells_since $before]
detailed_placement
global_route -end_incremental
set list [open $::env(STAGE_OUT).hold_cells w]
puts $list [join $hold_cells "\n"]
close $list
puts "global route: [llength $hold_cells] hold cells"

# ANTENNAS
# Diodes go beside the gates whose wires break the ratios with a margin, and
# the cells they displace are routed again.
global_route -start_incremental
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
global_connect
global_route -end_incremental
check_antennas -report_file [file join $folder 5_1_grt_antennas.rpt]

check_placement -verbose
estimate_parasitics -global_routing
report_corners 5_1_grt

source [file join [file dirname [info script]] save.tcl]
