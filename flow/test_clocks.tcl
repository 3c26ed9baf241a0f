# DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

proc find_cell {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    set cell [get_cells -quiet [string map {\\ {}} $name]]
  }
  if {[llength $cell] != 1} {
    error "test clocks: no cell $name"
  }
  return $cell
}

proc worst_slack {side from to} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "test clocks: no path from [get_full_name $from] to [get_full_name $to]"
  }
  return $worst
}

# CHAIN MAP
set file [open $::env(CHAIN_MAP)]
gets $file
set elements {}
while {[gets $file line] >= 0} {
  lassign [split $line ,] chain bit instance cell tree edge
  lappend elements [list $chain $instance $tree $edge]
}
close $file

# ARRIVAL BY TREE
# The mean tck arrival at the rising-edge scan flops of each tree.
set report [open $::env(REPORT) w]
foreach tree {tap core apb} {
  set total 0.0
  set count 0
  foreach element $elements {
    lassign $element chain instance element_tree edge
    if {$element_tree ne $tree || $edge ne "rise" || [string match scan_lockup_* $instance]} {
      continue
    }
    set pin [get_pins -of_objects [find_cell $instance] -filter "direction == input && is_clock"]
    set total [expr {$total + [get_property [lindex $pin 0] arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "test clocks: no rising-edge flop in the $tree tree"
  }
  puts $report [format "ARRIVAL %s %s %s %.4f %d" $::env(MODE) $::env(CORNER) $tree [expr {$total / $count}] $count]
}

# LINKS BETWEEN TREES
# Each link runs from the last element of one tree, a lockup latch where
# there is one, to the first flop of the next tree.
set previous {}
foreach element $elements {
  lassign $element chain instance tree edge
  if {[llength $previous] && [lindex $previous 0] eq $chain && [lindex $previous 2] ne $tree} {
    set from [find_cell [lindex $previous 1]]
    set to [find_cell $instance]
    puts $report [format "LINK %s %s %s %s>%s %s %s setup %.4f hold %.4f" $::env(MODE) $::env(CORNER) $chain \
      [lindex $previous 2] $tree [lindex $previous 1] $instance [worst_slack max $from $to] [worst_slack min $from $to]]
  }
  set previous $element
}
# PATHS BETWEEN TREES
# In the test modes every register runs on tck, so the functional paths
# between trees are timed as paths of one clock.
foreach tree {tap core apb} {
  set members($tree) {}
}
foreach element $elements {
  lassign $element chain instance tree edge
  lappend members($tree) [find_cell $instance]
}
foreach from {tap core apb} {
  foreach to {tap core apb} {
    if {$from eq $to} {
      continue
    }
    set slacks {}
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side -from $members($from) -to $members($to) -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
    }
    puts $report [format "CROSS %s %s %s>%s setup %s hold %s" $::env(MODE) $::env(CORNER) $from $to {*}$slacks]
  }
}
close $report
