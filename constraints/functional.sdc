# CLOCKS
create_clock -name clk_core -period 8.5 [get_ports clk_core]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join [file dirname [info script]] environment.sdc]

# CLOCK CROSSINGS
# The three clocks are asynchronous and every crossing ends in a synchronizer,
# so each crossing is bounded to the faster clock's period and has no hold check.
set_max_delay -ignore_clock_latency 8.5 -from [get_clocks clk_core] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks apb_clk]
set_max_delay -ignore_clock_latency 8.5 -from [get_clocks apb_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 8.5 -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
set_max_delay -ignore_clock_latency 8.5 -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

# RESETS
# Each reset is asserted asynchronously and released through its domain's
# synchronizer, so the path to the synchronizer is only bounded and has no
# hold check.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 8.5 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay -clock apb_clk 0.0 [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
set_input_delay -clock tck 0.0 [get_ports trst_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# tile fill and tile request
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3.4 [get_ports {fill_tdata* fill_tvalid fill_tlast fill_tid* req_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {fill_tdata* fill_tvalid fill_tlast fill_tid* req_ready}]
set_output_delay {*}$core -max 3.4 [get_ports {fill_tready req_data* req_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {fill_tready req_data* req_valid}]

# grid nodes
set_input_delay {*}$core -max 4.3 [get_ports {grid_tdata* grid_tvalid grid_tlast}]
set_input_delay {*}$core -min 0.0 [get_ports {grid_tdata* grid_tvalid grid_tlast}]
set_output_delay {*}$core -max 4.3 [get_ports grid_tready]
set_output_delay {*}$core -min 0.0 [get_ports grid_tready]

# output pixels
set_input_delay {*}$core -max 4.6 [get_ports out_tready]
set_input_delay {*}$core -min 0.0 [get_ports out_tready]
set_output_delay {*}$core -max 4.6 [get_ports {out_tdata* out_tvalid out_tlast out_tuser out_tdest*}]
set_output_delay {*}$core -min 0.0 [get_ports {out_tdata* out_tvalid out_tlast out_tuser out_tdest*}]

# APB
set apb [at_mean_arrival apb_clk]
set_input_delay {*}$apb -max 9.0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb -min 0.0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$apb -max 9.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# TAP and scan
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 20.0 [get_ports {tms tdi test_mode scan_in*}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi test_mode scan_in*}]
set_output_delay {*}$test -max 20.0 [get_ports {tdo scan_out*}]
set_output_delay {*}$test -min 0.0 [get_ports {tdo scan_out*}]
