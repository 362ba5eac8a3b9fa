include = "signoff/spindle_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/spindle_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spindle_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["model/fakeram7_256x256.sv"]

# The hardened lane, placed four times, from the lane's own build and run
[[macro]]
name = "spindle_lane"
lef = "build/spindle_lane/views/spindle_lane.lef"
gds = "build/spindle_lane/views/spindle_lane.gds"
lib = { slow = "build/spindle_lane/views/spindle_lane_slow.lib", typical = "build/spindle_lane/views/spindle_lane_typical.lib", fast = "build/spindle_lane/views/spindle_lane_fast.lib" }
report = "build/signoff/spindle_lane/report.json"

# Port budgets beyond the specification's: the same figures in shift mode,
# clock and reset drivers, and 30% of the chain's period at the scan ports
[[timing.port]]
name = ["exp0_*", "exp1_*", "exp2_*", "exp3_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fused_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n", "presetn"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.283]
output_ns = [0.0, 0.283]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; scan_en and test_mode only open the scan muxes and clock gates"

# Crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.requested"]
gated_by = ["u_reset.u_apb_sync.sync_rst_n"]
reason = "request of the four-phase write handshake into u_cdc.u_request_sync, dropped at once by the synchronized presetn"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_rows", "u_apb.hold_status", "u_apb.hold_table", "u_apb.hold_address", "u_apb.hold_data"]
reason = "the held write, stable from before request rises until acknowledge returns, and taken in the cycle that the synchronized request first shows high"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge"]
reason = "acknowledge of the write handshake, into u_cdc.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.status", "u_cdc.rows_field"]
reason = "STATUS bits are independent sticky flags; STRIPE_ROWS changes only on a write, while apb_pready holds the APB side until the acknowledge, and is read as a whole only after that"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asserted asynchronously and released through reset_sync in their own domain"

[files]
synth = "build/spindle_top/synth/spindle_top.v"
def = "build/spindle_top/final/spindle_top.def"
gds = "build/spindle_top/final/spindle_top.gds"
