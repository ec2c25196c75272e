include = ["signoff/bxa_lane_eco3.limits.toml", "signoff/coverage.toml"]
design = "build/eco3/src/designs/bxa_lane.json"

[files]
synth = "build/bxa_lane_eco3/synth/netlist.v"
def = "build/bxa_lane_eco3/final/final.def"
gds = "build/bxa_lane_eco3/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bxa_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bxa_lane.shift.sdc"]

# Port budgets, derived from the top's in the functional SDC
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_lock"]
modes = ["func"]
input_ns = [0.0, 2.35]
against = "pin"

[[timing.port]]
name = ["bx_*", "cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_rx_reset", "cfg_core_reset", "slot_ready"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*", "cfg_rx_in_reset", "cfg_core_in_reset", "slot_valid", "slot_data*"]
modes = ["func"]
output_ns = [0.0, 2.5]

# Scan ports get the top's budget plus its wire across the strip. Chain 0 runs on rx_clk,
# which the top times from its own pin.
[[timing.port]]
name = ["scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]"]
modes = ["func"]
input_ns = [0.0, 3.45]

[[timing.port]]
name = ["scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]"]
modes = ["func"]
output_ns = [0.0, 3.45]

[[timing.port]]
name = ["scan_in[0]"]
modes = ["func"]
input_ns = [0.0, 3.45]
against = "pin"

[[timing.port]]
name = ["scan_out[0]"]
modes = ["func"]
output_ns = [0.0, 3.45]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings between rx_clk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["*u_elastic_buffer.u_write.write_pointer_gray*"]
reason = "the Gray-coded elastic buffer write pointer, one bit change per word, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_elastic_buffer.u_write.write_running*"]
reason = "the write side's running flag, a level into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_clocking.u_rx_request_sync.sync_out*"]
reason = "the rx soft reset request as seen in the rx domain, echoed back into a two-flop synchronizer for the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["*u_clocking.rx_reset_request*", "*u_clocking.rx_ready*"]
reason = "rx soft reset request and the rx domain's ready state, levels held until answered"

[[crossing]]
scheme = "qualified"
from = ["*u_elastic_buffer.u_write.entry_data*", "*u_elastic_buffer.u_write.entry_valid*"]
reason = "elastic buffer words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset pin, released through a two-flop reset synchronizer in each domain"
