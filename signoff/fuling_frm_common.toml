# Sign-off settings that every level of fuling_frm shares: macros, scan, power,
# crossings and the budgets that the specification leaves to the project

# Macros: the kit's views, our own behavioural models
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched by location after the first global placement"

[power]
workload = "test=workload"

# Clock-domain crossings, all through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_buffer*.wr_gray", "u_lane_buffer*.rd_gray"]
reason = "lane buffer write and commit pointers cross as 7-bit Gray codes, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_receiver*.locked", "u_lane_reset_sync*.u_reset_sync"]
reason = "lane lock and lane reset are levels that the core samples through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_buffer*.lane_req", "u_lane_buffer*.core_req", "u_lane_buffer*.u_core_req_sync.sync_out", "u_lane_buffer*.u_lane_req_sync.sync_out"]
reason = "four-phase reset handshake of each lane buffer: requests and acknowledgements are held levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_buffer*.u_slip_sync.event_toggle", "u_lane_buffer*.u_marker_loss_sync.event_toggle"]
reason = "slip and marker-loss events cross as toggles and are edge-detected in the core"

[[crossing]]
scheme = "reset"
from = ["lane*_rst_n"]
to = ["u_lane_reset_sync*.u_reset_sync", "u_lane_reset_sync*.u_reset_sync_meta"]
reason = "lane resets assert asynchronously and release through two flops of their lane clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.reset_sync_meta"]
reason = "the core reset is synchronized on both edges, so no port output changes between core_clk edges"

# Budgets the specification leaves to the project: scan ports, and every port in shift
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["lane*_data*", "lane*_valid", "fec_req", "cfg_req_data*", "cfg_req_valid", "cfg_rsp_ready", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["fec_data*", "fec_valid", "cfg_req_ready", "cfg_rsp_data*", "cfg_rsp_valid", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# scan_clk as it leaves each of the five clock muxes in shift
[[timing.clock]]
name = ["shift_core", "shift_lane0", "shift_lane1", "shift_lane2", "shift_lane3"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
