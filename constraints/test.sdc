# CLOCKS
# Only tck is defined: the test clock muxes take it to every register.
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

source [file join [file dirname [info script]] environment.sdc]

# PORT BUDGETS
# Every port but tck is timed against tck, the resets included, because the
# reset synchronizers are bypassed.
source /opt/signoff/sdc.tcl
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 20.0 [all_inputs -no_clocks]
set_input_delay {*}$test -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$test -max 20.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]
