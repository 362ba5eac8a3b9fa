# spindle_top_1200: the specification's limits for the top level of the
# 1.2 GHz grade. The grade is a new build of the released RTL in the same
# outline, so it takes stepping B's transition and hold figures (the
# foundry's later low-voltage guidance) and the 1.06 GHz part's others.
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
period_ns = 0.833              # 1.2 GHz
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
# 3 and 6 mW at full activity at 1.06 GHz, scaled to 1.2 GHz
macro_mw = { fakeram7_64x256 = 3.4, fakeram7_256x256 = 6.8 }

# Throughput: 8K at 30 fps is 30 stripes of 320 x 3840 pixels, 30 times a
# second, 1.106 G pixels a second on each input: 921.2 permille at 833 ps
[[goal]]
figure = "bench_accept_permille"
min = 922

[[goal]]
figure = "bench_latency_rows"
max = 34

# Outline: the released top's (609.12 x 304.56 um), so that the grade
# drops into the chip's floorplan in place of the 1.06 GHz part
[[goal]]
figure = "die_area_um2"
max = 186600
