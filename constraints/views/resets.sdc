# RESETS
# Each reset is asserted asynchronously and released through its domain's
# two-stage synchronizer, so a chip times nothing to the pins. Timing from
# them is cut for the models and their check alone, since sign-off keeps
# the bound to each synchronizer. The model writer ignores
# set_disable_timing on a port, so a false path does the cutting.
set_false_path -from [get_ports {rst_core_n apb_rst_n trst_n}]
