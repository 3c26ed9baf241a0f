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

# RELEASED PINS
# A later layout of the same logic puts every port where the listed release
# did, so the chip's routes to the block stay as they are. Without a list
# the pins are placed within their stretches.
if {$pin_list eq ""} {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
} else {
  set listed {}
  set file [open [file join [file dirname [info script]] $pin_list]]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "port,*" $line]} {
      continue
    }
    lassign [split $line ,] port layer x y width height
    if {[get_ports -quiet $port] eq ""} {
      error "pins: $pin_list names $port, which is no port of the design"
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend listed $port
  }
  close $file
  foreach port [get_ports *] {
    if {[get_name $port] ni $listed} {
      error "pins: port [get_name $port] is not in $pin_list"
    }
  }
  puts "pins: [llength $listed] ports placed as in $pin_list"
}

source [file join [file dirname [info script]] save.tcl]
