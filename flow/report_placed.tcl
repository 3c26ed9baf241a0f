source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

# SLACK BY CLOCK
# Setup slack of every endpoint of each clock's group, and its worst hold slack.
set report [open $::env(REPORT) w]
puts $report [format "%-10s %12s %12s %12s %10s" clock worst_setup setup_tns worst_hold endpoints]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set setup [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  set hold [find_timing_paths -path_group $name -path_delay min -group_path_count 1]
  set worst ""
  set tns 0.0
  foreach path $setup {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  set worst_hold [expr {[llength $hold] ? [format %.3f [get_property [lindex $hold 0] slack]] : "none"}]
  set worst [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
  puts $report [format "%-10s %12s %12.3f %12s %10d" $name $worst $tns $worst_hold [llength $setup]]
}
puts $report ""
close $report

# CELLS
# Standard cells and their area, with the scan data ties counted apart.
set cells 0
set ties 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[$master getName] eq "sg13g2_tielo"} {
    incr ties
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set report [open $::env(REPORT) a]
puts $report [format "cells %d (%d of them tie cells), cell area %.0f um2\n" $cells $ties $cell_area]
close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)

# CONGESTION
# The placed design is routed globally for its overflow only, and not saved.
set_routing_layers -signal $signal_layers
with_output_to_variable routing {
  global_route -allow_congestion -verbose -congestion_report_file [file rootname $::env(REPORT)]_congestion.rpt
}
set report [open $::env(REPORT) a]
puts $report "\nGlobal routing"
set final [string first "GRT-0096" $routing]
foreach line [split [string range $routing $final end] "\n"] {
  if {[regexp {GRT-0018|^Layer|^Metal|^Total} $line]} {
    puts $report $line
  }
}
close $report
