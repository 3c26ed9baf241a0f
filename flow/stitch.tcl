source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count [llength [get_ports scan_in*]]

# CLOCK TREES
# Each scan flop is traced from its clock pin back through buffers,
# inverters and clock gates to the root of its tree: a test clock mux
# (u_clk_mux_core, u_clk_mux_apb) or the tck port, which feeds the TAP.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list [$bterm getName] rise]
    }
  }
  if {$root eq ""} {
    set iterm [driver_of $net]
    if {$iterm ne ""} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {u_clk_mux_(\w+)\W+u_mux$} [$inst getName] -> tree]} {
        set root [list $tree rise]
      } elseif {[regexp {^sg13g2_(inv|buf)_\d+$} $master -> kind]} {
        lassign [clock_root [[$inst findITerm A] getNet]] tree edge
        if {$kind eq "inv"} {
          set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set root [list $tree $edge]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      }
    }
  }
  if {$root eq ""} {
    error "stitch: clock net [$net getName] reaches no clock root"
  }
  set root_of($net) $root
  return $root
}

# SCAN FLOPS
# The scan data pins hold their ties from placement until they are stitched.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] tree edge
  if {$tree eq "tck"} {
    set tree tap
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $tree $edge]
}
set flop_count [llength $flops]

# CHAIN HEADS
# Every chain begins at a rising-edge TAP register, so that scan_in reaches
# a register of its own clock in every mode. Synchronizer stages are left
# out of the heads.
set heads {}
foreach cell [lsort -integer -index 1 $flops] {
  lassign $cell inst x y tree edge
  if {$tree eq "tap" && $edge eq "rise" && ![regexp {sync_q\W*\d\W*\$} [$inst getName]]} {
    lappend heads $cell
  }
}
if {[llength $heads] < $chain_count} {
  error "stitch: [llength $heads] TAP registers can head the chains, $chain_count are needed"
}
set heads [lrange $heads 0 [expr {$chain_count - 1}]]
set others {}
foreach cell $flops {
  if {$cell ni $heads} {
    lappend others $cell
  }
}

# CHAIN MEMBERS
# The other flops are cut into vertical stripes of equal count, one chain
# each, so that every chain starts and ends near the scan pins on the south
# edge.
set by_x [lsort -integer -index 1 $others]
set members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * [llength $others] / $chain_count}]
  set last [expr {($chain + 1) * [llength $others] / $chain_count - 1}]
  lappend members [lrange $by_x $first $last]
}

# CHAIN ORDER
# After its head a chain runs through the TAP tree, with the falling-edge
# register first, then the core tree and last the APB tree. It so changes
# tree at most three times, and only between the TAP and the core or the
# core and the APB trees, the crossings that the constraints bound. Each
# tree's flops run up the west half of the stripe and down the east half, in
# bands of two rows that alternate in direction.
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set tree_order {{tap fall} {tap rise} {core rise} {apb rise}}

proc serpentine {cells band upward} {
  set rows {}
  foreach cell $cells {
    dict lappend rows [expr {[lindex $cell 2] / $band}] $cell
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    lappend order {*}[expr {$eastward ? $row : [lreverse $row]}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

set chains {}
foreach cells $members head $heads {
  set order [list $head]
  foreach key $tree_order {
    set group [lsearch -all -inline -index 3 [lsearch -all -inline -index 4 $cells [lindex $key 1]] [lindex $key 0]]
    if {![llength $group]} {
      continue
    }
    set group [lsort -integer -index 1 $group]
    set half [expr {[llength $group] / 2}]
    lappend order {*}[serpentine [lrange $group 0 [expr {$half - 1}]] $band 1]
    lappend order {*}[serpentine [lrange $group $half end] $band 0]
  }
  if {[llength $order] != [llength $cells] + 1} {
    error "stitch: a flop of a chain is on no known clock tree"
  }

  # A synchronizer's first stage may not end a chain, so it trades places
  # with the flop before it.
  set tail [expr {[llength $order] - 1}]
  while {[regexp {sync_q\W*0\W*\$} [[lindex $order $tail 0] getName]]} {
    set order [lreplace $order $tail-1 $tail [lindex $order $tail] [lindex $order $tail-1]]
    incr tail -1
  }
  lappend chains $order
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage must feed its second stage and nothing else,
# so it moves to the place right before that stage, in whatever chain the
# second stage lies.
set partner_of {}
foreach order $chains {
  foreach cell $order {
    set name [[lindex $cell 0] getName]
    if {[regsub {(sync_q\W*)0(\W*\$)} $name "\\11\\2" partner]} {
      dict set partner_of $partner $cell
    }
  }
}
set moved 0
set paired {}
foreach order $chains {
  set kept {}
  foreach cell $order {
    set name [[lindex $cell 0] getName]
    if {[dict exists $partner_of $name]} {
      lappend kept [dict get $partner_of $name]
      incr moved
    }
    if {[lsearch -exact [dict values $partner_of] $cell] < 0} {
      lappend kept $cell
    }
  }
  lappend paired $kept
}
if {$moved != [dict size $partner_of]} {
  error "stitch: [expr {[dict size $partner_of] - $moved}] synchronizer first stages have no second stage in a chain"
}
set chains $paired
puts "stitch: $moved synchronizer first stages put right before their second stage"

# STITCHING
# A lockup latch clocked by the sending flop's clock net sits between two
# flops on different trees, and after a falling-edge flop that a rising-edge
# one follows.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set and_master [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_2]
set scan_enable [[$block findBTerm scan_en] getNet]
set freed_ties {}
set lockups 0

proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_input {flop net} {
  global freed_ties
  set pin [$flop findITerm SCD]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    $pin disconnect
    lappend freed_ties $old
  }
  $pin connect $net
}

proc output_net {flop name} {
  global block
  set pin [$flop findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $pin connect $net
  }
  return $net
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # SCAN INPUT
  # Each scan_in meets a buffer beside the chain's head, because the ports
  # were still unread when placement buffered the others.
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [$buffer findITerm X] connect $net
  place_beside $buffer [lindex [lindex $chains $chain] 0 0]
  set previous ""
  set position 0
  foreach cell [lindex $chains $chain] {
    lassign $cell flop x y tree edge
    if {$previous ne ""} {
      lassign $previous sender - - sender_tree sender_edge
      if {$tree ne $sender_tree || ($sender_edge eq "fall" && $edge eq "rise")} {
        set name "scan_lockup_${chain}_$position"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set high [odb::dbNet_create $block "${name}_high"]
        set latched [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$sender findITerm CLK] getNet]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm Q] connect $latched
        place_beside $latch $sender
        place_beside $tie $sender
        set net $latched
        incr lockups
      }
    }
    scan_input $flop $net
    set net [output_net $flop "scan_chain_${chain}_$position"]
    set previous $cell
    incr position
  }
  lappend lengths $position

  # SCAN OUTPUT
  # scan_out is the chain's last bit gated with scan_en, so it stays at 0
  # outside shift. The port keeps the buffer that placement gave it.
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  place_beside $gate [lindex $previous 0]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    set pin [[$driver getInst] findITerm A]
    lappend freed_ties [$pin getNet]
    $pin disconnect
    $pin connect $gated
  } else {
    if {$driver ne ""} {
      $driver disconnect
      lappend freed_ties [$driver getNet]
    }
    set gated $port_net
  }
  [$gate findITerm X] connect $gated
}

# SPARE TIES
# Ties whose every load is now stitched are removed with their nets.
set removed 0
foreach net [lsort -unique $freed_ties] {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
    continue
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "stitch: $flop_count flops in chains of [join $lengths {, }], $lockups lockup latches, $removed ties removed"

# SCAN ENABLE TREE
# The gates of scan_out join scan_en at its port, so its tree is repaired
# again with the rest of the design's slew, load and fanout limits.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design

set tree_nets [list $scan_enable]
set tree_buffers 0
set widest 0
while {[llength $tree_nets]} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend tree_nets [[output_iterm $inst] getNet]
      incr tree_buffers
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "stitch: scan_en tree of $tree_buffers buffers, at most $widest loads a net"

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

source [file join [file dirname [info script]] save.tcl]
