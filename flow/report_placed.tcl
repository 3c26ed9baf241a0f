source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

# SLACK BY CLOCK
set report [open $::env(REPORT) w]
puts $report [format "%-10s %10s %10s %10s %10s" clock setup_wns setup_tns hold_wns endpoints]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set setup [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  set hold [find_timing_paths -path_group $name -path_delay min -group_path_count 1]
  set wns 0.0
  set tns 0.0
  foreach path $setup {
    set slack [get_property $path slack]
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  set hold_wns [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : 0.0}]
  puts $report [format "%-10s %10.3f %10.3f %10.3f %10d" $name $wns $tns $hold_wns [llength $setup]]
}
puts $report ""
close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
