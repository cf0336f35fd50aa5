include = "signoff/concentrator.limits.toml"
design = "designs/concentrator.json"

[files]
synth = "build/concentrator/synth.v"
def = "build/concentrator/final.def"
gds = "build/concentrator/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "stats_lane"
lef = "build/stats_lane/abstract/stats_lane.lef"
gds = "build/stats_lane/stats_lane.gds"
lib = { slow = "build/stats_lane/abstract/stats_lane_slow.lib", typical = "build/stats_lane/abstract/stats_lane_typ.lib", fast = "build/stats_lane/abstract/stats_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/concentrator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/concentrator.shift.sdc"]

# Scan ports in functional mode, against the mean clock arrival
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through two-stage synchronisers in the domains that use it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronisers so that scan controls every reset"
