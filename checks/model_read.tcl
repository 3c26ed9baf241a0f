read_liberty $::env(MODEL_LIB)
set cells [get_lib_cells */*]
set pins [get_lib_pins -of_objects [lindex $cells 0]]
puts "read $::env(MODEL_LIB): [llength $cells] cell [lmap cell $cells { get_name $cell }], [llength $pins] pins"
