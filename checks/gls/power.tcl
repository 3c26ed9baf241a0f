# LIBRARIES
# The typical corner, as sign-off computes power.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}

# DESIGN
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source $::env(RC_FILE)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# POWER
report_power
report_power -instances [get_cells -filter "ref_name == $::env(MACRO)"]

# SUPPLY PINS
# The feed points of each rail, for the sign-off configuration.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    puts "supply $net_name: no block pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      puts [format "supply %s %s %.2f %.2f" $net_name [[$box getTechLayer] getName] $x $y]
    }
  }
}
