# LIMITS
set insertion_limit 3.0
set skew_limit 0.6

# DESIGN
# One corner a session, so that no latency mixes the corners. The routed
# design takes the final stage's parasitics and the functional mode's
# constraints.
set corner $::env(CORNER)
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
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# The limits are on the tree itself, so the derates of on-chip variation
# are taken off and the early and late latencies are one.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# SINKS
# Every rising-edge register and macro clock pin of clk_core. Clock gates
# pass the clock on and are no sinks.
set pins [all_registers -rise_clock [get_clocks clk_core] -clock_pins -edge_triggered]
foreach cell [get_cells *] {
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
}
set flops {}
set macros {}
set seen [dict create]
foreach pin $pins {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [dict exists $seen [get_full_name $pin]]} {
    continue
  }
  dict set seen [get_full_name $pin] 1
  set latency [get_property $pin arrival_max_rise]
  if {$latency eq "" || $latency > 1e20} {
    error "clock tree: clk_core does not reach [get_full_name $pin]"
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    lappend macros [list $latency [get_full_name $pin]]
  } else {
    lappend flops [list $latency [get_full_name $pin]]
  }
}
if {![llength $flops] || ![llength $macros]} {
  error "clock tree: found [llength $flops] flop and [llength $macros] macro clock pins of clk_core"
}

# INSERTION AND SKEW
set sinks [lsort -real -index 0 [concat $flops $macros]]
lassign [lindex $sinks 0] earliest first
lassign [lindex $sinks end] latest last
set insertion $latest
set skew [expr {$latest - $earliest}]
set macro_times [lmap sink $macros { lindex $sink 0 }]
puts [format "clock tree %s: %d flops, %d macro clock pins" $corner [llength $flops] [llength $macros]]
puts [format "  earliest %.3f ns at %s" $earliest $first]
puts [format "  latest   %.3f ns at %s" $latest $last]
puts [format "  macro clock pins %.3f to %.3f ns" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
puts [format "FIGURE clock_insertion_%s_ns %.3f" $corner $insertion]
puts [format "FIGURE clock_skew_%s_ns %.3f" $corner $skew]

set faults 0
if {$insertion > $insertion_limit} {
  puts [format "FAIL %s insertion delay %.3f ns over %.1f ns" $corner $insertion $insertion_limit]
  incr faults
}
if {$skew > $skew_limit} {
  puts [format "FAIL %s skew %.3f ns over %.1f ns" $corner $skew $skew_limit]
  incr faults
}
if {$faults} {
  error "clock tree: $faults limits missed at the $corner corner"
}
puts [format "PASS %s insertion %.3f ns, skew %.3f ns" $corner $insertion $skew]
