# DESIGN
# The same corner, parasitics and constraints that the model was written
# from.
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
read_sdc $::env(VIEW_SDC)
foreach sdc [split [string trim $::env(VIEW_EXTRA_SDC)]] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PORT WIRES
# The late delay of an input port's own wire grows with the port's slew,
# and the writer keeps its zero-slew value in every table. For each input
# and each slew of its table indexes, the change of the arrival at the
# wire's loads against zero slew is written: the largest late change and
# the smallest early one, by edge, with the derates for the checks and
# without them for the delay arcs, which leave the derates to the chip.
proc wire_arrivals {port} {
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {![llength $loads]} {
    error "input [get_full_name $port] drives no pin"
  }
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set start [get_property $port $property]
    set values {}
    foreach load $loads {
      lappend values [expr {[get_property $load $property] - $start}]
    }
    lappend arrivals [expr {[string match *max* $property] ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
  }
  return $arrivals
}

proc wire_shifts {port slews} {
  set_input_transition 0 $port
  set base [wire_arrivals $port]
  set shifts {}
  foreach slew $slews {
    set_input_transition $slew $port
    dict set shifts $slew [lmap arrival [wire_arrivals $port] zero $base { expr {$arrival - $zero} }]
  }
  set_input_transition 0 $port
  return $shifts
}

set ports {}
set file [open $::env(PORT_SLEWS)]
while {[gets $file line] >= 0} {
  if {![llength [get_ports [lindex $line 0]]]} {
    error "no port [lindex $line 0]"
  }
  dict set ports [lindex $line 0] [lrange $line 1 end]
}
close $file

set derated {}
dict for {port slews} $ports {
  dict set derated $port [wire_shifts [get_ports $port] $slews]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set out [open $::env(SLEW_SHIFTS) w]
dict for {port slews} $ports {
  set underated [wire_shifts [get_ports $port] $slews]
  foreach slew $slews {
    puts $out [format "%s %s %.6f %.6f %.6f %.6f %.6f %.6f %.6f %.6f" $port $slew \
      {*}[dict get $derated $port $slew] {*}[dict get $underated $slew]]
  }
}
close $out
