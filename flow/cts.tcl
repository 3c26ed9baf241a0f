source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]
read_constraints

set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock nets below a net, through buffers, inverters and clock gates, and
# the clock pins of registers, latches and macros that they reach.
proc clock_network {net} {
  set nets [list $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master] || ($master eq "sg13g2_slgcp_1" && $pin eq "CLK")} {
      lassign [clock_network [output_net $inst]] below leaves
      lappend nets {*}$below
      lappend sinks {*}$leaves
    } elseif {$pin in {CLK GATE_N A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} {
      lappend sinks "[$inst getName]/$pin"
    }
  }
  list $nets $sinks
}

proc mean_latency {sinks} {
  set total 0.0
  foreach name $sinks {
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
  }
  expr {$total / [llength $sinks]}
}

proc find_mux {tree} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "u_clk_mux_${tree}\\W+u_mux$" [$inst getName]]} {
      return $inst
    }
  }
  error "cts: no test clock mux for the $tree tree"
}

# A padding buffer stands among its loads, in microns. Left to the tool,
# one stood far off and added 0.25 ns of wire to a 0.08 ns gap.
proc load_centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[[ord::get_db_block] findInst [get_name [get_cells -of_objects [get_pins $pin]]]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Takes a padding buffer out again and joins its loads to its input net.
# remove_buffers left such a buffer in place without a message.
proc take_out_buffer {buffer} {
  set inst [[ord::get_db_block] findInst [get_name $buffer]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Puts buffers in front of the given pins until the mean latency at the
# probe pins has grown by the gap. A buffer that overshoots by more than it
# gains is taken out again. Returns the buffers kept.
proc pad_latency {pins probes gap name} {
  set added {}
  set start [mean_latency $probes]
  set left $gap
  while {$left > 0.02} {
    if {[llength $added] > 40} {
      error "cts: $name still $left ns short after [llength $added] cells"
    }
    set cell [expr {$left > 0.4 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set before [mean_latency $probes]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [load_centre $pins] \
      -buffer_name ${name}_[llength $added] -net_name ${name}_[llength $added]]
    estimate_parasitics -placement
    set after [expr {$gap - [mean_latency $probes] + $start}]
    if {abs($after) >= abs($left)} {
      take_out_buffer $buffer
      estimate_parasitics -placement
      set restored [mean_latency $probes]
      if {abs($restored - $before) > 0.001} {
        error [format "cts: %s stays at %.3f ns after its last buffer was taken out, not %.3f" $name $restored $before]
      }
      puts [format "cts: %s took out a %s that would leave %.3f ns against %.3f" $name $cell $after $left]
      break
    }
    set pins [list "[get_name $buffer]/A"]
    lappend added $buffer
    set left $after
  }
  return $added
}

# MACRO ARRAY
# The bank rows and the channels between them are found from the banks.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend banks [$inst getBBox]
  }
}
set array_west [tcl::mathfunc::min {*}[lmap box $banks { $box xMin }]]
set array_east [tcl::mathfunc::max {*}[lmap box $banks { $box xMax }]]
set row_bottoms [lsort -integer -unique [lmap box $banks { $box yMin }]]
set row_tops [lsort -integer -unique [lmap box $banks { $box yMax }]]
set band_middle [expr {([lindex $row_tops 1] + [lindex $row_bottoms 2]) / 2}]

# CORE TRUNK
# clk_core enters at the southwest corner. A trunk of large buffers runs from
# the test clock mux up the west edge and east at the height of the gap
# between rows 1 and 2. Its hub stands at the array's west edge, because the
# banks and their halos leave no row inside the array.
set root_net [[[find_mux core] findITerm X] getNet]
lassign [[find_mux core] getLocation] mux_x mux_y
set hub_x [expr {$array_west - [ord::microns_to_dbu $clock_hub_offset]}]
set rise [expr {$band_middle - $mux_y}]
set trunk_length [expr {$rise + abs($hub_x - $mux_x)}]
set segments [expr {int(ceil($trunk_length / double([ord::microns_to_dbu $clock_trunk_span])))}]
set trunk_nets {}
set trunk_cells {}
for {set step 0} {$step <= $segments} {incr step} {
  set along [expr {$step * $trunk_length / $segments}]
  if {$along <= $rise} {
    set at [list $mux_x [expr {$mux_y + $along}]]
  } else {
    set at [list [expr {$mux_x + ($along - $rise)}] $band_middle]
  }
  set location [lmap value $at { ord::dbu_to_microns $value }]
  set name [expr {$step == $segments ? "clock_hub" : "clock_trunk_$step"}]

  # The new buffer takes over the net's driver and leaves the sinks on the
  # root net, so each one lands between the last and the sinks.
  set buffer [insert_buffer -buffer_cell $clock_trunk_cell -net [$root_net getName] -location $location \
    -buffer_name $name -net_name $name]
  set inst [$block findInst [get_name $buffer]]
  lappend trunk_cells $inst
  lappend trunk_nets [[$inst findITerm A] getNet]
}
set hub_net $root_net
lappend trunk_nets $hub_net

# TAPS
# Each sink goes to the tap of its region: channel N, channel S, the west
# strip or the east strip. A tap buffer stands at the middle of its sinks.
set regions {west east north south}
foreach region $regions {
  set members($region) {}
}
foreach iterm [$hub_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [centre $iterm] x y
  if {$x < $array_west} {
    set region west
  } elseif {$x > $array_east} {
    set region east
  } elseif {$y > $band_middle} {
    set region north
  } else {
    set region south
  }
  lappend members($region) $iterm
}
set taps {}
foreach region $regions {
  if {![llength $members($region)]} {
    continue
  }
  set xs [lmap iterm $members($region) { lindex [centre $iterm] 0 }]
  set ys [lmap iterm $members($region) { lindex [centre $iterm] 1 }]
  set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  set pins [lmap iterm $members($region) { concat "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  set buffer [insert_buffer -buffer_cell $clock_trunk_cell -load_pins $pins -location $location \
    -buffer_name clock_tap_$region -net_name clock_tap_$region]
  set inst [$block findInst [get_name $buffer]]
  lappend trunk_cells $inst
  lappend taps $region $inst
  puts "cts: tap $region at $location with [llength $pins] sinks"
}

# TRUNK RULE
# The trunk and the branches to the taps take double width and spacing, and
# keep to the upper layers. The tree builder may not rebuild them.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach inst $trunk_cells {
  $inst setPlacementStatus PLACED
}
set_dont_touch [lmap inst $trunk_cells { $inst getName }]
set_dont_touch [lmap net $trunk_nets { $net getName }]

# TREES
# The tree builder keeps the trunk and balances everything below the taps,
# gated branches and the banks' clock pins included, with at most eight
# sinks a buffer to keep the fanout limit. Listing the tap nets for it
# instead leaves the gated branches unbalanced.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -apply_ndr none $::env(CTS_SLEW_OPTION) $clock_leaf_slew
estimate_parasitics -placement

# TAP BALANCE
# The taps differ in wire and in the depth of their trees, so the earlier
# taps are padded at their input to the mean latency of the latest.
set latest 0.0
dict for {region inst} $taps {
  set tap_sinks($region) [lindex [clock_network [output_net $inst]] 1]
  set latency($region) [mean_latency $tap_sinks($region)]
  set latest [expr {max($latest, $latency($region))}]
}
unset_dont_touch [lmap inst $trunk_cells { $inst getName }]
unset_dont_touch [lmap net $trunk_nets { $net getName }]
dict for {region inst} $taps {
  set added [pad_latency [list "[$inst getName]/A"] $tap_sinks($region) [expr {$latest - $latency($region)}] \
    clock_pad_$region]
  puts [format "cts: tap %s from %.3f to %.3f ns with %d cells" $region $latency($region) \
    [mean_latency $tap_sinks($region)] [llength $added]]
  foreach buffer $added {
    set inst [$block findInst [get_name $buffer]]
    lappend trunk_cells $inst
    lappend trunk_nets [output_net $inst]
  }
}
set_dont_touch [lmap inst $trunk_cells { $inst getName }]
set_dont_touch [lmap net $trunk_nets { $net getName }]

# TEST CLOCK BALANCE
# In the test modes tck reaches every register, through the muxes of the core
# and APB trees. Each tree is padded at its own input, so that tck arrives
# at all three together.
proc test_latency {tree} {
  set mux [find_mux $tree]
  set sinks [lindex [clock_network [[$mux findITerm X] getNet]] 1]
  set test_input [get_property [get_pins "[$mux getName]/A1"] arrival_max_rise]
  set mux_delay [expr {[get_property [get_pins "[$mux getName]/X"] arrival_max_rise] - \
    [get_property [get_pins "[$mux getName]/A0"] arrival_max_rise]}]
  list [expr {$test_input + $mux_delay + [mean_latency $sinks] - \
    [get_property [get_pins "[$mux getName]/X"] arrival_max_rise]}] $sinks
}
set test_root [[$block findBTerm tck] getNet]

# The tree builder takes the mux inputs for sinks of tck and hangs them in
# its tree, where padding for the TAP would delay them too. They go back on
# the tck port's net, and the buffers that fed them alone are removed.
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![$net isSpecial]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [llength [$net getBTerms]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
foreach tree {core apb} {
  set iterm [[find_mux $tree] findITerm A1]
  set net [$iterm getNet]
  if {$net ne $test_root} {
    $iterm disconnect
    $iterm connect $test_root
    remove_unloaded $net
  }
}
estimate_parasitics -placement

set mux_pins [lmap tree {core apb} { concat "[[find_mux $tree] getName]/A1" }]
set tap_pins {}
foreach iterm [$test_root getITerms] {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$name ni $mux_pins} {
    lappend tap_pins $name
  }
}
set rising [dict create]
foreach pin [all_registers -rise_clock [get_clocks tck] -clock_pins -edge_triggered] {
  dict set rising [get_full_name $pin] 1
}
set tap_rising {}
foreach name [lindex [clock_network $test_root] 1] {
  if {[dict exists $rising [string map {\\ {}} $name]]} {
    lappend tap_rising $name
  }
}
proc tree_latencies {} {
  list [lindex [test_latency core] 0] [lindex [test_latency apb] 0] [mean_latency $::tap_rising]
}

# Each tree is padded at its own input up to the latest of the three.
lassign [tree_latencies] core_latency apb_latency tap_latency
set latest [tcl::mathfunc::max $core_latency $apb_latency $tap_latency]
set test_pads {}
foreach {tree start pins probes} [list core $core_latency [lindex $mux_pins 0] [lindex $mux_pins 0] \
    apb $apb_latency [lindex $mux_pins 1] [lindex $mux_pins 1] tap $tap_latency $tap_pins $tap_rising] {
  lappend test_pads {*}[pad_latency $pins $probes [expr {$latest - $start}] clock_pad_test_$tree]
}
if {[llength $test_pads]} {
  set_dont_touch [lmap buffer $test_pads { get_name $buffer }]
}
lassign [tree_latencies] core_after apb_after tap_after
puts [format "cts: tck reaches the core tree at %.3f ns (was %.3f), the APB tree at %.3f (was %.3f), the TAP at %.3f (was %.3f)" \
  $core_after $core_latency $apb_after $apb_latency $tap_after $tap_latency]

# TIMING REPAIR
# The port budgets follow the tree, so the constraints are read again with
# the tree built. Hold is repaired with a margin, since the banks' inputs
# need about 0.1 ns more hold at sign-off than the estimates show.
set ::clock_tree_built 1
define_test_scenes
read_constraints
estimate_parasitics -placement
report_corners 4_1_cts_tree
set before [instance_names]
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
set hold_cells [hold_cells_since $before]
set list [open $::env(STAGE_OUT).hold_cells w]
puts $list [join $hold_cells "\n"]
close $list
puts "cts: [llength $hold_cells] hold cells"

# LEGAL PLACEMENT
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_corners 4_1_cts

source [file join [file dirname [info script]] save.tcl]
