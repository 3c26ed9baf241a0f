# MODE
# The flow times functional operation through the test clock muxes.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] functional.sdc]

# scan enable
# scan_en is left free in the flow, so that its tree to the scan flops and
# clock gates is built and timed. Those cells take the core clock here, so
# its budget is taken against that clock.
set_input_delay {*}$core -max 4.25 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
