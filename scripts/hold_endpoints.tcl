set flow [file join [file dirname [info script]] .. flow]
source [file join $flow corners.tcl]
source [file join $flow timing.tcl]
source [file join $flow backend_settings.tcl]

# ROUTED TIMING
# As in the routed repair stage: the extracted parasitics of each corner,
# the fast file in every fast scene.
define_test_scenes
read_spef -corner slow $::env(SPEF_SLOW)
foreach scene {fast shift_fast capture_fast} {
  read_spef -corner $scene $::env(SPEF_FAST)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# HOLD CELLS
set hold [dict create]
foreach path $::env(HOLD_LISTS) {
  set file [open $path]
  foreach name [split [read $file] "\n"] {
    if {[string trim $name] ne ""} {
      dict set hold [string trim $name] 1
    }
  }
  close $file
}
puts "hold endpoints: [dict size $hold] hold cells"

# Cell delay of the hold cells on a path, and how many it passes.
proc hold_delay {path} {
  set delay 0.0
  set cells 0
  set previous ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst [join [lrange [split $name /] 0 end-1] /]
    if {[dict exists $::hold $inst] && $previous ne ""} {
      lassign $previous previous_inst previous_arrival
      if {$previous_inst eq $inst} {
        set delay [expr {$delay + $arrival - $previous_arrival}]
        incr cells
      }
    }
    set previous [list $inst $arrival]
  }
  list $delay $cells
}

# WORST HOLD PATH PER END AND SCENE
set scenes {slow fast shift_fast capture_fast}
set ends [open $::env(ENDPOINTS)]
set table [open $::env(TIMING).new w]
puts $table [join {pin kind scene slack hold_delay hold_cells startpoint endpoint} "\t"]
set count 0
set untimed 0
foreach line [split [read $ends] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] name kind
  if {$kind eq "port"} {
    set pins [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  } else {
    set pins [get_pins -quiet $name]
  }
  if {[llength $pins] != 1} {
    error "hold endpoints: $name names [llength $pins] pins"
  }
  set side [expr {$kind eq "through" ? "-through" : "-to"}]
  set timed 0
  foreach scene $scenes {
    set worst ""
    foreach path [find_timing_paths $side $pins -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      puts $table [join [list $name $kind $scene none - - - -] "\t"]
      continue
    }
    lassign [hold_delay $worst] delay cells
    puts $table [join [list $name $kind $scene [format %.5f [get_property $worst slack]] [format %.5f $delay] $cells \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] "\t"]
    incr timed
  }
  incr count
  if {!$timed} {
    incr untimed
  }
}
close $ends
close $table
file rename -force $::env(TIMING).new $::env(TIMING)
puts "hold endpoints: $count ends timed in [llength $scenes] scenes, $untimed of them without a hold path"
