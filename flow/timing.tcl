set scan_sdc [file join [file dirname [info script]] scan_paths.sdc]

# The flow's constraints and the exceptions at the scan ports, which the
# stitched chains need in the flow alone.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  read_sdc $::scan_sdc
}

# Worst and total slack of each corner, setup and hold, into the stage's
# report and the log. TNS counts each failing endpoint once.
proc report_corners {stage} {
  set folder [file join [file dirname $::env(STAGE_OUT)] reports]
  file mkdir $folder
  set report [open [file join $folder $stage.rpt] w]
  puts $report [format "%-8s %-6s %10s %10s %10s" corner check worst total failing]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst ""
      foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        set worst 0.0
      }
      set line [format "%-8s %-6s %10.3f %10.3f %10d" $corner $check $worst $total [llength $paths]]
      puts $report $line
      puts "$stage: $line"
    }
  }
  puts $report ""
  close $report
  report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 \
    >> [file join $folder $stage.rpt]
  report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 \
    >> [file join $folder $stage.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> [file join $folder $stage.rpt]
}

# The instances that a call adds, by name, for the hold-buffer count.
proc new_instances {before} {
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  return $added
}

proc instance_names {} {
  lmap inst [[ord::get_db_block] getInsts] { $inst getName }
}
