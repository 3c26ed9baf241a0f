# METAL-ONLY PATCH
# Routes only the nets that the patch touches. Every other net is made
# special, its wires turned into special wires, so that the router treats
# them as fixed and can neither move nor reroute them. Only the touched nets
# of the routed scratch design are kept; the caller splices them into the
# start DEF. The scratch session starts from the DEF, as the router crashes
# on wires held in this way from a database.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
source $::env(ECO_PATCH_TCL)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# CONNECTIONS
foreach connection $eco_connections {
  lassign $connection name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {$net_name ni $eco_new_nets} {
      error "eco: net $net_name is neither in the design nor a new net"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# TOUCHED NETS
set touched {}
foreach net_name $eco_touched {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: touched net $net_name is not in the design"
  }
  if {[$net isSpecial]} {
    error "eco: touched net $net_name is a supply or special net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  lappend touched $net
}

# HELD NETS
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $touched} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $touched] nets to route, [llength $held] nets held as special wiring"

# ROUTING
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -critical_nets_percentage 0 -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -no_timing -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# BLOCKING NETS
# A held wire can cover a spare's pin so that no way into it is left. Each
# held net that the router names in a violation is released, with its old
# layers noted, and routed once more with the touched nets, whose sound
# wires stay.
set released {}
set report [open $::env(ECO_DRC_REPORT)]
foreach name [regexp -all -inline {net:\S+} [read $report]] {
  set name [string map {\\ ""} [string range $name 4 end]]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net in $held && $net ni $released} {
    lappend released $net
  }
}
close $report
set old_layers [dict create]
foreach net $released {
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      } else {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  dict set old_layers [$net getName] [lsort -unique $layers]
  set held [lsearch -all -inline -not -exact $held $net]
  lappend touched $net
  puts "eco: released [$net getName] (was on [lsort -unique $layers])"
}
if {[llength $released]} {
  global_route -critical_nets_percentage 0 -verbose
  detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -no_timing -output_drc $::env(ECO_DRC_REPORT) -verbose 1
}

# SHORTED TOUCHED NETS
# Touched nets that the router still names in a violation lose their new
# wires and are routed afresh once, with the other touched nets' wires kept,
# since the router's repair passes can circle round one crossing at a
# spare's pins. A held wire within a micron of such a violation, on the
# routing layers, can leave the pins no second way in, so its net is
# released as a blocking net is.
set redone {}
set report [open $::env(ECO_DRC_REPORT)]
set text [read $report]
close $report
foreach name [regexp -all -inline {net:\S+} $text] {
  set name [string map {\\ ""} [string range $name 4 end]]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net in $touched && $net ni $redone} {
    lappend redone $net
  }
}
set areas {}
if {[llength $redone]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend areas [list [expr {round(($x0 - 1.0) * $dbu)}] [expr {round(($y0 - 1.0) * $dbu)}] \
      [expr {round(($x1 + 1.0) * $dbu)}] [expr {round(($y1 + 1.0) * $dbu)}]]
  }
}
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] >= [[[[ord::get_db] getTech] findLayer $::env(ECO_BOTTOM_LAYER)] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[[[ord::get_db] getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
      && [$layer getRoutingLevel] > 0} {
    lappend routing_layers [$layer getName]
  }
}
set near {}
foreach net $held {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] ni $routing_layers} {
        continue
      }
      foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        if {[$box xMin] <= $ax1 && [$box xMax] >= $ax0 && [$box yMin] <= $ay1 && [$box yMax] >= $ay0} {
          if {$net ni $near} {
            lappend near $net
          }
        }
      }
    }
  }
}
foreach net $near {
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      } else {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  dict set old_layers [$net getName] [lsort -unique $layers]
  set held [lsearch -all -inline -not -exact $held $net]
  lappend touched $net
  lappend released $net
  puts "eco: released [$net getName] near a short (was on [lsort -unique $layers])"
}
foreach net $redone {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  puts "eco: routing [$net getName] afresh"
}
if {[llength $redone]} {
  global_route -critical_nets_percentage 0 -verbose
  detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -no_timing -output_drc $::env(ECO_DRC_REPORT) -verbose 1
}
set antenna_violations [check_antennas]

# REPORT
set report [open $::env(ECO_ROUTE_REPORT) w]
puts $report "net,length_um,layers,released_from"
set dbu [$block getDbUnitsPerMicron]
foreach net $touched {
  set wire [$net getWire]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts $report "[$net getName],0.0,none,"
    continue
  }
  if {$wire eq "NULL"} {
    error "eco: [$net getName] was not routed"
  }
  set layers {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set was [expr {[dict exists $old_layers [$net getName]] ? [join [dict get $old_layers [$net getName]] " "] : ""}]
  puts $report [format "%s,%.1f,%s,%s" [$net getName] [expr {[$wire getLength] / double($dbu)}] [join [lsort -unique $layers] " "] $was]
}
puts $report "antenna_violations,$antenna_violations,,"
close $report

# SCRATCH DEF
# Only the touched nets are read back, so the held wires are dropped first:
# some of their pieces can't be written as special paths.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $::env(ECO_ROUTED_DEF)
