# LIBRARIES
# One corner a session. With several corners loaded, every timing model
# took the slow corner's clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}

# DESIGN
read_db $::env(STAGE_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ABSTRACT
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}

# CONSTRAINTS
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -map_hpins $::env(SDC_OUT)
}

# TIMING MODEL
# The constraints read here carry no driving cell on the inputs. The model
# would otherwise count the driving cell's delay into every arc from the
# clock port. The views' own files come last, after the mode's constraints.
if {[info exists ::env(LIB_OUT)]} {
  foreach sdc [split [string trim $::env(VIEW_EXTRA_SDC)]] {
    read_sdc $sdc
  }
  write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN) $::env(LIB_OUT)
}
