source [file join [file dirname [info script]] load.tcl]
source $::env(FLOORPLAN_PLAN)

# PIN EDGES
# Each interface keeps to its stretch of one edge, found by port name.
set grouped {}
foreach group $pin_groups {
  lassign $group name patterns edge begin end
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches the $name group"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
  lappend grouped {*}$names
}
foreach port [get_ports *] {
  if {[get_name $port] ni $grouped} {
    error "pins: port [get_name $port] is in no group"
  }
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

source [file join [file dirname [info script]] save.tcl]
