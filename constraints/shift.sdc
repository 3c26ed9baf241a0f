# MODE
# The test clock muxes pass tck and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] test.sdc]
