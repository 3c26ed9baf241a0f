# SCAN PATHS
# The flow times functional operation with scan_en free, so that the chains
# get hold repair on their own clocks. scan_out is the last bit of each chain
# gated with scan_en, and stays at 0 in functional operation. Its paths from
# the core and APB trees exist only in shift, where sign-off's shift mode
# times them against tck alone.
set_false_path -to [get_ports scan_out*]
