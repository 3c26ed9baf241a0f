set scan_sdc [file join [file dirname [info script]] scan_paths.sdc]
set test_modes {shift capture}

# TEST MODES
# Shift and capture get a fast scene each behind the tree, so that hold
# repair sees the paths that only the test modes time. The TAP-to-core
# crossings, for one, are synchronous on tck there. The scenes must not
# exist while the tree is built and balanced: with them the tree came out
# different and its routed skew rose from 0.17 to 0.27 ns. A stage that
# reads a SPEF defines them first, or they get no parasitics.
proc define_test_scenes {} {
  foreach mode $::test_modes {
    set_mode $mode
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  set_mode func
}

# The flow's constraints and the exceptions at the scan ports, which the
# stitched chains need in the flow alone. Behind the tree each test mode
# reads its own constraint file as well.
proc read_constraints {} {
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode func $::scan_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode $::test_modes {
      read_sdc -mode $mode [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode func
  }
}

# Worst and total slack of each corner, setup and hold, into the stage's
# report and the log. TNS counts each failing endpoint once.
proc report_corners {stage} {
  set folder [file join [file dirname $::env(STAGE_OUT)] reports]
  file mkdir $folder
  set report [open [file join $folder $stage.rpt] w]
  puts $report [format "%-8s %-6s %10s %10s %10s" corner check worst total failing]
  foreach corner [concat {slow fast} [lmap mode $::test_modes { concat ${mode}_fast }]] {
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
  foreach corner [concat fast [lmap mode $::test_modes { concat ${mode}_fast }]] {
    report_checks -path_delay min -scenes $corner -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
      -digits 3 >> [file join $folder $stage.rpt]
  }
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

# Hold repair with the delay cells, which every other step keeps out. The
# layout tool's own options for hold repair come from the tool settings.
proc repair_hold {margin} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin {*}$::env(HOLD_REPAIR_OPTIONS)
  set_dont_use $::hold_delay_cells
}

# Setup repair also pads hold where its changes took hold slack, so a
# stage's hold cells are the new cells that carry the repair's hold name,
# from both calls.
proc hold_cells_since {before} {
  lsearch -all -inline -glob [new_instances $before] hold*
}
