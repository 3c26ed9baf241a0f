# DESIGN
# One mode and one corner a session, as sign-off times them. The session runs
# in the open timer on the final DEF, because the layout tool's timer counts an
# output budget from the early clock latency of its reference register where
# sign-off counts from the late one, and read test-mode setup 65 ps low.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(STAGE_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# WORST PATHS
set report [open $::env(REPORT) w]
foreach {check side} {setup max hold min} {
  set worst ""
  set failing 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    incr failing
  }
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "report: no $check path in mode $::env(MODE) at the $::env(CORNER) corner"
  }
  puts $report [format "SLACK %s %s %s %.4f %d" $::env(MODE) $::env(CORNER) $check $worst $failing]
}
close $report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 4 >> $::env(REPORT)
report_checks -path_delay min -sort_by_slack -group_path_count 3 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 4 >> $::env(REPORT)
