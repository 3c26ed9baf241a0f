# LIBRARIES
set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN RULES
# Registers keep their names and polarity, and constant or equal ones stay,
# so that equivalence and sign-off's RTL checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $::env(DESIGN) {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# SYNTHESIS
set out $::env(SYNTH_DIR)
synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_design_area > $out/area.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
write_netlist $out/synth.v
