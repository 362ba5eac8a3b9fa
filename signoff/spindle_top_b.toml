include = "signoff/spindle_top_b.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/spindle_top_b.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spindle_top_b.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["model/fakeram7_256x256.sv"]

# The hardened lane, placed four times, from the lane's B build and run
[[macro]]
name = "spindle_lane"
lef = "build/spindle_lane_b/views/spindle_lane.lef"
gds = "build/spindle_lane_b/views/spindle_lane.gds"
lib = { slow = "build/spindle_lane_b/views/spindle_lane_slow.lib", typical = "build/spindle_lane_b/views/spindle_lane_typical.lib", fast = "build/spindle_lane_b/views/spindle_lane_fast.lib" }
report = "build/signoff/spindle_lane_b/report.json"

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
from = ["u_apb.flush_requested"]
gated_by = ["u_reset.u_apb_sync.sync_rst_n"]
reason = "request of the flush handshake that follows presetn, into u_cdc.u_flush_request_sync, dropped at once by the synchronized presetn"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.flush_acknowledge"]
reason = "acknowledge of the flush handshake, into u_cdc.u_flush_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.status", "u_cdc.rows_default"]
reason = "STATUS bits are independent sticky flags; rows_default is a single flag that selects STRIPE_ROWS's reset value, set by a core reset and cleared by a write"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.rows_written"]
reason = "STRIPE_ROWS as written, which has no reset and changes only on a write, while apb_pready holds the APB side until the acknowledge; a core reset changes rows_default alone, so a read never takes a mix of two values"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_apb_sync.sync_rst_n", "u_reset.u_core_sync.sync_rst_n"]
reason = "each side's synchronized reset drops its own handshake signals at once (request and flush_request with apb_rst_n, acknowledge_out and flush_acknowledge_out with core_active), so it reaches the far side's first synchronizer stages and nothing else there"

# Structure the design intends
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch that is open while the clock is low, so that the tester or the next chain takes the bit on a clock edge that arrives later"

[[allow]]
what = "constant_output"
names = ["fused_tdata[30]", "fused_tdata[31]"]
reason = "the fused word is {2'b0, B, G, R}, so its top two bits are 0 (interface, section Top ports)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "address bits 1:0 are ignored, and no register holds a written bit above bit 11 (interface, section APB registers)"

# Supply feed: bumps on a 50 um pitch, each as feed points over a 16 um pad
# on the M9 straps, an integration assumption. The lines between the markers
# are written by flow/spindle_top/bumps.tcl from the die size and the M9
# straps; run it again after either changes, with this file's path.
[power]
# bumps: begin
sources.VDD = [["M9", 33.200, 19.280], ["M9", 33.200, 21.280], ["M9", 33.200, 23.280], ["M9", 33.200, 25.280], ["M9", 33.200, 27.280], ["M9", 33.200, 29.280], ["M9", 33.200, 31.280], ["M9", 33.200, 33.280], ["M9", 33.200, 35.280], ["M9", 33.200, 69.280], ["M9", 33.200, 71.280], ["M9", 33.200, 73.280], ["M9", 33.200, 75.280], ["M9", 33.200, 77.280], ["M9", 33.200, 79.280], ["M9", 33.200, 81.280], ["M9", 33.200, 83.280], ["M9", 33.200, 85.280], ["M9", 33.200, 119.280], ["M9", 33.200, 121.280], ["M9", 33.200, 123.280], ["M9", 33.200, 125.280], ["M9", 33.200, 127.280], ["M9", 33.200, 129.280], ["M9", 33.200, 131.280], ["M9", 33.200, 133.280], ["M9", 33.200, 135.280], ["M9", 33.200, 169.280], ["M9", 33.200, 171.280], ["M9", 33.200, 173.280], ["M9", 33.200, 175.280], ["M9", 33.200, 177.280], ["M9", 33.200, 179.280], ["M9", 33.200, 181.280], ["M9", 33.200, 183.280], ["M9", 33.200, 185.280], ["M9", 33.200, 219.280], ["M9", 33.200, 221.280], ["M9", 33.200, 223.280], ["M9", 33.200, 225.280], ["M9", 33.200, 227.280], ["M9", 33.200, 229.280], ["M9", 33.200, 231.280], ["M9", 33.200, 233.280], ["M9", 33.200, 235.280], ["M9", 33.200, 269.280], ["M9", 33.200, 271.280], ["M9", 33.200, 273.280], ["M9", 33.200, 275.280], ["M9", 33.200, 277.280], ["M9", 33.200, 279.280], ["M9", 33.200, 281.280], ["M9", 33.200, 283.280], ["M9", 33.200, 285.280], ["M9", 83.200, 19.280], ["M9", 83.200, 21.280], ["M9", 83.200, 23.280], ["M9", 83.200, 25.280], ["M9", 83.200, 27.280], ["M9", 83.200, 29.280], ["M9", 83.200, 31.280], ["M9", 83.200, 33.280], ["M9", 83.200, 35.280], ["M9", 83.200, 69.280], ["M9", 83.200, 71.280], ["M9", 83.200, 73.280], ["M9", 83.200, 75.280], ["M9", 83.200, 77.280], ["M9", 83.200, 79.280], ["M9", 83.200, 81.280], ["M9", 83.200, 83.280], ["M9", 83.200, 85.280], ["M9", 83.200, 119.280], ["M9", 83.200, 121.280], ["M9", 83.200, 123.280], ["M9", 83.200, 125.280], ["M9", 83.200, 127.280], ["M9", 83.200, 129.280], ["M9", 83.200, 131.280], ["M9", 83.200, 133.280], ["M9", 83.200, 135.280], ["M9", 83.200, 169.280], ["M9", 83.200, 171.280], ["M9", 83.200, 173.280], ["M9", 83.200, 175.280], ["M9", 83.200, 177.280], ["M9", 83.200, 179.280], ["M9", 83.200, 181.280], ["M9", 83.200, 183.280], ["M9", 83.200, 185.280], ["M9", 83.200, 219.280], ["M9", 83.200, 221.280], ["M9", 83.200, 223.280], ["M9", 83.200, 225.280], ["M9", 83.200, 227.280], ["M9", 83.200, 229.280], ["M9", 83.200, 231.280], ["M9", 83.200, 233.280], ["M9", 83.200, 235.280], ["M9", 83.200, 269.280], ["M9", 83.200, 271.280], ["M9", 83.200, 273.280], ["M9", 83.200, 275.280], ["M9", 83.200, 277.280], ["M9", 83.200, 279.280], ["M9", 83.200, 281.280], ["M9", 83.200, 283.280], ["M9", 83.200, 285.280], ["M9", 133.200, 19.280], ["M9", 133.200, 21.280], ["M9", 133.200, 23.280], ["M9", 133.200, 25.280], ["M9", 133.200, 27.280], ["M9", 133.200, 29.280], ["M9", 133.200, 31.280], ["M9", 133.200, 33.280], ["M9", 133.200, 35.280], ["M9", 133.200, 69.280], ["M9", 133.200, 71.280], ["M9", 133.200, 73.280], ["M9", 133.200, 75.280], ["M9", 133.200, 77.280], ["M9", 133.200, 79.280], ["M9", 133.200, 81.280], ["M9", 133.200, 83.280], ["M9", 133.200, 85.280], ["M9", 133.200, 119.280], ["M9", 133.200, 121.280], ["M9", 133.200, 123.280], ["M9", 133.200, 125.280], ["M9", 133.200, 127.280], ["M9", 133.200, 129.280], ["M9", 133.200, 131.280], ["M9", 133.200, 133.280], ["M9", 133.200, 135.280], ["M9", 133.200, 169.280], ["M9", 133.200, 171.280], ["M9", 133.200, 173.280], ["M9", 133.200, 175.280], ["M9", 133.200, 177.280], ["M9", 133.200, 179.280], ["M9", 133.200, 181.280], ["M9", 133.200, 183.280], ["M9", 133.200, 185.280], ["M9", 133.200, 219.280], ["M9", 133.200, 221.280], ["M9", 133.200, 223.280], ["M9", 133.200, 225.280], ["M9", 133.200, 227.280], ["M9", 133.200, 229.280], ["M9", 133.200, 231.280], ["M9", 133.200, 233.280], ["M9", 133.200, 235.280], ["M9", 133.200, 269.280], ["M9", 133.200, 271.280], ["M9", 133.200, 273.280], ["M9", 133.200, 275.280], ["M9", 133.200, 277.280], ["M9", 133.200, 279.280], ["M9", 133.200, 281.280], ["M9", 133.200, 283.280], ["M9", 133.200, 285.280], ["M9", 183.200, 19.280], ["M9", 183.200, 21.280], ["M9", 183.200, 23.280], ["M9", 183.200, 25.280], ["M9", 183.200, 27.280], ["M9", 183.200, 29.280], ["M9", 183.200, 31.280], ["M9", 183.200, 33.280], ["M9", 183.200, 35.280], ["M9", 183.200, 69.280], ["M9", 183.200, 71.280], ["M9", 183.200, 73.280], ["M9", 183.200, 75.280], ["M9", 183.200, 77.280], ["M9", 183.200, 79.280], ["M9", 183.200, 81.280], ["M9", 183.200, 83.280], ["M9", 183.200, 85.280], ["M9", 183.200, 119.280], ["M9", 183.200, 121.280], ["M9", 183.200, 123.280], ["M9", 183.200, 125.280], ["M9", 183.200, 127.280], ["M9", 183.200, 129.280], ["M9", 183.200, 131.280], ["M9", 183.200, 133.280], ["M9", 183.200, 135.280], ["M9", 183.200, 169.280], ["M9", 183.200, 171.280], ["M9", 183.200, 173.280], ["M9", 183.200, 175.280], ["M9", 183.200, 177.280], ["M9", 183.200, 179.280], ["M9", 183.200, 181.280], ["M9", 183.200, 183.280], ["M9", 183.200, 185.280], ["M9", 183.200, 219.280], ["M9", 183.200, 221.280], ["M9", 183.200, 223.280], ["M9", 183.200, 225.280], ["M9", 183.200, 227.280], ["M9", 183.200, 229.280], ["M9", 183.200, 231.280], ["M9", 183.200, 233.280], ["M9", 183.200, 235.280], ["M9", 183.200, 269.280], ["M9", 183.200, 271.280], ["M9", 183.200, 273.280], ["M9", 183.200, 275.280], ["M9", 183.200, 277.280], ["M9", 183.200, 279.280], ["M9", 183.200, 281.280], ["M9", 183.200, 283.280], ["M9", 183.200, 285.280], ["M9", 233.200, 19.280], ["M9", 233.200, 21.280], ["M9", 233.200, 23.280], ["M9", 233.200, 25.280], ["M9", 233.200, 27.280], ["M9", 233.200, 29.280], ["M9", 233.200, 31.280], ["M9", 233.200, 33.280], ["M9", 233.200, 35.280], ["M9", 233.200, 69.280], ["M9", 233.200, 71.280], ["M9", 233.200, 73.280], ["M9", 233.200, 75.280], ["M9", 233.200, 77.280], ["M9", 233.200, 79.280], ["M9", 233.200, 81.280], ["M9", 233.200, 83.280], ["M9", 233.200, 85.280], ["M9", 233.200, 119.280], ["M9", 233.200, 121.280], ["M9", 233.200, 123.280], ["M9", 233.200, 125.280], ["M9", 233.200, 127.280], ["M9", 233.200, 129.280], ["M9", 233.200, 131.280], ["M9", 233.200, 133.280], ["M9", 233.200, 135.280], ["M9", 233.200, 169.280], ["M9", 233.200, 171.280], ["M9", 233.200, 173.280], ["M9", 233.200, 175.280], ["M9", 233.200, 177.280], ["M9", 233.200, 179.280], ["M9", 233.200, 181.280], ["M9", 233.200, 183.280], ["M9", 233.200, 185.280], ["M9", 233.200, 219.280], ["M9", 233.200, 221.280], ["M9", 233.200, 223.280], ["M9", 233.200, 225.280], ["M9", 233.200, 227.280], ["M9", 233.200, 229.280], ["M9", 233.200, 231.280], ["M9", 233.200, 233.280], ["M9", 233.200, 235.280], ["M9", 233.200, 269.280], ["M9", 233.200, 271.280], ["M9", 233.200, 273.280], ["M9", 233.200, 275.280], ["M9", 233.200, 277.280], ["M9", 233.200, 279.280], ["M9", 233.200, 281.280], ["M9", 233.200, 283.280], ["M9", 233.200, 285.280], ["M9", 283.200, 19.280], ["M9", 283.200, 21.280], ["M9", 283.200, 23.280], ["M9", 283.200, 25.280], ["M9", 283.200, 27.280], ["M9", 283.200, 29.280], ["M9", 283.200, 31.280], ["M9", 283.200, 33.280], ["M9", 283.200, 35.280], ["M9", 283.200, 69.280], ["M9", 283.200, 71.280], ["M9", 283.200, 73.280], ["M9", 283.200, 75.280], ["M9", 283.200, 77.280], ["M9", 283.200, 79.280], ["M9", 283.200, 81.280], ["M9", 283.200, 83.280], ["M9", 283.200, 85.280], ["M9", 283.200, 119.280], ["M9", 283.200, 121.280], ["M9", 283.200, 123.280], ["M9", 283.200, 125.280], ["M9", 283.200, 127.280], ["M9", 283.200, 129.280], ["M9", 283.200, 131.280], ["M9", 283.200, 133.280], ["M9", 283.200, 135.280], ["M9", 283.200, 169.280], ["M9", 283.200, 171.280], ["M9", 283.200, 173.280], ["M9", 283.200, 175.280], ["M9", 283.200, 177.280], ["M9", 283.200, 179.280], ["M9", 283.200, 181.280], ["M9", 283.200, 183.280], ["M9", 283.200, 185.280], ["M9", 283.200, 219.280], ["M9", 283.200, 221.280], ["M9", 283.200, 223.280], ["M9", 283.200, 225.280], ["M9", 283.200, 227.280], ["M9", 283.200, 229.280], ["M9", 283.200, 231.280], ["M9", 283.200, 233.280], ["M9", 283.200, 235.280], ["M9", 283.200, 269.280], ["M9", 283.200, 271.280], ["M9", 283.200, 273.280], ["M9", 283.200, 275.280], ["M9", 283.200, 277.280], ["M9", 283.200, 279.280], ["M9", 283.200, 281.280], ["M9", 283.200, 283.280], ["M9", 283.200, 285.280], ["M9", 333.200, 19.280], ["M9", 333.200, 21.280], ["M9", 333.200, 23.280], ["M9", 333.200, 25.280], ["M9", 333.200, 27.280], ["M9", 333.200, 29.280], ["M9", 333.200, 31.280], ["M9", 333.200, 33.280], ["M9", 333.200, 35.280], ["M9", 333.200, 69.280], ["M9", 333.200, 71.280], ["M9", 333.200, 73.280], ["M9", 333.200, 75.280], ["M9", 333.200, 77.280], ["M9", 333.200, 79.280], ["M9", 333.200, 81.280], ["M9", 333.200, 83.280], ["M9", 333.200, 85.280], ["M9", 333.200, 119.280], ["M9", 333.200, 121.280], ["M9", 333.200, 123.280], ["M9", 333.200, 125.280], ["M9", 333.200, 127.280], ["M9", 333.200, 129.280], ["M9", 333.200, 131.280], ["M9", 333.200, 133.280], ["M9", 333.200, 135.280], ["M9", 333.200, 169.280], ["M9", 333.200, 171.280], ["M9", 333.200, 173.280], ["M9", 333.200, 175.280], ["M9", 333.200, 177.280], ["M9", 333.200, 179.280], ["M9", 333.200, 181.280], ["M9", 333.200, 183.280], ["M9", 333.200, 185.280], ["M9", 333.200, 219.280], ["M9", 333.200, 221.280], ["M9", 333.200, 223.280], ["M9", 333.200, 225.280], ["M9", 333.200, 227.280], ["M9", 333.200, 229.280], ["M9", 333.200, 231.280], ["M9", 333.200, 233.280], ["M9", 333.200, 235.280], ["M9", 333.200, 269.280], ["M9", 333.200, 271.280], ["M9", 333.200, 273.280], ["M9", 333.200, 275.280], ["M9", 333.200, 277.280], ["M9", 333.200, 279.280], ["M9", 333.200, 281.280], ["M9", 333.200, 283.280], ["M9", 333.200, 285.280], ["M9", 383.200, 19.280], ["M9", 383.200, 21.280], ["M9", 383.200, 23.280], ["M9", 383.200, 25.280], ["M9", 383.200, 27.280], ["M9", 383.200, 29.280], ["M9", 383.200, 31.280], ["M9", 383.200, 33.280], ["M9", 383.200, 35.280], ["M9", 383.200, 69.280], ["M9", 383.200, 71.280], ["M9", 383.200, 73.280], ["M9", 383.200, 75.280], ["M9", 383.200, 77.280], ["M9", 383.200, 79.280], ["M9", 383.200, 81.280], ["M9", 383.200, 83.280], ["M9", 383.200, 85.280], ["M9", 383.200, 119.280], ["M9", 383.200, 121.280], ["M9", 383.200, 123.280], ["M9", 383.200, 125.280], ["M9", 383.200, 127.280], ["M9", 383.200, 129.280], ["M9", 383.200, 131.280], ["M9", 383.200, 133.280], ["M9", 383.200, 135.280], ["M9", 383.200, 169.280], ["M9", 383.200, 171.280], ["M9", 383.200, 173.280], ["M9", 383.200, 175.280], ["M9", 383.200, 177.280], ["M9", 383.200, 179.280], ["M9", 383.200, 181.280], ["M9", 383.200, 183.280], ["M9", 383.200, 185.280], ["M9", 383.200, 219.280], ["M9", 383.200, 221.280], ["M9", 383.200, 223.280], ["M9", 383.200, 225.280], ["M9", 383.200, 227.280], ["M9", 383.200, 229.280], ["M9", 383.200, 231.280], ["M9", 383.200, 233.280], ["M9", 383.200, 235.280], ["M9", 383.200, 269.280], ["M9", 383.200, 271.280], ["M9", 383.200, 273.280], ["M9", 383.200, 275.280], ["M9", 383.200, 277.280], ["M9", 383.200, 279.280], ["M9", 383.200, 281.280], ["M9", 383.200, 283.280], ["M9", 383.200, 285.280], ["M9", 433.200, 19.280], ["M9", 433.200, 21.280], ["M9", 433.200, 23.280], ["M9", 433.200, 25.280], ["M9", 433.200, 27.280], ["M9", 433.200, 29.280], ["M9", 433.200, 31.280], ["M9", 433.200, 33.280], ["M9", 433.200, 35.280], ["M9", 433.200, 69.280], ["M9", 433.200, 71.280], ["M9", 433.200, 73.280], ["M9", 433.200, 75.280], ["M9", 433.200, 77.280], ["M9", 433.200, 79.280], ["M9", 433.200, 81.280], ["M9", 433.200, 83.280], ["M9", 433.200, 85.280], ["M9", 433.200, 119.280], ["M9", 433.200, 121.280], ["M9", 433.200, 123.280], ["M9", 433.200, 125.280], ["M9", 433.200, 127.280], ["M9", 433.200, 129.280], ["M9", 433.200, 131.280], ["M9", 433.200, 133.280], ["M9", 433.200, 135.280], ["M9", 433.200, 169.280], ["M9", 433.200, 171.280], ["M9", 433.200, 173.280], ["M9", 433.200, 175.280], ["M9", 433.200, 177.280], ["M9", 433.200, 179.280], ["M9", 433.200, 181.280], ["M9", 433.200, 183.280], ["M9", 433.200, 185.280], ["M9", 433.200, 219.280], ["M9", 433.200, 221.280], ["M9", 433.200, 223.280], ["M9", 433.200, 225.280], ["M9", 433.200, 227.280], ["M9", 433.200, 229.280], ["M9", 433.200, 231.280], ["M9", 433.200, 233.280], ["M9", 433.200, 235.280], ["M9", 433.200, 269.280], ["M9", 433.200, 271.280], ["M9", 433.200, 273.280], ["M9", 433.200, 275.280], ["M9", 433.200, 277.280], ["M9", 433.200, 279.280], ["M9", 433.200, 281.280], ["M9", 433.200, 283.280], ["M9", 433.200, 285.280], ["M9", 483.200, 19.280], ["M9", 483.200, 21.280], ["M9", 483.200, 23.280], ["M9", 483.200, 25.280], ["M9", 483.200, 27.280], ["M9", 483.200, 29.280], ["M9", 483.200, 31.280], ["M9", 483.200, 33.280], ["M9", 483.200, 35.280], ["M9", 483.200, 69.280], ["M9", 483.200, 71.280], ["M9", 483.200, 73.280], ["M9", 483.200, 75.280], ["M9", 483.200, 77.280], ["M9", 483.200, 79.280], ["M9", 483.200, 81.280], ["M9", 483.200, 83.280], ["M9", 483.200, 85.280], ["M9", 483.200, 119.280], ["M9", 483.200, 121.280], ["M9", 483.200, 123.280], ["M9", 483.200, 125.280], ["M9", 483.200, 127.280], ["M9", 483.200, 129.280], ["M9", 483.200, 131.280], ["M9", 483.200, 133.280], ["M9", 483.200, 135.280], ["M9", 483.200, 169.280], ["M9", 483.200, 171.280], ["M9", 483.200, 173.280], ["M9", 483.200, 175.280], ["M9", 483.200, 177.280], ["M9", 483.200, 179.280], ["M9", 483.200, 181.280], ["M9", 483.200, 183.280], ["M9", 483.200, 185.280], ["M9", 483.200, 219.280], ["M9", 483.200, 221.280], ["M9", 483.200, 223.280], ["M9", 483.200, 225.280], ["M9", 483.200, 227.280], ["M9", 483.200, 229.280], ["M9", 483.200, 231.280], ["M9", 483.200, 233.280], ["M9", 483.200, 235.280], ["M9", 483.200, 269.280], ["M9", 483.200, 271.280], ["M9", 483.200, 273.280], ["M9", 483.200, 275.280], ["M9", 483.200, 277.280], ["M9", 483.200, 279.280], ["M9", 483.200, 281.280], ["M9", 483.200, 283.280], ["M9", 483.200, 285.280], ["M9", 533.200, 19.280], ["M9", 533.200, 21.280], ["M9", 533.200, 23.280], ["M9", 533.200, 25.280], ["M9", 533.200, 27.280], ["M9", 533.200, 29.280], ["M9", 533.200, 31.280], ["M9", 533.200, 33.280], ["M9", 533.200, 35.280], ["M9", 533.200, 69.280], ["M9", 533.200, 71.280], ["M9", 533.200, 73.280], ["M9", 533.200, 75.280], ["M9", 533.200, 77.280], ["M9", 533.200, 79.280], ["M9", 533.200, 81.280], ["M9", 533.200, 83.280], ["M9", 533.200, 85.280], ["M9", 533.200, 119.280], ["M9", 533.200, 121.280], ["M9", 533.200, 123.280], ["M9", 533.200, 125.280], ["M9", 533.200, 127.280], ["M9", 533.200, 129.280], ["M9", 533.200, 131.280], ["M9", 533.200, 133.280], ["M9", 533.200, 135.280], ["M9", 533.200, 169.280], ["M9", 533.200, 171.280], ["M9", 533.200, 173.280], ["M9", 533.200, 175.280], ["M9", 533.200, 177.280], ["M9", 533.200, 179.280], ["M9", 533.200, 181.280], ["M9", 533.200, 183.280], ["M9", 533.200, 185.280], ["M9", 533.200, 219.280], ["M9", 533.200, 221.280], ["M9", 533.200, 223.280], ["M9", 533.200, 225.280], ["M9", 533.200, 227.280], ["M9", 533.200, 229.280], ["M9", 533.200, 231.280], ["M9", 533.200, 233.280], ["M9", 533.200, 235.280], ["M9", 533.200, 269.280], ["M9", 533.200, 271.280], ["M9", 533.200, 273.280], ["M9", 533.200, 275.280], ["M9", 533.200, 277.280], ["M9", 533.200, 279.280], ["M9", 533.200, 281.280], ["M9", 533.200, 283.280], ["M9", 533.200, 285.280], ["M9", 583.200, 19.280], ["M9", 583.200, 21.280], ["M9", 583.200, 23.280], ["M9", 583.200, 25.280], ["M9", 583.200, 27.280], ["M9", 583.200, 29.280], ["M9", 583.200, 31.280], ["M9", 583.200, 33.280], ["M9", 583.200, 35.280], ["M9", 583.200, 69.280], ["M9", 583.200, 71.280], ["M9", 583.200, 73.280], ["M9", 583.200, 75.280], ["M9", 583.200, 77.280], ["M9", 583.200, 79.280], ["M9", 583.200, 81.280], ["M9", 583.200, 83.280], ["M9", 583.200, 85.280], ["M9", 583.200, 119.280], ["M9", 583.200, 121.280], ["M9", 583.200, 123.280], ["M9", 583.200, 125.280], ["M9", 583.200, 127.280], ["M9", 583.200, 129.280], ["M9", 583.200, 131.280], ["M9", 583.200, 133.280], ["M9", 583.200, 135.280], ["M9", 583.200, 169.280], ["M9", 583.200, 171.280], ["M9", 583.200, 173.280], ["M9", 583.200, 175.280], ["M9", 583.200, 177.280], ["M9", 583.200, 179.280], ["M9", 583.200, 181.280], ["M9", 583.200, 183.280], ["M9", 583.200, 185.280], ["M9", 583.200, 219.280], ["M9", 583.200, 221.280], ["M9", 583.200, 223.280], ["M9", 583.200, 225.280], ["M9", 583.200, 227.280], ["M9", 583.200, 229.280], ["M9", 583.200, 231.280], ["M9", 583.200, 233.280], ["M9", 583.200, 235.280], ["M9", 583.200, 269.280], ["M9", 583.200, 271.280], ["M9", 583.200, 273.280], ["M9", 583.200, 275.280], ["M9", 583.200, 277.280], ["M9", 583.200, 279.280], ["M9", 583.200, 281.280], ["M9", 583.200, 283.280], ["M9", 583.200, 285.280]]
sources.VSS = [["M9", 55.000, 19.280], ["M9", 55.000, 21.280], ["M9", 55.000, 23.280], ["M9", 55.000, 25.280], ["M9", 55.000, 27.280], ["M9", 55.000, 29.280], ["M9", 55.000, 31.280], ["M9", 55.000, 33.280], ["M9", 55.000, 35.280], ["M9", 55.000, 69.280], ["M9", 55.000, 71.280], ["M9", 55.000, 73.280], ["M9", 55.000, 75.280], ["M9", 55.000, 77.280], ["M9", 55.000, 79.280], ["M9", 55.000, 81.280], ["M9", 55.000, 83.280], ["M9", 55.000, 85.280], ["M9", 55.000, 119.280], ["M9", 55.000, 121.280], ["M9", 55.000, 123.280], ["M9", 55.000, 125.280], ["M9", 55.000, 127.280], ["M9", 55.000, 129.280], ["M9", 55.000, 131.280], ["M9", 55.000, 133.280], ["M9", 55.000, 135.280], ["M9", 55.000, 169.280], ["M9", 55.000, 171.280], ["M9", 55.000, 173.280], ["M9", 55.000, 175.280], ["M9", 55.000, 177.280], ["M9", 55.000, 179.280], ["M9", 55.000, 181.280], ["M9", 55.000, 183.280], ["M9", 55.000, 185.280], ["M9", 55.000, 219.280], ["M9", 55.000, 221.280], ["M9", 55.000, 223.280], ["M9", 55.000, 225.280], ["M9", 55.000, 227.280], ["M9", 55.000, 229.280], ["M9", 55.000, 231.280], ["M9", 55.000, 233.280], ["M9", 55.000, 235.280], ["M9", 55.000, 269.280], ["M9", 55.000, 271.280], ["M9", 55.000, 273.280], ["M9", 55.000, 275.280], ["M9", 55.000, 277.280], ["M9", 55.000, 279.280], ["M9", 55.000, 281.280], ["M9", 55.000, 283.280], ["M9", 55.000, 285.280], ["M9", 105.000, 19.280], ["M9", 105.000, 21.280], ["M9", 105.000, 23.280], ["M9", 105.000, 25.280], ["M9", 105.000, 27.280], ["M9", 105.000, 29.280], ["M9", 105.000, 31.280], ["M9", 105.000, 33.280], ["M9", 105.000, 35.280], ["M9", 105.000, 69.280], ["M9", 105.000, 71.280], ["M9", 105.000, 73.280], ["M9", 105.000, 75.280], ["M9", 105.000, 77.280], ["M9", 105.000, 79.280], ["M9", 105.000, 81.280], ["M9", 105.000, 83.280], ["M9", 105.000, 85.280], ["M9", 105.000, 119.280], ["M9", 105.000, 121.280], ["M9", 105.000, 123.280], ["M9", 105.000, 125.280], ["M9", 105.000, 127.280], ["M9", 105.000, 129.280], ["M9", 105.000, 131.280], ["M9", 105.000, 133.280], ["M9", 105.000, 135.280], ["M9", 105.000, 169.280], ["M9", 105.000, 171.280], ["M9", 105.000, 173.280], ["M9", 105.000, 175.280], ["M9", 105.000, 177.280], ["M9", 105.000, 179.280], ["M9", 105.000, 181.280], ["M9", 105.000, 183.280], ["M9", 105.000, 185.280], ["M9", 105.000, 219.280], ["M9", 105.000, 221.280], ["M9", 105.000, 223.280], ["M9", 105.000, 225.280], ["M9", 105.000, 227.280], ["M9", 105.000, 229.280], ["M9", 105.000, 231.280], ["M9", 105.000, 233.280], ["M9", 105.000, 235.280], ["M9", 105.000, 269.280], ["M9", 105.000, 271.280], ["M9", 105.000, 273.280], ["M9", 105.000, 275.280], ["M9", 105.000, 277.280], ["M9", 105.000, 279.280], ["M9", 105.000, 281.280], ["M9", 105.000, 283.280], ["M9", 105.000, 285.280], ["M9", 155.000, 19.280], ["M9", 155.000, 21.280], ["M9", 155.000, 23.280], ["M9", 155.000, 25.280], ["M9", 155.000, 27.280], ["M9", 155.000, 29.280], ["M9", 155.000, 31.280], ["M9", 155.000, 33.280], ["M9", 155.000, 35.280], ["M9", 155.000, 69.280], ["M9", 155.000, 71.280], ["M9", 155.000, 73.280], ["M9", 155.000, 75.280], ["M9", 155.000, 77.280], ["M9", 155.000, 79.280], ["M9", 155.000, 81.280], ["M9", 155.000, 83.280], ["M9", 155.000, 85.280], ["M9", 155.000, 119.280], ["M9", 155.000, 121.280], ["M9", 155.000, 123.280], ["M9", 155.000, 125.280], ["M9", 155.000, 127.280], ["M9", 155.000, 129.280], ["M9", 155.000, 131.280], ["M9", 155.000, 133.280], ["M9", 155.000, 135.280], ["M9", 155.000, 169.280], ["M9", 155.000, 171.280], ["M9", 155.000, 173.280], ["M9", 155.000, 175.280], ["M9", 155.000, 177.280], ["M9", 155.000, 179.280], ["M9", 155.000, 181.280], ["M9", 155.000, 183.280], ["M9", 155.000, 185.280], ["M9", 155.000, 219.280], ["M9", 155.000, 221.280], ["M9", 155.000, 223.280], ["M9", 155.000, 225.280], ["M9", 155.000, 227.280], ["M9", 155.000, 229.280], ["M9", 155.000, 231.280], ["M9", 155.000, 233.280], ["M9", 155.000, 235.280], ["M9", 155.000, 269.280], ["M9", 155.000, 271.280], ["M9", 155.000, 273.280], ["M9", 155.000, 275.280], ["M9", 155.000, 277.280], ["M9", 155.000, 279.280], ["M9", 155.000, 281.280], ["M9", 155.000, 283.280], ["M9", 155.000, 285.280], ["M9", 205.000, 19.280], ["M9", 205.000, 21.280], ["M9", 205.000, 23.280], ["M9", 205.000, 25.280], ["M9", 205.000, 27.280], ["M9", 205.000, 29.280], ["M9", 205.000, 31.280], ["M9", 205.000, 33.280], ["M9", 205.000, 35.280], ["M9", 205.000, 69.280], ["M9", 205.000, 71.280], ["M9", 205.000, 73.280], ["M9", 205.000, 75.280], ["M9", 205.000, 77.280], ["M9", 205.000, 79.280], ["M9", 205.000, 81.280], ["M9", 205.000, 83.280], ["M9", 205.000, 85.280], ["M9", 205.000, 119.280], ["M9", 205.000, 121.280], ["M9", 205.000, 123.280], ["M9", 205.000, 125.280], ["M9", 205.000, 127.280], ["M9", 205.000, 129.280], ["M9", 205.000, 131.280], ["M9", 205.000, 133.280], ["M9", 205.000, 135.280], ["M9", 205.000, 169.280], ["M9", 205.000, 171.280], ["M9", 205.000, 173.280], ["M9", 205.000, 175.280], ["M9", 205.000, 177.280], ["M9", 205.000, 179.280], ["M9", 205.000, 181.280], ["M9", 205.000, 183.280], ["M9", 205.000, 185.280], ["M9", 205.000, 219.280], ["M9", 205.000, 221.280], ["M9", 205.000, 223.280], ["M9", 205.000, 225.280], ["M9", 205.000, 227.280], ["M9", 205.000, 229.280], ["M9", 205.000, 231.280], ["M9", 205.000, 233.280], ["M9", 205.000, 235.280], ["M9", 205.000, 269.280], ["M9", 205.000, 271.280], ["M9", 205.000, 273.280], ["M9", 205.000, 275.280], ["M9", 205.000, 277.280], ["M9", 205.000, 279.280], ["M9", 205.000, 281.280], ["M9", 205.000, 283.280], ["M9", 205.000, 285.280], ["M9", 255.000, 19.280], ["M9", 255.000, 21.280], ["M9", 255.000, 23.280], ["M9", 255.000, 25.280], ["M9", 255.000, 27.280], ["M9", 255.000, 29.280], ["M9", 255.000, 31.280], ["M9", 255.000, 33.280], ["M9", 255.000, 35.280], ["M9", 255.000, 69.280], ["M9", 255.000, 71.280], ["M9", 255.000, 73.280], ["M9", 255.000, 75.280], ["M9", 255.000, 77.280], ["M9", 255.000, 79.280], ["M9", 255.000, 81.280], ["M9", 255.000, 83.280], ["M9", 255.000, 85.280], ["M9", 255.000, 119.280], ["M9", 255.000, 121.280], ["M9", 255.000, 123.280], ["M9", 255.000, 125.280], ["M9", 255.000, 127.280], ["M9", 255.000, 129.280], ["M9", 255.000, 131.280], ["M9", 255.000, 133.280], ["M9", 255.000, 135.280], ["M9", 255.000, 169.280], ["M9", 255.000, 171.280], ["M9", 255.000, 173.280], ["M9", 255.000, 175.280], ["M9", 255.000, 177.280], ["M9", 255.000, 179.280], ["M9", 255.000, 181.280], ["M9", 255.000, 183.280], ["M9", 255.000, 185.280], ["M9", 255.000, 219.280], ["M9", 255.000, 221.280], ["M9", 255.000, 223.280], ["M9", 255.000, 225.280], ["M9", 255.000, 227.280], ["M9", 255.000, 229.280], ["M9", 255.000, 231.280], ["M9", 255.000, 233.280], ["M9", 255.000, 235.280], ["M9", 255.000, 269.280], ["M9", 255.000, 271.280], ["M9", 255.000, 273.280], ["M9", 255.000, 275.280], ["M9", 255.000, 277.280], ["M9", 255.000, 279.280], ["M9", 255.000, 281.280], ["M9", 255.000, 283.280], ["M9", 255.000, 285.280], ["M9", 305.000, 19.280], ["M9", 305.000, 21.280], ["M9", 305.000, 23.280], ["M9", 305.000, 25.280], ["M9", 305.000, 27.280], ["M9", 305.000, 29.280], ["M9", 305.000, 31.280], ["M9", 305.000, 33.280], ["M9", 305.000, 35.280], ["M9", 305.000, 69.280], ["M9", 305.000, 71.280], ["M9", 305.000, 73.280], ["M9", 305.000, 75.280], ["M9", 305.000, 77.280], ["M9", 305.000, 79.280], ["M9", 305.000, 81.280], ["M9", 305.000, 83.280], ["M9", 305.000, 85.280], ["M9", 305.000, 119.280], ["M9", 305.000, 121.280], ["M9", 305.000, 123.280], ["M9", 305.000, 125.280], ["M9", 305.000, 127.280], ["M9", 305.000, 129.280], ["M9", 305.000, 131.280], ["M9", 305.000, 133.280], ["M9", 305.000, 135.280], ["M9", 305.000, 169.280], ["M9", 305.000, 171.280], ["M9", 305.000, 173.280], ["M9", 305.000, 175.280], ["M9", 305.000, 177.280], ["M9", 305.000, 179.280], ["M9", 305.000, 181.280], ["M9", 305.000, 183.280], ["M9", 305.000, 185.280], ["M9", 305.000, 219.280], ["M9", 305.000, 221.280], ["M9", 305.000, 223.280], ["M9", 305.000, 225.280], ["M9", 305.000, 227.280], ["M9", 305.000, 229.280], ["M9", 305.000, 231.280], ["M9", 305.000, 233.280], ["M9", 305.000, 235.280], ["M9", 305.000, 269.280], ["M9", 305.000, 271.280], ["M9", 305.000, 273.280], ["M9", 305.000, 275.280], ["M9", 305.000, 277.280], ["M9", 305.000, 279.280], ["M9", 305.000, 281.280], ["M9", 305.000, 283.280], ["M9", 305.000, 285.280], ["M9", 355.000, 19.280], ["M9", 355.000, 21.280], ["M9", 355.000, 23.280], ["M9", 355.000, 25.280], ["M9", 355.000, 27.280], ["M9", 355.000, 29.280], ["M9", 355.000, 31.280], ["M9", 355.000, 33.280], ["M9", 355.000, 35.280], ["M9", 355.000, 69.280], ["M9", 355.000, 71.280], ["M9", 355.000, 73.280], ["M9", 355.000, 75.280], ["M9", 355.000, 77.280], ["M9", 355.000, 79.280], ["M9", 355.000, 81.280], ["M9", 355.000, 83.280], ["M9", 355.000, 85.280], ["M9", 355.000, 119.280], ["M9", 355.000, 121.280], ["M9", 355.000, 123.280], ["M9", 355.000, 125.280], ["M9", 355.000, 127.280], ["M9", 355.000, 129.280], ["M9", 355.000, 131.280], ["M9", 355.000, 133.280], ["M9", 355.000, 135.280], ["M9", 355.000, 169.280], ["M9", 355.000, 171.280], ["M9", 355.000, 173.280], ["M9", 355.000, 175.280], ["M9", 355.000, 177.280], ["M9", 355.000, 179.280], ["M9", 355.000, 181.280], ["M9", 355.000, 183.280], ["M9", 355.000, 185.280], ["M9", 355.000, 219.280], ["M9", 355.000, 221.280], ["M9", 355.000, 223.280], ["M9", 355.000, 225.280], ["M9", 355.000, 227.280], ["M9", 355.000, 229.280], ["M9", 355.000, 231.280], ["M9", 355.000, 233.280], ["M9", 355.000, 235.280], ["M9", 355.000, 269.280], ["M9", 355.000, 271.280], ["M9", 355.000, 273.280], ["M9", 355.000, 275.280], ["M9", 355.000, 277.280], ["M9", 355.000, 279.280], ["M9", 355.000, 281.280], ["M9", 355.000, 283.280], ["M9", 355.000, 285.280], ["M9", 405.000, 19.280], ["M9", 405.000, 21.280], ["M9", 405.000, 23.280], ["M9", 405.000, 25.280], ["M9", 405.000, 27.280], ["M9", 405.000, 29.280], ["M9", 405.000, 31.280], ["M9", 405.000, 33.280], ["M9", 405.000, 35.280], ["M9", 405.000, 69.280], ["M9", 405.000, 71.280], ["M9", 405.000, 73.280], ["M9", 405.000, 75.280], ["M9", 405.000, 77.280], ["M9", 405.000, 79.280], ["M9", 405.000, 81.280], ["M9", 405.000, 83.280], ["M9", 405.000, 85.280], ["M9", 405.000, 119.280], ["M9", 405.000, 121.280], ["M9", 405.000, 123.280], ["M9", 405.000, 125.280], ["M9", 405.000, 127.280], ["M9", 405.000, 129.280], ["M9", 405.000, 131.280], ["M9", 405.000, 133.280], ["M9", 405.000, 135.280], ["M9", 405.000, 169.280], ["M9", 405.000, 171.280], ["M9", 405.000, 173.280], ["M9", 405.000, 175.280], ["M9", 405.000, 177.280], ["M9", 405.000, 179.280], ["M9", 405.000, 181.280], ["M9", 405.000, 183.280], ["M9", 405.000, 185.280], ["M9", 405.000, 219.280], ["M9", 405.000, 221.280], ["M9", 405.000, 223.280], ["M9", 405.000, 225.280], ["M9", 405.000, 227.280], ["M9", 405.000, 229.280], ["M9", 405.000, 231.280], ["M9", 405.000, 233.280], ["M9", 405.000, 235.280], ["M9", 405.000, 269.280], ["M9", 405.000, 271.280], ["M9", 405.000, 273.280], ["M9", 405.000, 275.280], ["M9", 405.000, 277.280], ["M9", 405.000, 279.280], ["M9", 405.000, 281.280], ["M9", 405.000, 283.280], ["M9", 405.000, 285.280], ["M9", 455.000, 19.280], ["M9", 455.000, 21.280], ["M9", 455.000, 23.280], ["M9", 455.000, 25.280], ["M9", 455.000, 27.280], ["M9", 455.000, 29.280], ["M9", 455.000, 31.280], ["M9", 455.000, 33.280], ["M9", 455.000, 35.280], ["M9", 455.000, 69.280], ["M9", 455.000, 71.280], ["M9", 455.000, 73.280], ["M9", 455.000, 75.280], ["M9", 455.000, 77.280], ["M9", 455.000, 79.280], ["M9", 455.000, 81.280], ["M9", 455.000, 83.280], ["M9", 455.000, 85.280], ["M9", 455.000, 119.280], ["M9", 455.000, 121.280], ["M9", 455.000, 123.280], ["M9", 455.000, 125.280], ["M9", 455.000, 127.280], ["M9", 455.000, 129.280], ["M9", 455.000, 131.280], ["M9", 455.000, 133.280], ["M9", 455.000, 135.280], ["M9", 455.000, 169.280], ["M9", 455.000, 171.280], ["M9", 455.000, 173.280], ["M9", 455.000, 175.280], ["M9", 455.000, 177.280], ["M9", 455.000, 179.280], ["M9", 455.000, 181.280], ["M9", 455.000, 183.280], ["M9", 455.000, 185.280], ["M9", 455.000, 219.280], ["M9", 455.000, 221.280], ["M9", 455.000, 223.280], ["M9", 455.000, 225.280], ["M9", 455.000, 227.280], ["M9", 455.000, 229.280], ["M9", 455.000, 231.280], ["M9", 455.000, 233.280], ["M9", 455.000, 235.280], ["M9", 455.000, 269.280], ["M9", 455.000, 271.280], ["M9", 455.000, 273.280], ["M9", 455.000, 275.280], ["M9", 455.000, 277.280], ["M9", 455.000, 279.280], ["M9", 455.000, 281.280], ["M9", 455.000, 283.280], ["M9", 455.000, 285.280], ["M9", 505.000, 19.280], ["M9", 505.000, 21.280], ["M9", 505.000, 23.280], ["M9", 505.000, 25.280], ["M9", 505.000, 27.280], ["M9", 505.000, 29.280], ["M9", 505.000, 31.280], ["M9", 505.000, 33.280], ["M9", 505.000, 35.280], ["M9", 505.000, 69.280], ["M9", 505.000, 71.280], ["M9", 505.000, 73.280], ["M9", 505.000, 75.280], ["M9", 505.000, 77.280], ["M9", 505.000, 79.280], ["M9", 505.000, 81.280], ["M9", 505.000, 83.280], ["M9", 505.000, 85.280], ["M9", 505.000, 119.280], ["M9", 505.000, 121.280], ["M9", 505.000, 123.280], ["M9", 505.000, 125.280], ["M9", 505.000, 127.280], ["M9", 505.000, 129.280], ["M9", 505.000, 131.280], ["M9", 505.000, 133.280], ["M9", 505.000, 135.280], ["M9", 505.000, 169.280], ["M9", 505.000, 171.280], ["M9", 505.000, 173.280], ["M9", 505.000, 175.280], ["M9", 505.000, 177.280], ["M9", 505.000, 179.280], ["M9", 505.000, 181.280], ["M9", 505.000, 183.280], ["M9", 505.000, 185.280], ["M9", 505.000, 219.280], ["M9", 505.000, 221.280], ["M9", 505.000, 223.280], ["M9", 505.000, 225.280], ["M9", 505.000, 227.280], ["M9", 505.000, 229.280], ["M9", 505.000, 231.280], ["M9", 505.000, 233.280], ["M9", 505.000, 235.280], ["M9", 505.000, 269.280], ["M9", 505.000, 271.280], ["M9", 505.000, 273.280], ["M9", 505.000, 275.280], ["M9", 505.000, 277.280], ["M9", 505.000, 279.280], ["M9", 505.000, 281.280], ["M9", 505.000, 283.280], ["M9", 505.000, 285.280], ["M9", 555.000, 19.280], ["M9", 555.000, 21.280], ["M9", 555.000, 23.280], ["M9", 555.000, 25.280], ["M9", 555.000, 27.280], ["M9", 555.000, 29.280], ["M9", 555.000, 31.280], ["M9", 555.000, 33.280], ["M9", 555.000, 35.280], ["M9", 555.000, 69.280], ["M9", 555.000, 71.280], ["M9", 555.000, 73.280], ["M9", 555.000, 75.280], ["M9", 555.000, 77.280], ["M9", 555.000, 79.280], ["M9", 555.000, 81.280], ["M9", 555.000, 83.280], ["M9", 555.000, 85.280], ["M9", 555.000, 119.280], ["M9", 555.000, 121.280], ["M9", 555.000, 123.280], ["M9", 555.000, 125.280], ["M9", 555.000, 127.280], ["M9", 555.000, 129.280], ["M9", 555.000, 131.280], ["M9", 555.000, 133.280], ["M9", 555.000, 135.280], ["M9", 555.000, 169.280], ["M9", 555.000, 171.280], ["M9", 555.000, 173.280], ["M9", 555.000, 175.280], ["M9", 555.000, 177.280], ["M9", 555.000, 179.280], ["M9", 555.000, 181.280], ["M9", 555.000, 183.280], ["M9", 555.000, 185.280], ["M9", 555.000, 219.280], ["M9", 555.000, 221.280], ["M9", 555.000, 223.280], ["M9", 555.000, 225.280], ["M9", 555.000, 227.280], ["M9", 555.000, 229.280], ["M9", 555.000, 231.280], ["M9", 555.000, 233.280], ["M9", 555.000, 235.280], ["M9", 555.000, 269.280], ["M9", 555.000, 271.280], ["M9", 555.000, 273.280], ["M9", 555.000, 275.280], ["M9", 555.000, 277.280], ["M9", 555.000, 279.280], ["M9", 555.000, 281.280], ["M9", 555.000, 283.280], ["M9", 555.000, 285.280], ["M9", 605.000, 19.280], ["M9", 605.000, 21.280], ["M9", 605.000, 23.280], ["M9", 605.000, 25.280], ["M9", 605.000, 27.280], ["M9", 605.000, 29.280], ["M9", 605.000, 31.280], ["M9", 605.000, 33.280], ["M9", 605.000, 35.280], ["M9", 605.000, 69.280], ["M9", 605.000, 71.280], ["M9", 605.000, 73.280], ["M9", 605.000, 75.280], ["M9", 605.000, 77.280], ["M9", 605.000, 79.280], ["M9", 605.000, 81.280], ["M9", 605.000, 83.280], ["M9", 605.000, 85.280], ["M9", 605.000, 119.280], ["M9", 605.000, 121.280], ["M9", 605.000, 123.280], ["M9", 605.000, 125.280], ["M9", 605.000, 127.280], ["M9", 605.000, 129.280], ["M9", 605.000, 131.280], ["M9", 605.000, 133.280], ["M9", 605.000, 135.280], ["M9", 605.000, 169.280], ["M9", 605.000, 171.280], ["M9", 605.000, 173.280], ["M9", 605.000, 175.280], ["M9", 605.000, 177.280], ["M9", 605.000, 179.280], ["M9", 605.000, 181.280], ["M9", 605.000, 183.280], ["M9", 605.000, 185.280], ["M9", 605.000, 219.280], ["M9", 605.000, 221.280], ["M9", 605.000, 223.280], ["M9", 605.000, 225.280], ["M9", 605.000, 227.280], ["M9", 605.000, 229.280], ["M9", 605.000, 231.280], ["M9", 605.000, 233.280], ["M9", 605.000, 235.280], ["M9", 605.000, 269.280], ["M9", 605.000, 271.280], ["M9", 605.000, 273.280], ["M9", 605.000, 275.280], ["M9", 605.000, 277.280], ["M9", 605.000, 279.280], ["M9", 605.000, 281.280], ["M9", 605.000, 283.280], ["M9", 605.000, 285.280]]
# bumps: end

# Stepping B is an ECO on A's routed top (eco/eco.tcl). The RTL and the
# synthesized netlist are A's.
[frozen]
start = "build/spindle_top/final/spindle_top.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the ECO only adds, resizes and swaps cells, with the floorplan, pins, lanes, macros, power grid and clock tree of A. Placement and the netlist are not kept, because new and resized cells are placed and routed in A's free sites. V7 to M9 hold only the power grid, and are kept whole"

[files]
synth = "build/spindle_top/synth/spindle_top.v"
def = "build/spindle_top_b/final/spindle_top.def"
gds = "build/spindle_top_b/final/spindle_top.gds"
