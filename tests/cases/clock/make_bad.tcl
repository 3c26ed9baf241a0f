# A routed design whose bank (0, 0) takes its port A clock 2 ns late, behind
# three delay cells, which the clock check must fail on.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

set pins [list [get_full_name [get_pins u_row0*u_bank0*u_macro/A_CLK]]]
for {set step 0} {$step < 3} {incr step} {
  set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins -buffer_name late_clock_$step \
    -net_name late_clock_$step]
  set pins [list "[get_name $cell]/A"]
}
write_db $::env(STAGE_OUT)
