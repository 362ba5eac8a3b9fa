include = "signoff/spindle_lane_1200.limits.toml"
design = "designs/spindle_lane_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/spindle_lane_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spindle_lane_1200.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# Port budgets of the grade, derived from the top's in the plan, section Lane
# port budgets at 833 ps.
# Drivers and loads are no easier than the top's own ports.
[[timing.port]]
name = ["in_tdata", "in_tuser", "in_tlast", "in_tvalid", "in_tready"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n", "ctl_*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["fine_*", "coarse_*"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sts_*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The clock comes from the top's tree.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# Scan ends and test inputs get 30% of the period in each mode.
[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The flow swaps the flops for scan flops and stitches the chains through
# the scan ports after global placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; scan_en and test_mode only open the scan muxes and clock gates"

# The flow ends each chain in a lockup latch on its last flop's clock.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch that is open while the clock is low, so that the next chain's first flop can take the bit on a clock edge that arrives later"

[files]
synth = "build/spindle_lane_1200/synth/spindle_lane.v"
def = "build/spindle_lane_1200/final/spindle_lane.def"
gds = "build/spindle_lane_1200/final/spindle_lane.gds"
