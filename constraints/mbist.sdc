# MODE
# The test clock muxes and reset bypasses pass the functional clocks and
# synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while the memory test runs.
set_case_analysis 0 [get_ports scan_en]
# The macros take their BIST ports for the whole run, so only the BIST
# address, data and control arcs are timed.
set_case_analysis 1 [get_pins u_row*u_bank*u_macro/A_BIST_EN]
set_case_analysis 1 [get_pins u_row*u_bank*u_macro/B_BIST_EN]

source [file join [file dirname [info script]] functional.sdc]

# scan enable
set_input_delay {*}$test -max 20.0 [get_ports scan_en]
set_input_delay {*}$test -min 0.0 [get_ports scan_en]
