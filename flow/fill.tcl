source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

# FILLER CELLS
# Plain filler alone behind the decap of the routing stage: the kit's decap
# cells break the Metal1 spacing rule when they are added next to routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

source [file join [file dirname [info script]] save.tcl]
