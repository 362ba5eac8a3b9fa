# spindle_top stepping B: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 30000                  # twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 2.5              # the top's share of 3% a rail; each lane holds 0.5

[timing]
max_slew_ns = 0.075

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Exposure streams from the abutting warp engine
[[timing.port]]
name = ["exp0_*", "exp1_*", "exp2_*", "exp3_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Fused stream to the encoder's scaler across the die
[[timing.port]]
name = "fused_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB and interrupt
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram7_256x256 = 6.0 }

# Throughput and latency from the workload run
[[goal]]
figure = "bench_accept_permille"
min = 835

[[goal]]
figure = "bench_latency_rows"
max = 34

# Outline: 2:1, four lanes at 54% utilization, four 8 um channels, the
# east column of macros and the die edges (609.2 x 304.6 um), with the
# lanes' two grid steps
[[goal]]
figure = "die_area_um2"
max = 186600
