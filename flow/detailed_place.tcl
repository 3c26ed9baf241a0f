source [file join [file dirname [info script]] load.tcl]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

source [file join [file dirname [info script]] save.tcl]
