source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing.tcl]
set stem $::env(STAGE_OUT)
source [file join [file dirname [info script]] save.tcl]

# NETLISTS
# The parasitics come from the extraction stage, which reads the DEF.
write_verilog -remove_cells {sg13g2_fill_*} $stem.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $stem.powered.v
