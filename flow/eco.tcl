source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

# ROUTED TIMING
# The routed design is timed with the parasitics of the open extractor, at
# each corner its own, which match sign-off's.
define_test_scenes
read_spef -corner slow $::env(SPEF_SLOW)
foreach scene {fast shift_fast capture_fast} {
  read_spef -corner $scene $::env(SPEF_FAST)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_corners 5_3_eco_routed

# REPAIR
# The estimates of earlier stages miss the routed setup slack by up to
# 0.4 ns, and the input ports' hold, which rests on the skew between their
# reference register and the capturing one, by up to 0.16 ns. Both are
# repaired here to their margins. Cells that the repair leaves as they were
# are locked, so that only new, resized and moved cells are placed again.
set block [ord::get_db_block]
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
  }
  return $pins
}
set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental
set before [instance_names]
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
set hold_cells [hold_cells_since $before]

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net whose pins changed, or whose cells changed or moved, loses its
# wires and is routed again.
set cells_after [cell_states]
set moved [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched $changed
}
global_route -end_incremental
puts "eco: [dict size $moved] cells new, resized or moved, [llength $hold_cells] of them hold cells, $touched nets routed again"
set list [open $::env(STAGE_OUT).hold_cells w]
puts $list [join $hold_cells "\n"]
close $list

# DETAILED ROUTE
set folder [file join [file dirname $::env(STAGE_OUT)] reports]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc [file join $folder 5_3_eco_drc.rpt] \
  -verbose 1
check_antennas -report_file [file join $folder 5_3_eco_antennas.rpt]
global_connect
check_placement -verbose

source [file join [file dirname [info script]] save.tcl]
