# SPARE CELLS
# Clusters of spare gates and flops for metal-only fixes, each at the centre
# of the registers of its tile. Every input is tied low and every output is
# left open. The gates and ties are dont_touch. The flops are left free,
# because a dont_touch flop stops the tree builder, and they join no chain
# and no tree since their clock pins are tied.
source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# REGIONS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set west_edge 1e9
foreach slot $macro_slots {
  lassign $slot row bank x y
  set west_edge [expr {min($west_edge, $x)}]
  set bottom($row) $y
}
set north_floor [expr {$bottom(1) + $bank_height}]
set middle [expr {($bottom(1) + $bottom(2) + $bank_height) / 2}]

proc region_of {x y} {
  if {$x < $::west_edge} {
    return west
  }
  if {$y > $::middle} {
    return north
  }
  return south
}

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(sdf|df|dll)} [[$inst getMaster] getName]]} {
    continue
  }
  set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
  set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}]
  dict lappend registers [region_of $x $y] [list $x $y]
}

# CLUSTER CENTRES
# A tile without registers takes its own centre.
set centres {}
dict for {region tiles} $spare_tiles {
  lassign $tiles columns rows
  set points [dict get $registers $region]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set width [expr {($right - $left) / $columns}]
  set height [expr {($high - $low) / $rows}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach point $points {
        lassign $point x y
        set i [expr {min($columns - 1, int(($x - $left) / $width))}]
        set j [expr {min($rows - 1, int(($y - $low) / $height))}]
        if {$i == $column && $j == $row} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      } else {
        set centre [list [expr {$left + ($column + 0.5) * $width}] [expr {$low + ($row + 0.5) * $height}]]
      }
      lappend centres [string index $region 0]$column$row $centre
    }
  }
}

# CELLS
# Each cluster is laid out as a block of four rows at its centre, and
# detailed placement legalizes it. Ties serve up to the fanout limit each.
set row_height 3.78
set spare_width 0.0
dict for {master count} $spare_mix {
  set spare_width [expr {$spare_width + $count * [[$db findMaster $master] getWidth] / double($dbu)}]
}
set row_width [expr {$spare_width / 4}]
set kept {}
dict for {cluster centre} $centres {
  lassign $centre cx cy
  set x0 [expr {$cx - $row_width / 2}]
  set x $x0
  set y [expr {$cy - 2 * $row_height}]
  set inputs {}
  dict for {master count} $spare_mix {
    set type [string range $master 7 end]
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${cluster}_${type}_$index
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          lappend inputs $iterm
        }
      }
      if {![regexp {^sg13g2_df} $master]} {
        lappend kept $name
      }
      set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
      if {$x > $x0 + $row_width} {
        set x $x0
        set y [expr {$y + $row_height}]
      }
    }
  }
  set tie_master [$db findMaster $spare_tie]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set tie_pin [$mterm getName]
    }
  }
  for {set first 0; set index 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout; incr index} {
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$index]
    $tie setLocation [expr {round(($cx + $row_width / 2 + 2.0 * $index) * $dbu)}] [expr {round($cy * $dbu)}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block spare_${cluster}_low_$index]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend kept [$tie getName]
    set_dont_touch [get_nets [$net getName]]
  }
}
set_dont_touch [get_cells $kept]
global_connect

# REACH
# Farthest register from its nearest cluster, straight-line.
set farthest 0.0
dict for {region points} $registers {
  foreach point $points {
    lassign $point x y
    set nearest 1e9
    dict for {cluster centre} $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
puts [format "spares: %d clusters of %.0f um2 and ties, farthest register %.0f um from a cluster" \
  [dict size $centres] [expr {$spare_width * $row_height}] $farthest]
