# SCAN PATHS
# The flow times functional operation with scan_en free, so that the chains
# get hold repair on their own clocks. The paths that the stitched chains add
# at the scan ports exist only in shift, where sign-off's shift mode times
# them against tck alone.

# scan_in reaches the chain heads on the core and APB trees.
set_false_path -from [get_ports scan_in*]

# scan_out is the last bit of each chain gated with scan_en, and stays at 0
# in functional operation.
set_false_path -to [get_ports scan_out*]
