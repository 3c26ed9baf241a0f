source [file join [file dirname [info script]] load.tcl]

set faults {}

# CONSTRAINTS
# Every constraint names something, every input and output has a delay, every
# endpoint is timed and no clock pin is left without a clock.
foreach line [split $sdc_messages "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend faults "constraints: $line"
  }
}

# The spare flops' clock pins are tied, so they alone may stay unclocked.
with_output_to_variable setup { check_setup -verbose }
puts $setup
set warning ""
set spares 0
foreach line [concat [split $setup "\n"] [list "Warning: end"]] {
  if {[string match {Warning:*} $line]} {
    if {$warning ne "" && ([llength $pins] || ![string match {*unclocked*} $warning])} {
      lappend faults "constraints: $warning [lrange $pins 0 3]"
    }
    set warning $line
    set pins {}
  } elseif {$warning ne "" && [regexp {^\s+(\S+)} $line -> pin]} {
    if {[string match {*unclocked*} $warning] && [string match {spare_*} $pin]} {
      incr spares
    } else {
      lappend pins $pin
    }
  }
}
puts "constraints: $spares unclocked clock pins of spare flops"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name x0 y0 x1 y1
    lassign $second other u0 v0 u1 v1
    if {$name < $other && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      lappend faults "macros $name and $other overlap"
    }
  }
}

# SUPPLIES
# Every supply pin, of new buffers and ties too, is on its net, and the grid
# of each net is one piece from the block pins to the macros' pins.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend faults "supply: $open_pins supply pins of cells are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply $net: $message"
  }
}

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  error "[llength $faults] faults after global placement"
}
puts "PASS [file tail $::env(FLOW_SDC)], [llength $macros] macros and supplies after global placement"
