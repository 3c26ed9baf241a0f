# MODE
# The test clock muxes and reset bypasses pass the functional clocks and
# synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] functional.sdc]

# scan enable
set_input_delay {*}$test -max 20.0 [get_ports scan_en]
set_input_delay {*}$test -min 0.0 [get_ports scan_en]
