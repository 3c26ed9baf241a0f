include = "signoff/icefish_gce.limits.toml"
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "build/synth/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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

# DECKS
# The kit's extra rules run on one core each and took over 45 minutes on this
# die, so they are left out as at a release.
[decks]
extra_rules = false

# TEST STRUCTURE
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow; the RTL ties scan_out to 0"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches where a scan chain passes between clock trees or leaves a falling-edge register"

[[allow]]
what = "constant_output"
names = ["req_data[30]", "req_data[31]"]
reason = "bits 31:30 of the request word are 0 by the interface specification"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "only word accesses are defined, so address bits 1:0 are ignored, and no register has bits above 23"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n", "apb_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the interface specification lets a tester change a reset only while tck is held low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "apb_rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "outside reset pins, each released through a two-stage synchronizer of the clock it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_apb_regs.cfg_ack", "u_apb_regs.core_fresh", "u_apb_regs.status_req", "u_apb_regs.status_ack", "u_tap.bist_start_toggle", "u_mbist.busy_q"]
to = ["u_apb_regs.u_sync_*", "u_mbist.u_start_sync.*", "u_tap.u_sync_log_busy.*"]
reason = "request and acknowledge toggles of the register file, the core_fresh level that the core sets at its reset to ask for the configuration again, the MBIST start toggle and the MBIST busy level, each through a two-stage gce_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_enable", "u_apb_regs.hold_prefetch", "u_apb_regs.hold_samples", "u_apb_regs.hold_lines", "u_apb_regs.hold_overdue"]
reason = "configuration words held in the APB domain until the core has taken them at the synchronized configuration request toggle; they have no reset and change only while the configuration pair (cfg_req, cfg_ack) is idle, and that pair is reset only with the core, in both domains"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.clear_hold"]
reason = "the W1C word held in the APB domain until the core has taken it in a status round; it has no reset and changes only while the status pair (status_req, status_ack) is idle, at the edge that toggles the request, and that pair is reset only with the APB domain, in both domains"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snap_sticky", "u_apb_regs.snap_live", "u_apb_regs.snap_slots", "u_apb_regs.snap_log", "u_apb_regs.snap_tiles"]
reason = "status snapshot held in the core domain until the APB side has loaded it at the synchronized acknowledge toggle; it has no reset and changes only while the status pair (status_req, status_ack) is busy, and that pair is reset only with the APB domain, in both domains"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.busy_q", "u_mbist.log_*"]
to = ["u_tap.dr_shift"]
reason = "the MBIST log words (log_*_q; the log_*_pipe_q registers reach only the core domain) change only at a core reset or at the end of a run, at the edge where BUSY falls, and the TAP captures the log only while its synchronized copy of BUSY is 0; a capture that meets the rise of BUSY takes the old log with bit 2 as 0 or 1, and one that meets a core reset can mix the old log and 0, as the interface specification states for the core reset"

# POWER GOAL
# Release 1.1 drew 86.16 mW at the workload, 0.80 mW of it in its hold cells
# and the nets they drive. Delay cells in place of buffer chains keep about
# 60% of a chain's energy, which saves about 0.24 of the 0.61 mW of the tree
# stage's cells, and padding only the endpoints below the margin removes
# most of the routed repair's 0.17 mW. The layout flow note derives the
# 0.40 mW from the breakdown of release 1.1.
[[goal]]
figure = "power_mw"
max = 85.76

# POWER
# The sustained workload draws more than an all-macro BIST run (81.8 against
# 63.1 mW from make gls-power on the routed layout of release 1.1), so it
# sets the power figure. The feed points are the five supply tap sites of each rail on
# TopMetal1.
[power]
workload = "test=workload"
sources.VDD = [["TopMetal1", 1260.36, 837.27], ["TopMetal1", 660.36, 426.19], ["TopMetal1", 1860.36, 426.19], ["TopMetal1", 660.36, 1248.34], ["TopMetal1", 1860.36, 1248.34]]
sources.VSS = [["TopMetal1", 1230.36, 837.27], ["TopMetal1", 630.36, 426.19], ["TopMetal1", 1890.36, 426.19], ["TopMetal1", 630.36, 1248.34], ["TopMetal1", 1890.36, 1248.34]]
