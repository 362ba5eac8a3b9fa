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
from = ["u_cdc.status", "u_cdc.rows_field"]
reason = "STATUS bits are independent sticky flags; STRIPE_ROWS changes only on a write, while apb_pready holds the APB side until the acknowledge, and is read as a whole only after that"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asserted asynchronously and released through reset_sync in their own domain"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_apb_sync.sync_rst_n", "u_reset.u_core_sync.sync_rst_n"]
reason = "each side's synchronized reset drops its own handshake signal at once (request is requested and apb_rst_n, acknowledge_out is acknowledge and core_active), so it reaches the far side's first synchronizer stage and nothing else there"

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
sources.VDD = [["M9", 8.200, 19.280], ["M9", 8.200, 21.280], ["M9", 8.200, 23.280], ["M9", 8.200, 25.280], ["M9", 8.200, 27.280], ["M9", 8.200, 29.280], ["M9", 8.200, 31.280], ["M9", 8.200, 33.280], ["M9", 8.200, 35.280], ["M9", 8.200, 69.280], ["M9", 8.200, 71.280], ["M9", 8.200, 73.280], ["M9", 8.200, 75.280], ["M9", 8.200, 77.280], ["M9", 8.200, 79.280], ["M9", 8.200, 81.280], ["M9", 8.200, 83.280], ["M9", 8.200, 85.280], ["M9", 8.200, 119.280], ["M9", 8.200, 121.280], ["M9", 8.200, 123.280], ["M9", 8.200, 125.280], ["M9", 8.200, 127.280], ["M9", 8.200, 129.280], ["M9", 8.200, 131.280], ["M9", 8.200, 133.280], ["M9", 8.200, 135.280], ["M9", 8.200, 169.280], ["M9", 8.200, 171.280], ["M9", 8.200, 173.280], ["M9", 8.200, 175.280], ["M9", 8.200, 177.280], ["M9", 8.200, 179.280], ["M9", 8.200, 181.280], ["M9", 8.200, 183.280], ["M9", 8.200, 185.280], ["M9", 8.200, 219.280], ["M9", 8.200, 221.280], ["M9", 8.200, 223.280], ["M9", 8.200, 225.280], ["M9", 8.200, 227.280], ["M9", 8.200, 229.280], ["M9", 8.200, 231.280], ["M9", 8.200, 233.280], ["M9", 8.200, 235.280], ["M9", 8.200, 269.280], ["M9", 8.200, 271.280], ["M9", 8.200, 273.280], ["M9", 8.200, 275.280], ["M9", 8.200, 277.280], ["M9", 8.200, 279.280], ["M9", 8.200, 281.280], ["M9", 8.200, 283.280], ["M9", 8.200, 285.280], ["M9", 58.200, 19.280], ["M9", 58.200, 21.280], ["M9", 58.200, 23.280], ["M9", 58.200, 25.280], ["M9", 58.200, 27.280], ["M9", 58.200, 29.280], ["M9", 58.200, 31.280], ["M9", 58.200, 33.280], ["M9", 58.200, 35.280], ["M9", 58.200, 69.280], ["M9", 58.200, 71.280], ["M9", 58.200, 73.280], ["M9", 58.200, 75.280], ["M9", 58.200, 77.280], ["M9", 58.200, 79.280], ["M9", 58.200, 81.280], ["M9", 58.200, 83.280], ["M9", 58.200, 85.280], ["M9", 58.200, 119.280], ["M9", 58.200, 121.280], ["M9", 58.200, 123.280], ["M9", 58.200, 125.280], ["M9", 58.200, 127.280], ["M9", 58.200, 129.280], ["M9", 58.200, 131.280], ["M9", 58.200, 133.280], ["M9", 58.200, 135.280], ["M9", 58.200, 169.280], ["M9", 58.200, 171.280], ["M9", 58.200, 173.280], ["M9", 58.200, 175.280], ["M9", 58.200, 177.280], ["M9", 58.200, 179.280], ["M9", 58.200, 181.280], ["M9", 58.200, 183.280], ["M9", 58.200, 185.280], ["M9", 58.200, 219.280], ["M9", 58.200, 221.280], ["M9", 58.200, 223.280], ["M9", 58.200, 225.280], ["M9", 58.200, 227.280], ["M9", 58.200, 229.280], ["M9", 58.200, 231.280], ["M9", 58.200, 233.280], ["M9", 58.200, 235.280], ["M9", 58.200, 269.280], ["M9", 58.200, 271.280], ["M9", 58.200, 273.280], ["M9", 58.200, 275.280], ["M9", 58.200, 277.280], ["M9", 58.200, 279.280], ["M9", 58.200, 281.280], ["M9", 58.200, 283.280], ["M9", 58.200, 285.280], ["M9", 108.200, 19.280], ["M9", 108.200, 21.280], ["M9", 108.200, 23.280], ["M9", 108.200, 25.280], ["M9", 108.200, 27.280], ["M9", 108.200, 29.280], ["M9", 108.200, 31.280], ["M9", 108.200, 33.280], ["M9", 108.200, 35.280], ["M9", 108.200, 69.280], ["M9", 108.200, 71.280], ["M9", 108.200, 73.280], ["M9", 108.200, 75.280], ["M9", 108.200, 77.280], ["M9", 108.200, 79.280], ["M9", 108.200, 81.280], ["M9", 108.200, 83.280], ["M9", 108.200, 85.280], ["M9", 108.200, 119.280], ["M9", 108.200, 121.280], ["M9", 108.200, 123.280], ["M9", 108.200, 125.280], ["M9", 108.200, 127.280], ["M9", 108.200, 129.280], ["M9", 108.200, 131.280], ["M9", 108.200, 133.280], ["M9", 108.200, 135.280], ["M9", 108.200, 169.280], ["M9", 108.200, 171.280], ["M9", 108.200, 173.280], ["M9", 108.200, 175.280], ["M9", 108.200, 177.280], ["M9", 108.200, 179.280], ["M9", 108.200, 181.280], ["M9", 108.200, 183.280], ["M9", 108.200, 185.280], ["M9", 108.200, 219.280], ["M9", 108.200, 221.280], ["M9", 108.200, 223.280], ["M9", 108.200, 225.280], ["M9", 108.200, 227.280], ["M9", 108.200, 229.280], ["M9", 108.200, 231.280], ["M9", 108.200, 233.280], ["M9", 108.200, 235.280], ["M9", 108.200, 269.280], ["M9", 108.200, 271.280], ["M9", 108.200, 273.280], ["M9", 108.200, 275.280], ["M9", 108.200, 277.280], ["M9", 108.200, 279.280], ["M9", 108.200, 281.280], ["M9", 108.200, 283.280], ["M9", 108.200, 285.280], ["M9", 158.200, 19.280], ["M9", 158.200, 21.280], ["M9", 158.200, 23.280], ["M9", 158.200, 25.280], ["M9", 158.200, 27.280], ["M9", 158.200, 29.280], ["M9", 158.200, 31.280], ["M9", 158.200, 33.280], ["M9", 158.200, 35.280], ["M9", 158.200, 69.280], ["M9", 158.200, 71.280], ["M9", 158.200, 73.280], ["M9", 158.200, 75.280], ["M9", 158.200, 77.280], ["M9", 158.200, 79.280], ["M9", 158.200, 81.280], ["M9", 158.200, 83.280], ["M9", 158.200, 85.280], ["M9", 158.200, 119.280], ["M9", 158.200, 121.280], ["M9", 158.200, 123.280], ["M9", 158.200, 125.280], ["M9", 158.200, 127.280], ["M9", 158.200, 129.280], ["M9", 158.200, 131.280], ["M9", 158.200, 133.280], ["M9", 158.200, 135.280], ["M9", 158.200, 169.280], ["M9", 158.200, 171.280], ["M9", 158.200, 173.280], ["M9", 158.200, 175.280], ["M9", 158.200, 177.280], ["M9", 158.200, 179.280], ["M9", 158.200, 181.280], ["M9", 158.200, 183.280], ["M9", 158.200, 185.280], ["M9", 158.200, 219.280], ["M9", 158.200, 221.280], ["M9", 158.200, 223.280], ["M9", 158.200, 225.280], ["M9", 158.200, 227.280], ["M9", 158.200, 229.280], ["M9", 158.200, 231.280], ["M9", 158.200, 233.280], ["M9", 158.200, 235.280], ["M9", 158.200, 269.280], ["M9", 158.200, 271.280], ["M9", 158.200, 273.280], ["M9", 158.200, 275.280], ["M9", 158.200, 277.280], ["M9", 158.200, 279.280], ["M9", 158.200, 281.280], ["M9", 158.200, 283.280], ["M9", 158.200, 285.280], ["M9", 208.200, 19.280], ["M9", 208.200, 21.280], ["M9", 208.200, 23.280], ["M9", 208.200, 25.280], ["M9", 208.200, 27.280], ["M9", 208.200, 29.280], ["M9", 208.200, 31.280], ["M9", 208.200, 33.280], ["M9", 208.200, 35.280], ["M9", 208.200, 69.280], ["M9", 208.200, 71.280], ["M9", 208.200, 73.280], ["M9", 208.200, 75.280], ["M9", 208.200, 77.280], ["M9", 208.200, 79.280], ["M9", 208.200, 81.280], ["M9", 208.200, 83.280], ["M9", 208.200, 85.280], ["M9", 208.200, 119.280], ["M9", 208.200, 121.280], ["M9", 208.200, 123.280], ["M9", 208.200, 125.280], ["M9", 208.200, 127.280], ["M9", 208.200, 129.280], ["M9", 208.200, 131.280], ["M9", 208.200, 133.280], ["M9", 208.200, 135.280], ["M9", 208.200, 169.280], ["M9", 208.200, 171.280], ["M9", 208.200, 173.280], ["M9", 208.200, 175.280], ["M9", 208.200, 177.280], ["M9", 208.200, 179.280], ["M9", 208.200, 181.280], ["M9", 208.200, 183.280], ["M9", 208.200, 185.280], ["M9", 208.200, 219.280], ["M9", 208.200, 221.280], ["M9", 208.200, 223.280], ["M9", 208.200, 225.280], ["M9", 208.200, 227.280], ["M9", 208.200, 229.280], ["M9", 208.200, 231.280], ["M9", 208.200, 233.280], ["M9", 208.200, 235.280], ["M9", 208.200, 269.280], ["M9", 208.200, 271.280], ["M9", 208.200, 273.280], ["M9", 208.200, 275.280], ["M9", 208.200, 277.280], ["M9", 208.200, 279.280], ["M9", 208.200, 281.280], ["M9", 208.200, 283.280], ["M9", 208.200, 285.280], ["M9", 258.200, 19.280], ["M9", 258.200, 21.280], ["M9", 258.200, 23.280], ["M9", 258.200, 25.280], ["M9", 258.200, 27.280], ["M9", 258.200, 29.280], ["M9", 258.200, 31.280], ["M9", 258.200, 33.280], ["M9", 258.200, 35.280], ["M9", 258.200, 69.280], ["M9", 258.200, 71.280], ["M9", 258.200, 73.280], ["M9", 258.200, 75.280], ["M9", 258.200, 77.280], ["M9", 258.200, 79.280], ["M9", 258.200, 81.280], ["M9", 258.200, 83.280], ["M9", 258.200, 85.280], ["M9", 258.200, 119.280], ["M9", 258.200, 121.280], ["M9", 258.200, 123.280], ["M9", 258.200, 125.280], ["M9", 258.200, 127.280], ["M9", 258.200, 129.280], ["M9", 258.200, 131.280], ["M9", 258.200, 133.280], ["M9", 258.200, 135.280], ["M9", 258.200, 169.280], ["M9", 258.200, 171.280], ["M9", 258.200, 173.280], ["M9", 258.200, 175.280], ["M9", 258.200, 177.280], ["M9", 258.200, 179.280], ["M9", 258.200, 181.280], ["M9", 258.200, 183.280], ["M9", 258.200, 185.280], ["M9", 258.200, 219.280], ["M9", 258.200, 221.280], ["M9", 258.200, 223.280], ["M9", 258.200, 225.280], ["M9", 258.200, 227.280], ["M9", 258.200, 229.280], ["M9", 258.200, 231.280], ["M9", 258.200, 233.280], ["M9", 258.200, 235.280], ["M9", 258.200, 269.280], ["M9", 258.200, 271.280], ["M9", 258.200, 273.280], ["M9", 258.200, 275.280], ["M9", 258.200, 277.280], ["M9", 258.200, 279.280], ["M9", 258.200, 281.280], ["M9", 258.200, 283.280], ["M9", 258.200, 285.280], ["M9", 308.200, 19.280], ["M9", 308.200, 21.280], ["M9", 308.200, 23.280], ["M9", 308.200, 25.280], ["M9", 308.200, 27.280], ["M9", 308.200, 29.280], ["M9", 308.200, 31.280], ["M9", 308.200, 33.280], ["M9", 308.200, 35.280], ["M9", 308.200, 69.280], ["M9", 308.200, 71.280], ["M9", 308.200, 73.280], ["M9", 308.200, 75.280], ["M9", 308.200, 77.280], ["M9", 308.200, 79.280], ["M9", 308.200, 81.280], ["M9", 308.200, 83.280], ["M9", 308.200, 85.280], ["M9", 308.200, 119.280], ["M9", 308.200, 121.280], ["M9", 308.200, 123.280], ["M9", 308.200, 125.280], ["M9", 308.200, 127.280], ["M9", 308.200, 129.280], ["M9", 308.200, 131.280], ["M9", 308.200, 133.280], ["M9", 308.200, 135.280], ["M9", 308.200, 169.280], ["M9", 308.200, 171.280], ["M9", 308.200, 173.280], ["M9", 308.200, 175.280], ["M9", 308.200, 177.280], ["M9", 308.200, 179.280], ["M9", 308.200, 181.280], ["M9", 308.200, 183.280], ["M9", 308.200, 185.280], ["M9", 308.200, 219.280], ["M9", 308.200, 221.280], ["M9", 308.200, 223.280], ["M9", 308.200, 225.280], ["M9", 308.200, 227.280], ["M9", 308.200, 229.280], ["M9", 308.200, 231.280], ["M9", 308.200, 233.280], ["M9", 308.200, 235.280], ["M9", 308.200, 269.280], ["M9", 308.200, 271.280], ["M9", 308.200, 273.280], ["M9", 308.200, 275.280], ["M9", 308.200, 277.280], ["M9", 308.200, 279.280], ["M9", 308.200, 281.280], ["M9", 308.200, 283.280], ["M9", 308.200, 285.280], ["M9", 358.200, 19.280], ["M9", 358.200, 21.280], ["M9", 358.200, 23.280], ["M9", 358.200, 25.280], ["M9", 358.200, 27.280], ["M9", 358.200, 29.280], ["M9", 358.200, 31.280], ["M9", 358.200, 33.280], ["M9", 358.200, 35.280], ["M9", 358.200, 69.280], ["M9", 358.200, 71.280], ["M9", 358.200, 73.280], ["M9", 358.200, 75.280], ["M9", 358.200, 77.280], ["M9", 358.200, 79.280], ["M9", 358.200, 81.280], ["M9", 358.200, 83.280], ["M9", 358.200, 85.280], ["M9", 358.200, 119.280], ["M9", 358.200, 121.280], ["M9", 358.200, 123.280], ["M9", 358.200, 125.280], ["M9", 358.200, 127.280], ["M9", 358.200, 129.280], ["M9", 358.200, 131.280], ["M9", 358.200, 133.280], ["M9", 358.200, 135.280], ["M9", 358.200, 169.280], ["M9", 358.200, 171.280], ["M9", 358.200, 173.280], ["M9", 358.200, 175.280], ["M9", 358.200, 177.280], ["M9", 358.200, 179.280], ["M9", 358.200, 181.280], ["M9", 358.200, 183.280], ["M9", 358.200, 185.280], ["M9", 358.200, 219.280], ["M9", 358.200, 221.280], ["M9", 358.200, 223.280], ["M9", 358.200, 225.280], ["M9", 358.200, 227.280], ["M9", 358.200, 229.280], ["M9", 358.200, 231.280], ["M9", 358.200, 233.280], ["M9", 358.200, 235.280], ["M9", 358.200, 269.280], ["M9", 358.200, 271.280], ["M9", 358.200, 273.280], ["M9", 358.200, 275.280], ["M9", 358.200, 277.280], ["M9", 358.200, 279.280], ["M9", 358.200, 281.280], ["M9", 358.200, 283.280], ["M9", 358.200, 285.280], ["M9", 408.200, 19.280], ["M9", 408.200, 21.280], ["M9", 408.200, 23.280], ["M9", 408.200, 25.280], ["M9", 408.200, 27.280], ["M9", 408.200, 29.280], ["M9", 408.200, 31.280], ["M9", 408.200, 33.280], ["M9", 408.200, 35.280], ["M9", 408.200, 69.280], ["M9", 408.200, 71.280], ["M9", 408.200, 73.280], ["M9", 408.200, 75.280], ["M9", 408.200, 77.280], ["M9", 408.200, 79.280], ["M9", 408.200, 81.280], ["M9", 408.200, 83.280], ["M9", 408.200, 85.280], ["M9", 408.200, 119.280], ["M9", 408.200, 121.280], ["M9", 408.200, 123.280], ["M9", 408.200, 125.280], ["M9", 408.200, 127.280], ["M9", 408.200, 129.280], ["M9", 408.200, 131.280], ["M9", 408.200, 133.280], ["M9", 408.200, 135.280], ["M9", 408.200, 169.280], ["M9", 408.200, 171.280], ["M9", 408.200, 173.280], ["M9", 408.200, 175.280], ["M9", 408.200, 177.280], ["M9", 408.200, 179.280], ["M9", 408.200, 181.280], ["M9", 408.200, 183.280], ["M9", 408.200, 185.280], ["M9", 408.200, 219.280], ["M9", 408.200, 221.280], ["M9", 408.200, 223.280], ["M9", 408.200, 225.280], ["M9", 408.200, 227.280], ["M9", 408.200, 229.280], ["M9", 408.200, 231.280], ["M9", 408.200, 233.280], ["M9", 408.200, 235.280], ["M9", 408.200, 269.280], ["M9", 408.200, 271.280], ["M9", 408.200, 273.280], ["M9", 408.200, 275.280], ["M9", 408.200, 277.280], ["M9", 408.200, 279.280], ["M9", 408.200, 281.280], ["M9", 408.200, 283.280], ["M9", 408.200, 285.280], ["M9", 458.200, 19.280], ["M9", 458.200, 21.280], ["M9", 458.200, 23.280], ["M9", 458.200, 25.280], ["M9", 458.200, 27.280], ["M9", 458.200, 29.280], ["M9", 458.200, 31.280], ["M9", 458.200, 33.280], ["M9", 458.200, 35.280], ["M9", 458.200, 69.280], ["M9", 458.200, 71.280], ["M9", 458.200, 73.280], ["M9", 458.200, 75.280], ["M9", 458.200, 77.280], ["M9", 458.200, 79.280], ["M9", 458.200, 81.280], ["M9", 458.200, 83.280], ["M9", 458.200, 85.280], ["M9", 458.200, 119.280], ["M9", 458.200, 121.280], ["M9", 458.200, 123.280], ["M9", 458.200, 125.280], ["M9", 458.200, 127.280], ["M9", 458.200, 129.280], ["M9", 458.200, 131.280], ["M9", 458.200, 133.280], ["M9", 458.200, 135.280], ["M9", 458.200, 169.280], ["M9", 458.200, 171.280], ["M9", 458.200, 173.280], ["M9", 458.200, 175.280], ["M9", 458.200, 177.280], ["M9", 458.200, 179.280], ["M9", 458.200, 181.280], ["M9", 458.200, 183.280], ["M9", 458.200, 185.280], ["M9", 458.200, 219.280], ["M9", 458.200, 221.280], ["M9", 458.200, 223.280], ["M9", 458.200, 225.280], ["M9", 458.200, 227.280], ["M9", 458.200, 229.280], ["M9", 458.200, 231.280], ["M9", 458.200, 233.280], ["M9", 458.200, 235.280], ["M9", 458.200, 269.280], ["M9", 458.200, 271.280], ["M9", 458.200, 273.280], ["M9", 458.200, 275.280], ["M9", 458.200, 277.280], ["M9", 458.200, 279.280], ["M9", 458.200, 281.280], ["M9", 458.200, 283.280], ["M9", 458.200, 285.280], ["M9", 508.200, 19.280], ["M9", 508.200, 21.280], ["M9", 508.200, 23.280], ["M9", 508.200, 25.280], ["M9", 508.200, 27.280], ["M9", 508.200, 29.280], ["M9", 508.200, 31.280], ["M9", 508.200, 33.280], ["M9", 508.200, 35.280], ["M9", 508.200, 69.280], ["M9", 508.200, 71.280], ["M9", 508.200, 73.280], ["M9", 508.200, 75.280], ["M9", 508.200, 77.280], ["M9", 508.200, 79.280], ["M9", 508.200, 81.280], ["M9", 508.200, 83.280], ["M9", 508.200, 85.280], ["M9", 508.200, 119.280], ["M9", 508.200, 121.280], ["M9", 508.200, 123.280], ["M9", 508.200, 125.280], ["M9", 508.200, 127.280], ["M9", 508.200, 129.280], ["M9", 508.200, 131.280], ["M9", 508.200, 133.280], ["M9", 508.200, 135.280], ["M9", 508.200, 169.280], ["M9", 508.200, 171.280], ["M9", 508.200, 173.280], ["M9", 508.200, 175.280], ["M9", 508.200, 177.280], ["M9", 508.200, 179.280], ["M9", 508.200, 181.280], ["M9", 508.200, 183.280], ["M9", 508.200, 185.280], ["M9", 508.200, 219.280], ["M9", 508.200, 221.280], ["M9", 508.200, 223.280], ["M9", 508.200, 225.280], ["M9", 508.200, 227.280], ["M9", 508.200, 229.280], ["M9", 508.200, 231.280], ["M9", 508.200, 233.280], ["M9", 508.200, 235.280], ["M9", 508.200, 269.280], ["M9", 508.200, 271.280], ["M9", 508.200, 273.280], ["M9", 508.200, 275.280], ["M9", 508.200, 277.280], ["M9", 508.200, 279.280], ["M9", 508.200, 281.280], ["M9", 508.200, 283.280], ["M9", 508.200, 285.280], ["M9", 558.200, 19.280], ["M9", 558.200, 21.280], ["M9", 558.200, 23.280], ["M9", 558.200, 25.280], ["M9", 558.200, 27.280], ["M9", 558.200, 29.280], ["M9", 558.200, 31.280], ["M9", 558.200, 33.280], ["M9", 558.200, 35.280], ["M9", 558.200, 69.280], ["M9", 558.200, 71.280], ["M9", 558.200, 73.280], ["M9", 558.200, 75.280], ["M9", 558.200, 77.280], ["M9", 558.200, 79.280], ["M9", 558.200, 81.280], ["M9", 558.200, 83.280], ["M9", 558.200, 85.280], ["M9", 558.200, 119.280], ["M9", 558.200, 121.280], ["M9", 558.200, 123.280], ["M9", 558.200, 125.280], ["M9", 558.200, 127.280], ["M9", 558.200, 129.280], ["M9", 558.200, 131.280], ["M9", 558.200, 133.280], ["M9", 558.200, 135.280], ["M9", 558.200, 169.280], ["M9", 558.200, 171.280], ["M9", 558.200, 173.280], ["M9", 558.200, 175.280], ["M9", 558.200, 177.280], ["M9", 558.200, 179.280], ["M9", 558.200, 181.280], ["M9", 558.200, 183.280], ["M9", 558.200, 185.280], ["M9", 558.200, 219.280], ["M9", 558.200, 221.280], ["M9", 558.200, 223.280], ["M9", 558.200, 225.280], ["M9", 558.200, 227.280], ["M9", 558.200, 229.280], ["M9", 558.200, 231.280], ["M9", 558.200, 233.280], ["M9", 558.200, 235.280], ["M9", 558.200, 269.280], ["M9", 558.200, 271.280], ["M9", 558.200, 273.280], ["M9", 558.200, 275.280], ["M9", 558.200, 277.280], ["M9", 558.200, 279.280], ["M9", 558.200, 281.280], ["M9", 558.200, 283.280], ["M9", 558.200, 285.280]]
sources.VSS = [["M9", 30.000, 19.280], ["M9", 30.000, 21.280], ["M9", 30.000, 23.280], ["M9", 30.000, 25.280], ["M9", 30.000, 27.280], ["M9", 30.000, 29.280], ["M9", 30.000, 31.280], ["M9", 30.000, 33.280], ["M9", 30.000, 35.280], ["M9", 30.000, 69.280], ["M9", 30.000, 71.280], ["M9", 30.000, 73.280], ["M9", 30.000, 75.280], ["M9", 30.000, 77.280], ["M9", 30.000, 79.280], ["M9", 30.000, 81.280], ["M9", 30.000, 83.280], ["M9", 30.000, 85.280], ["M9", 30.000, 119.280], ["M9", 30.000, 121.280], ["M9", 30.000, 123.280], ["M9", 30.000, 125.280], ["M9", 30.000, 127.280], ["M9", 30.000, 129.280], ["M9", 30.000, 131.280], ["M9", 30.000, 133.280], ["M9", 30.000, 135.280], ["M9", 30.000, 169.280], ["M9", 30.000, 171.280], ["M9", 30.000, 173.280], ["M9", 30.000, 175.280], ["M9", 30.000, 177.280], ["M9", 30.000, 179.280], ["M9", 30.000, 181.280], ["M9", 30.000, 183.280], ["M9", 30.000, 185.280], ["M9", 30.000, 219.280], ["M9", 30.000, 221.280], ["M9", 30.000, 223.280], ["M9", 30.000, 225.280], ["M9", 30.000, 227.280], ["M9", 30.000, 229.280], ["M9", 30.000, 231.280], ["M9", 30.000, 233.280], ["M9", 30.000, 235.280], ["M9", 30.000, 269.280], ["M9", 30.000, 271.280], ["M9", 30.000, 273.280], ["M9", 30.000, 275.280], ["M9", 30.000, 277.280], ["M9", 30.000, 279.280], ["M9", 30.000, 281.280], ["M9", 30.000, 283.280], ["M9", 30.000, 285.280], ["M9", 80.000, 19.280], ["M9", 80.000, 21.280], ["M9", 80.000, 23.280], ["M9", 80.000, 25.280], ["M9", 80.000, 27.280], ["M9", 80.000, 29.280], ["M9", 80.000, 31.280], ["M9", 80.000, 33.280], ["M9", 80.000, 35.280], ["M9", 80.000, 69.280], ["M9", 80.000, 71.280], ["M9", 80.000, 73.280], ["M9", 80.000, 75.280], ["M9", 80.000, 77.280], ["M9", 80.000, 79.280], ["M9", 80.000, 81.280], ["M9", 80.000, 83.280], ["M9", 80.000, 85.280], ["M9", 80.000, 119.280], ["M9", 80.000, 121.280], ["M9", 80.000, 123.280], ["M9", 80.000, 125.280], ["M9", 80.000, 127.280], ["M9", 80.000, 129.280], ["M9", 80.000, 131.280], ["M9", 80.000, 133.280], ["M9", 80.000, 135.280], ["M9", 80.000, 169.280], ["M9", 80.000, 171.280], ["M9", 80.000, 173.280], ["M9", 80.000, 175.280], ["M9", 80.000, 177.280], ["M9", 80.000, 179.280], ["M9", 80.000, 181.280], ["M9", 80.000, 183.280], ["M9", 80.000, 185.280], ["M9", 80.000, 219.280], ["M9", 80.000, 221.280], ["M9", 80.000, 223.280], ["M9", 80.000, 225.280], ["M9", 80.000, 227.280], ["M9", 80.000, 229.280], ["M9", 80.000, 231.280], ["M9", 80.000, 233.280], ["M9", 80.000, 235.280], ["M9", 80.000, 269.280], ["M9", 80.000, 271.280], ["M9", 80.000, 273.280], ["M9", 80.000, 275.280], ["M9", 80.000, 277.280], ["M9", 80.000, 279.280], ["M9", 80.000, 281.280], ["M9", 80.000, 283.280], ["M9", 80.000, 285.280], ["M9", 130.000, 19.280], ["M9", 130.000, 21.280], ["M9", 130.000, 23.280], ["M9", 130.000, 25.280], ["M9", 130.000, 27.280], ["M9", 130.000, 29.280], ["M9", 130.000, 31.280], ["M9", 130.000, 33.280], ["M9", 130.000, 35.280], ["M9", 130.000, 69.280], ["M9", 130.000, 71.280], ["M9", 130.000, 73.280], ["M9", 130.000, 75.280], ["M9", 130.000, 77.280], ["M9", 130.000, 79.280], ["M9", 130.000, 81.280], ["M9", 130.000, 83.280], ["M9", 130.000, 85.280], ["M9", 130.000, 119.280], ["M9", 130.000, 121.280], ["M9", 130.000, 123.280], ["M9", 130.000, 125.280], ["M9", 130.000, 127.280], ["M9", 130.000, 129.280], ["M9", 130.000, 131.280], ["M9", 130.000, 133.280], ["M9", 130.000, 135.280], ["M9", 130.000, 169.280], ["M9", 130.000, 171.280], ["M9", 130.000, 173.280], ["M9", 130.000, 175.280], ["M9", 130.000, 177.280], ["M9", 130.000, 179.280], ["M9", 130.000, 181.280], ["M9", 130.000, 183.280], ["M9", 130.000, 185.280], ["M9", 130.000, 219.280], ["M9", 130.000, 221.280], ["M9", 130.000, 223.280], ["M9", 130.000, 225.280], ["M9", 130.000, 227.280], ["M9", 130.000, 229.280], ["M9", 130.000, 231.280], ["M9", 130.000, 233.280], ["M9", 130.000, 235.280], ["M9", 130.000, 269.280], ["M9", 130.000, 271.280], ["M9", 130.000, 273.280], ["M9", 130.000, 275.280], ["M9", 130.000, 277.280], ["M9", 130.000, 279.280], ["M9", 130.000, 281.280], ["M9", 130.000, 283.280], ["M9", 130.000, 285.280], ["M9", 180.000, 19.280], ["M9", 180.000, 21.280], ["M9", 180.000, 23.280], ["M9", 180.000, 25.280], ["M9", 180.000, 27.280], ["M9", 180.000, 29.280], ["M9", 180.000, 31.280], ["M9", 180.000, 33.280], ["M9", 180.000, 35.280], ["M9", 180.000, 69.280], ["M9", 180.000, 71.280], ["M9", 180.000, 73.280], ["M9", 180.000, 75.280], ["M9", 180.000, 77.280], ["M9", 180.000, 79.280], ["M9", 180.000, 81.280], ["M9", 180.000, 83.280], ["M9", 180.000, 85.280], ["M9", 180.000, 119.280], ["M9", 180.000, 121.280], ["M9", 180.000, 123.280], ["M9", 180.000, 125.280], ["M9", 180.000, 127.280], ["M9", 180.000, 129.280], ["M9", 180.000, 131.280], ["M9", 180.000, 133.280], ["M9", 180.000, 135.280], ["M9", 180.000, 169.280], ["M9", 180.000, 171.280], ["M9", 180.000, 173.280], ["M9", 180.000, 175.280], ["M9", 180.000, 177.280], ["M9", 180.000, 179.280], ["M9", 180.000, 181.280], ["M9", 180.000, 183.280], ["M9", 180.000, 185.280], ["M9", 180.000, 219.280], ["M9", 180.000, 221.280], ["M9", 180.000, 223.280], ["M9", 180.000, 225.280], ["M9", 180.000, 227.280], ["M9", 180.000, 229.280], ["M9", 180.000, 231.280], ["M9", 180.000, 233.280], ["M9", 180.000, 235.280], ["M9", 180.000, 269.280], ["M9", 180.000, 271.280], ["M9", 180.000, 273.280], ["M9", 180.000, 275.280], ["M9", 180.000, 277.280], ["M9", 180.000, 279.280], ["M9", 180.000, 281.280], ["M9", 180.000, 283.280], ["M9", 180.000, 285.280], ["M9", 230.000, 19.280], ["M9", 230.000, 21.280], ["M9", 230.000, 23.280], ["M9", 230.000, 25.280], ["M9", 230.000, 27.280], ["M9", 230.000, 29.280], ["M9", 230.000, 31.280], ["M9", 230.000, 33.280], ["M9", 230.000, 35.280], ["M9", 230.000, 69.280], ["M9", 230.000, 71.280], ["M9", 230.000, 73.280], ["M9", 230.000, 75.280], ["M9", 230.000, 77.280], ["M9", 230.000, 79.280], ["M9", 230.000, 81.280], ["M9", 230.000, 83.280], ["M9", 230.000, 85.280], ["M9", 230.000, 119.280], ["M9", 230.000, 121.280], ["M9", 230.000, 123.280], ["M9", 230.000, 125.280], ["M9", 230.000, 127.280], ["M9", 230.000, 129.280], ["M9", 230.000, 131.280], ["M9", 230.000, 133.280], ["M9", 230.000, 135.280], ["M9", 230.000, 169.280], ["M9", 230.000, 171.280], ["M9", 230.000, 173.280], ["M9", 230.000, 175.280], ["M9", 230.000, 177.280], ["M9", 230.000, 179.280], ["M9", 230.000, 181.280], ["M9", 230.000, 183.280], ["M9", 230.000, 185.280], ["M9", 230.000, 219.280], ["M9", 230.000, 221.280], ["M9", 230.000, 223.280], ["M9", 230.000, 225.280], ["M9", 230.000, 227.280], ["M9", 230.000, 229.280], ["M9", 230.000, 231.280], ["M9", 230.000, 233.280], ["M9", 230.000, 235.280], ["M9", 230.000, 269.280], ["M9", 230.000, 271.280], ["M9", 230.000, 273.280], ["M9", 230.000, 275.280], ["M9", 230.000, 277.280], ["M9", 230.000, 279.280], ["M9", 230.000, 281.280], ["M9", 230.000, 283.280], ["M9", 230.000, 285.280], ["M9", 280.000, 19.280], ["M9", 280.000, 21.280], ["M9", 280.000, 23.280], ["M9", 280.000, 25.280], ["M9", 280.000, 27.280], ["M9", 280.000, 29.280], ["M9", 280.000, 31.280], ["M9", 280.000, 33.280], ["M9", 280.000, 35.280], ["M9", 280.000, 69.280], ["M9", 280.000, 71.280], ["M9", 280.000, 73.280], ["M9", 280.000, 75.280], ["M9", 280.000, 77.280], ["M9", 280.000, 79.280], ["M9", 280.000, 81.280], ["M9", 280.000, 83.280], ["M9", 280.000, 85.280], ["M9", 280.000, 119.280], ["M9", 280.000, 121.280], ["M9", 280.000, 123.280], ["M9", 280.000, 125.280], ["M9", 280.000, 127.280], ["M9", 280.000, 129.280], ["M9", 280.000, 131.280], ["M9", 280.000, 133.280], ["M9", 280.000, 135.280], ["M9", 280.000, 169.280], ["M9", 280.000, 171.280], ["M9", 280.000, 173.280], ["M9", 280.000, 175.280], ["M9", 280.000, 177.280], ["M9", 280.000, 179.280], ["M9", 280.000, 181.280], ["M9", 280.000, 183.280], ["M9", 280.000, 185.280], ["M9", 280.000, 219.280], ["M9", 280.000, 221.280], ["M9", 280.000, 223.280], ["M9", 280.000, 225.280], ["M9", 280.000, 227.280], ["M9", 280.000, 229.280], ["M9", 280.000, 231.280], ["M9", 280.000, 233.280], ["M9", 280.000, 235.280], ["M9", 280.000, 269.280], ["M9", 280.000, 271.280], ["M9", 280.000, 273.280], ["M9", 280.000, 275.280], ["M9", 280.000, 277.280], ["M9", 280.000, 279.280], ["M9", 280.000, 281.280], ["M9", 280.000, 283.280], ["M9", 280.000, 285.280], ["M9", 330.000, 19.280], ["M9", 330.000, 21.280], ["M9", 330.000, 23.280], ["M9", 330.000, 25.280], ["M9", 330.000, 27.280], ["M9", 330.000, 29.280], ["M9", 330.000, 31.280], ["M9", 330.000, 33.280], ["M9", 330.000, 35.280], ["M9", 330.000, 69.280], ["M9", 330.000, 71.280], ["M9", 330.000, 73.280], ["M9", 330.000, 75.280], ["M9", 330.000, 77.280], ["M9", 330.000, 79.280], ["M9", 330.000, 81.280], ["M9", 330.000, 83.280], ["M9", 330.000, 85.280], ["M9", 330.000, 119.280], ["M9", 330.000, 121.280], ["M9", 330.000, 123.280], ["M9", 330.000, 125.280], ["M9", 330.000, 127.280], ["M9", 330.000, 129.280], ["M9", 330.000, 131.280], ["M9", 330.000, 133.280], ["M9", 330.000, 135.280], ["M9", 330.000, 169.280], ["M9", 330.000, 171.280], ["M9", 330.000, 173.280], ["M9", 330.000, 175.280], ["M9", 330.000, 177.280], ["M9", 330.000, 179.280], ["M9", 330.000, 181.280], ["M9", 330.000, 183.280], ["M9", 330.000, 185.280], ["M9", 330.000, 219.280], ["M9", 330.000, 221.280], ["M9", 330.000, 223.280], ["M9", 330.000, 225.280], ["M9", 330.000, 227.280], ["M9", 330.000, 229.280], ["M9", 330.000, 231.280], ["M9", 330.000, 233.280], ["M9", 330.000, 235.280], ["M9", 330.000, 269.280], ["M9", 330.000, 271.280], ["M9", 330.000, 273.280], ["M9", 330.000, 275.280], ["M9", 330.000, 277.280], ["M9", 330.000, 279.280], ["M9", 330.000, 281.280], ["M9", 330.000, 283.280], ["M9", 330.000, 285.280], ["M9", 380.000, 19.280], ["M9", 380.000, 21.280], ["M9", 380.000, 23.280], ["M9", 380.000, 25.280], ["M9", 380.000, 27.280], ["M9", 380.000, 29.280], ["M9", 380.000, 31.280], ["M9", 380.000, 33.280], ["M9", 380.000, 35.280], ["M9", 380.000, 69.280], ["M9", 380.000, 71.280], ["M9", 380.000, 73.280], ["M9", 380.000, 75.280], ["M9", 380.000, 77.280], ["M9", 380.000, 79.280], ["M9", 380.000, 81.280], ["M9", 380.000, 83.280], ["M9", 380.000, 85.280], ["M9", 380.000, 119.280], ["M9", 380.000, 121.280], ["M9", 380.000, 123.280], ["M9", 380.000, 125.280], ["M9", 380.000, 127.280], ["M9", 380.000, 129.280], ["M9", 380.000, 131.280], ["M9", 380.000, 133.280], ["M9", 380.000, 135.280], ["M9", 380.000, 169.280], ["M9", 380.000, 171.280], ["M9", 380.000, 173.280], ["M9", 380.000, 175.280], ["M9", 380.000, 177.280], ["M9", 380.000, 179.280], ["M9", 380.000, 181.280], ["M9", 380.000, 183.280], ["M9", 380.000, 185.280], ["M9", 380.000, 219.280], ["M9", 380.000, 221.280], ["M9", 380.000, 223.280], ["M9", 380.000, 225.280], ["M9", 380.000, 227.280], ["M9", 380.000, 229.280], ["M9", 380.000, 231.280], ["M9", 380.000, 233.280], ["M9", 380.000, 235.280], ["M9", 380.000, 269.280], ["M9", 380.000, 271.280], ["M9", 380.000, 273.280], ["M9", 380.000, 275.280], ["M9", 380.000, 277.280], ["M9", 380.000, 279.280], ["M9", 380.000, 281.280], ["M9", 380.000, 283.280], ["M9", 380.000, 285.280], ["M9", 430.000, 19.280], ["M9", 430.000, 21.280], ["M9", 430.000, 23.280], ["M9", 430.000, 25.280], ["M9", 430.000, 27.280], ["M9", 430.000, 29.280], ["M9", 430.000, 31.280], ["M9", 430.000, 33.280], ["M9", 430.000, 35.280], ["M9", 430.000, 69.280], ["M9", 430.000, 71.280], ["M9", 430.000, 73.280], ["M9", 430.000, 75.280], ["M9", 430.000, 77.280], ["M9", 430.000, 79.280], ["M9", 430.000, 81.280], ["M9", 430.000, 83.280], ["M9", 430.000, 85.280], ["M9", 430.000, 119.280], ["M9", 430.000, 121.280], ["M9", 430.000, 123.280], ["M9", 430.000, 125.280], ["M9", 430.000, 127.280], ["M9", 430.000, 129.280], ["M9", 430.000, 131.280], ["M9", 430.000, 133.280], ["M9", 430.000, 135.280], ["M9", 430.000, 169.280], ["M9", 430.000, 171.280], ["M9", 430.000, 173.280], ["M9", 430.000, 175.280], ["M9", 430.000, 177.280], ["M9", 430.000, 179.280], ["M9", 430.000, 181.280], ["M9", 430.000, 183.280], ["M9", 430.000, 185.280], ["M9", 430.000, 219.280], ["M9", 430.000, 221.280], ["M9", 430.000, 223.280], ["M9", 430.000, 225.280], ["M9", 430.000, 227.280], ["M9", 430.000, 229.280], ["M9", 430.000, 231.280], ["M9", 430.000, 233.280], ["M9", 430.000, 235.280], ["M9", 430.000, 269.280], ["M9", 430.000, 271.280], ["M9", 430.000, 273.280], ["M9", 430.000, 275.280], ["M9", 430.000, 277.280], ["M9", 430.000, 279.280], ["M9", 430.000, 281.280], ["M9", 430.000, 283.280], ["M9", 430.000, 285.280], ["M9", 480.000, 19.280], ["M9", 480.000, 21.280], ["M9", 480.000, 23.280], ["M9", 480.000, 25.280], ["M9", 480.000, 27.280], ["M9", 480.000, 29.280], ["M9", 480.000, 31.280], ["M9", 480.000, 33.280], ["M9", 480.000, 35.280], ["M9", 480.000, 69.280], ["M9", 480.000, 71.280], ["M9", 480.000, 73.280], ["M9", 480.000, 75.280], ["M9", 480.000, 77.280], ["M9", 480.000, 79.280], ["M9", 480.000, 81.280], ["M9", 480.000, 83.280], ["M9", 480.000, 85.280], ["M9", 480.000, 119.280], ["M9", 480.000, 121.280], ["M9", 480.000, 123.280], ["M9", 480.000, 125.280], ["M9", 480.000, 127.280], ["M9", 480.000, 129.280], ["M9", 480.000, 131.280], ["M9", 480.000, 133.280], ["M9", 480.000, 135.280], ["M9", 480.000, 169.280], ["M9", 480.000, 171.280], ["M9", 480.000, 173.280], ["M9", 480.000, 175.280], ["M9", 480.000, 177.280], ["M9", 480.000, 179.280], ["M9", 480.000, 181.280], ["M9", 480.000, 183.280], ["M9", 480.000, 185.280], ["M9", 480.000, 219.280], ["M9", 480.000, 221.280], ["M9", 480.000, 223.280], ["M9", 480.000, 225.280], ["M9", 480.000, 227.280], ["M9", 480.000, 229.280], ["M9", 480.000, 231.280], ["M9", 480.000, 233.280], ["M9", 480.000, 235.280], ["M9", 480.000, 269.280], ["M9", 480.000, 271.280], ["M9", 480.000, 273.280], ["M9", 480.000, 275.280], ["M9", 480.000, 277.280], ["M9", 480.000, 279.280], ["M9", 480.000, 281.280], ["M9", 480.000, 283.280], ["M9", 480.000, 285.280], ["M9", 530.000, 19.280], ["M9", 530.000, 21.280], ["M9", 530.000, 23.280], ["M9", 530.000, 25.280], ["M9", 530.000, 27.280], ["M9", 530.000, 29.280], ["M9", 530.000, 31.280], ["M9", 530.000, 33.280], ["M9", 530.000, 35.280], ["M9", 530.000, 69.280], ["M9", 530.000, 71.280], ["M9", 530.000, 73.280], ["M9", 530.000, 75.280], ["M9", 530.000, 77.280], ["M9", 530.000, 79.280], ["M9", 530.000, 81.280], ["M9", 530.000, 83.280], ["M9", 530.000, 85.280], ["M9", 530.000, 119.280], ["M9", 530.000, 121.280], ["M9", 530.000, 123.280], ["M9", 530.000, 125.280], ["M9", 530.000, 127.280], ["M9", 530.000, 129.280], ["M9", 530.000, 131.280], ["M9", 530.000, 133.280], ["M9", 530.000, 135.280], ["M9", 530.000, 169.280], ["M9", 530.000, 171.280], ["M9", 530.000, 173.280], ["M9", 530.000, 175.280], ["M9", 530.000, 177.280], ["M9", 530.000, 179.280], ["M9", 530.000, 181.280], ["M9", 530.000, 183.280], ["M9", 530.000, 185.280], ["M9", 530.000, 219.280], ["M9", 530.000, 221.280], ["M9", 530.000, 223.280], ["M9", 530.000, 225.280], ["M9", 530.000, 227.280], ["M9", 530.000, 229.280], ["M9", 530.000, 231.280], ["M9", 530.000, 233.280], ["M9", 530.000, 235.280], ["M9", 530.000, 269.280], ["M9", 530.000, 271.280], ["M9", 530.000, 273.280], ["M9", 530.000, 275.280], ["M9", 530.000, 277.280], ["M9", 530.000, 279.280], ["M9", 530.000, 281.280], ["M9", 530.000, 283.280], ["M9", 530.000, 285.280], ["M9", 580.000, 19.280], ["M9", 580.000, 21.280], ["M9", 580.000, 23.280], ["M9", 580.000, 25.280], ["M9", 580.000, 27.280], ["M9", 580.000, 29.280], ["M9", 580.000, 31.280], ["M9", 580.000, 33.280], ["M9", 580.000, 35.280], ["M9", 580.000, 69.280], ["M9", 580.000, 71.280], ["M9", 580.000, 73.280], ["M9", 580.000, 75.280], ["M9", 580.000, 77.280], ["M9", 580.000, 79.280], ["M9", 580.000, 81.280], ["M9", 580.000, 83.280], ["M9", 580.000, 85.280], ["M9", 580.000, 119.280], ["M9", 580.000, 121.280], ["M9", 580.000, 123.280], ["M9", 580.000, 125.280], ["M9", 580.000, 127.280], ["M9", 580.000, 129.280], ["M9", 580.000, 131.280], ["M9", 580.000, 133.280], ["M9", 580.000, 135.280], ["M9", 580.000, 169.280], ["M9", 580.000, 171.280], ["M9", 580.000, 173.280], ["M9", 580.000, 175.280], ["M9", 580.000, 177.280], ["M9", 580.000, 179.280], ["M9", 580.000, 181.280], ["M9", 580.000, 183.280], ["M9", 580.000, 185.280], ["M9", 580.000, 219.280], ["M9", 580.000, 221.280], ["M9", 580.000, 223.280], ["M9", 580.000, 225.280], ["M9", 580.000, 227.280], ["M9", 580.000, 229.280], ["M9", 580.000, 231.280], ["M9", 580.000, 233.280], ["M9", 580.000, 235.280], ["M9", 580.000, 269.280], ["M9", 580.000, 271.280], ["M9", 580.000, 273.280], ["M9", 580.000, 275.280], ["M9", 580.000, 277.280], ["M9", 580.000, 279.280], ["M9", 580.000, 281.280], ["M9", 580.000, 283.280], ["M9", 580.000, 285.280]]
# bumps: end

# Stepping B is an ECO on A's routed top (eco/eco.tcl). The RTL and the
# synthesized netlist are A's.
[frozen]
start = "build/spindle_top/final/spindle_top.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
# The lanes' B views give their clock pins a lower slew limit than A's, as
# the lane's own tree leaves less of the 75 ps to the top. The buffers that
# balance the lane clock pins take a stronger size of the same kind in
# place; they keep their place, net and sinks, and the tree its topology.
except = ["clock_pad_u_lane*"]
reason = "the ECO only adds, resizes and swaps cells, with the floorplan, pins, lanes, macros, power grid and clock tree of A. Placement and the netlist are not kept, because new and resized cells are placed and routed in A's free sites. V7 to M9 hold only the power grid, and are kept whole. A lane clock pin's buffer may take a stronger size of its kind, in place, where the pin breaks the slew limit of the lane's B view"

[files]
synth = "build/spindle_top/synth/spindle_top.v"
def = "build/spindle_top_b/final/spindle_top.def"
gds = "build/spindle_top_b/final/spindle_top.gds"
