# DESIGN
# One corner a session, with the constraints that the timing models were
# written from, the views' own files included.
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
read_sdc $::env(MODEL_SDC)
foreach sdc [split [string trim $::env(VIEW_EXTRA_SDC)]] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The model's checks hold no clock uncertainty, which the integrator's own
# constraints add, so the block is timed without it too.
set_clock_uncertainty 0 [all_clocks]

# Clearing a port delay that was never set only warns.
suppress_msg 3442

set out [open $::env(BLOCK_TIMES) w]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# PORT SLEWS
proc write_slews {label} {
  global out outputs
  foreach port [concat [all_inputs] $outputs] {
    puts $out [format "%s %s %.7f %.7f" $label [get_full_name $port] \
      [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
}

# CLOCK EDGES
# Ports are launched at the clock's rising edge. A check's edge is the next
# capture edge after it, and the hold edge one period before that.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  lassign [lmap time [$clock waveform] { expr {$time * 1e9} }] rise fall
  dict set edges $name launch rise $rise
  dict set edges $name launch fall $fall
  dict set edges $name setup rise [expr {$period}]
  dict set edges $name setup fall [expr {$fall > $rise ? $fall - $rise : $fall - $rise + $period}]
  foreach edge {rise fall} {
    dict set edges $name hold $edge [expr {[dict get $edges $name setup $edge] - $period}]
  }
}

# CHECK TYPES
# Each end's own check, so that a reset's recovery is not taken for a
# setup. Ends at output ports belong to the combinational arcs below.
set check_types {
  max {setup setup recovery recovery {latch setup} setup {gated clock setup} setup}
  min {hold hold removal removal {latch hold} hold {gated clock hold} hold}
}

proc worst_slacks {min_max args} {
  global check_types
  set worst {}
  foreach path [find_timing_paths {*}$args -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1] {
    set role [$path check_role]
    if {[string match "output *" $role]} {
      continue
    }
    if {![dict exists $check_types $min_max $role]} {
      error "end [get_full_name [get_property $path endpoint]] has a check of type '$role'"
    }
    set type [dict get $check_types $min_max $role]
    set slack [get_property $path slack]
    if {![dict exists $worst $type] || $slack < [dict get $worst $type]} {
      dict set worst $type $slack
    }
  }
  return $worst
}

proc worst_arrival {min_max args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set arrival [get_property $path arrival]
    if {$worst eq "" || ($min_max eq "max" ? $arrival > $worst : $arrival < $worst)} {
      set worst $arrival
    }
  }
  return $worst
}

proc clear_port_delays {ports} {
  foreach clock [all_clocks] {
    foreach port $ports {
      unset_input_delay -clock $clock $port
      unset_input_delay -clock $clock -clock_fall $port
      unset_output_delay -clock $clock $port
      unset_output_delay -clock $clock -clock_fall $port
    }
  }
}

# Every port is timed against every clock in turn, from or to the clock
# port's rising edge with a port delay of 0. The check then keeps only the
# clocks that the mode's constraints give each port.
proc time_ports {timing} {
  global out inputs outputs edges
  foreach clock [all_clocks] {
    set name [get_name $clock]
    clear_port_delays [concat $inputs $outputs]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs

    # INPUT CHECKS
    foreach port $inputs {
      if {![llength [find_timing_paths -from $port -to $clock -path_delay min_max]]} {
        continue
      }
      foreach edge {rise fall} {
        foreach rf {rise fall} {
          dict for {type slack} [worst_slacks max -${rf}_from $port -${edge}_to $clock] {
            set value [expr {[dict get $edges $name setup $edge] - $slack}]
            puts $out [format "%s %s %s %s_%s %s %.5f" $timing [get_full_name $port] $name $type $edge $rf $value]
          }
          dict for {type slack} [worst_slacks min -${rf}_from $port -${edge}_to $clock] {
            set value [expr {-$slack - [dict get $edges $name hold $edge]}]
            puts $out [format "%s %s %s %s_%s %s %.5f" $timing [get_full_name $port] $name $type $edge $rf $value]
          }
        }
      }
    }

    # CLOCK TO OUTPUT
    # Inputs timed against the clock would start paths from the clock too,
    # so they are left without a delay here.
    clear_port_delays $inputs
    foreach port $outputs {
      if {![llength [find_timing_paths -from $clock -to $port -path_delay min_max]]} {
        continue
      }
      foreach edge {rise fall} {
        foreach rf {rise fall} {
          foreach min_max {max min} {
            set arrival [worst_arrival $min_max -${edge}_from $clock -${rf}_to $port]
            if {$arrival ne ""} {
              set value [expr {$arrival - [dict get $edges $name launch $edge]}]
              puts $out [format "%s %s %s %s_%s %s %.5f" $timing [get_full_name $port] $name $min_max $edge $rf $value]
            }
          }
        }
      }
    }
  }

  # INPUT TO OUTPUT
  # Every port stands at 0 against the last clock, so an input's arrival
  # at an output is the path's delay. The related pin takes the place of
  # the clock.
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set reached {}
    foreach path [find_timing_paths -from $port -to $outputs -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
      dict set reached [get_full_name [get_property $path endpoint]] 1
    }
    foreach output [dict keys $reached] {
      foreach rf {rise fall} {
        foreach min_max {max min} {
          set arrival [worst_arrival $min_max -from $port -${rf}_to [get_ports $output]]
          if {$arrival ne ""} {
            puts $out [format "%s %s %s %s_comb %s %.5f" $timing $output [get_full_name $port] $min_max $rf $arrival]
          }
        }
      }
    }
  }
}

# TABLE CORNERS
# A session with CORNER_POINTS times the block at the ends of the models'
# table indexes instead of the constraints' own slews and loads. Clock
# slew, data slew and load each take their low or high end, and the four
# points below hold every pair of ends, which is all that one table with
# two variables needs. An output's load is the table's total capacitance
# less the model pin's own.
set points {p1 {0 0 0} p2 {0 1 1} p3 {1 0 1} p4 {1 1 0}}
if {[info exists ::env(CORNER_POINTS)]} {
  set ends [dict create slew {} load {}]
  set file [open $::env(CORNER_POINTS)]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 4 || [lindex $line 0] ni {slew load}} {
      error "cannot read the corner point line '$line'"
    }
    lassign $line kind port low high
    dict set ends $kind $port [list $low $high]
  }
  close $file
  if {![dict size [dict get $ends slew]] || ![dict size [dict get $ends load]]} {
    error "no slew or no load in $::env(CORNER_POINTS)"
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  proc set_point {choice} {
    global ends clock_ports
    lassign $choice clock_end data_end load_end
    dict for {port range} [dict get $ends slew] {
      set end [expr {$port in $clock_ports ? $clock_end : $data_end}]
      set_input_transition [lindex $range $end] [get_ports $port]
    }
    dict for {port range} [dict get $ends load] {
      set_load -pin_load [lindex $range $load_end] [get_ports $port]
    }
  }

  foreach {name choice} $points {
    set_point $choice
    write_slews "$name slew"
    foreach port $outputs {
      puts $out [format "%s oslew %s %.7f %.7f %.7f %.7f" $name [get_full_name $port] \
        [get_property $port slew_max_rise] [get_property $port slew_max_fall] \
        [get_property $port slew_min_rise] [get_property $port slew_min_fall]]
    }
    dict for {port range} [dict get $ends load] {
      puts $out [format "%s load %s %.7f" $name $port [lindex $range [lindex $choice 2]]]
    }
    time_ports "$name sdc"
  }

  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach {name choice} $points {
    set_point $choice
    time_ports "$name underated"
  }
  close $out
  exit
}

# PORT CAPACITANCES
# An input's model pin stands for its whole net, an output's for the net's
# wire alone, without the constraints' load.
write_slews slew
foreach port [concat [all_inputs] $outputs] {
  set net [get_nets -quiet -of_objects $port]
  if {[llength $net]} {
    puts $out [format "cap %s %.6f %.6f" [get_full_name $port] [get_property $net capacitance] \
      [get_property $net wire_capacitance]]
  } else {
    puts $out [format "cap %s 0 0" [get_full_name $port]]
  }
}
time_ports sdc

# The same paths without the derates, which a delay arc of the model leaves
# to the chip.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
time_ports underated

close $out
