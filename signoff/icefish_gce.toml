include = "signoff/icefish_gce.limits.toml"
design = "design.json"

[files]
synth = "build/synth/synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_512x16_c2_bm_bist.sv"]

# TEST STRUCTURE
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow; the RTL ties scan_out to 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "apb_rst_n", "trst_n"]
reason = "outside reset pins, released through a synchronizer in each domain"

# POWER
# The sustained workload draws more than an all-macro BIST run (73.0 against
# 54.9 mW in the netlist power comparison), so it sets the power figure. The
# feed points are the five supply tap sites of each rail on TopMetal1.
[power]
workload = "test=workload"
sources.VDD = [["TopMetal1", 1260.36, 835.38], ["TopMetal1", 660.36, 425.25], ["TopMetal1", 1860.36, 425.25], ["TopMetal1", 660.36, 1245.51], ["TopMetal1", 1860.36, 1245.51]]
sources.VSS = [["TopMetal1", 1230.36, 835.38], ["TopMetal1", 630.36, 425.25], ["TopMetal1", 1890.36, 425.25], ["TopMetal1", 630.36, 1245.51], ["TopMetal1", 1890.36, 1245.51]]
