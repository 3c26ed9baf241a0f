source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

# DECAP
# Placed where the static drop of VDD is highest, before the router runs, so
# that it keeps its wires clear of the cells' Metal1.
analyze_power_grid -net VDD
insert_decap -target_cap $decap_target -cells $decap_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
set folder [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $folder
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc [file join $folder 5_2_drt_drc.rpt] \
  -verbose 1
check_antennas -report_file [file join $folder 5_2_drt_antennas.rpt]

source [file join [file dirname [info script]] save.tcl]
