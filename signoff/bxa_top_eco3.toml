include = ["signoff/bxa_top_eco3.limits.toml", "signoff/coverage.toml"]
design = "build/eco3/src/design.json"

[vars]
lane_views = "build/bxa_lane_eco3/abstract"

[files]
synth = "build/bxa_top_eco3/synth/netlist.v"
def = "build/bxa_top_eco3/final/final.def"
gds = "build/bxa_top_eco3/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bxa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bxa_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan ports in the functional mode, and every port in shift, as the SDC gives them
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The lane partition, hardened apart; its views are written by its own flow
[[macro]]
name = "bxa_lane"
lef = "$lane_views/bxa_lane.lef"
gds = "build/bxa_lane_eco3/final/final.gds"
report = "build/signoff/bxa_lane_eco3/report.json"
lib = { slow = "$lane_views/bxa_lane_slow.lib", typical = "$lane_views/bxa_lane_typ.lib", fast = "$lane_views/bxa_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane*.rst_n"]
modes = ["func"]
reason = "each lane releases rst_n through reset synchronizers of its own, which the lane's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset pin, released through the top's two-flop reset synchronizer"
