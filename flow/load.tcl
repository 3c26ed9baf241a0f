# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

source [file join [file dirname [info script]] settings.tcl]

# DESIGN
if {[info exists ::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
puts -nonewline $sdc_messages
source $::env(RC_FILE)
