# spindle_lane stepping B: the specification's limits for one exposure lane
kind = "block"
kit = "asap7"
cells = 52000                  # twice the lane's estimate of 26,000

[limits]
ir_drop_pct = 0.5              # the lane's share of 3% a rail; the top holds 2.5

[timing]
max_slew_ns = 0.075

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 3.0 }

# Outline: 54% utilization of the core less its macros, from the routed
# lane's cell area at RTL freeze (117.072 x 190.08 um), with two grid steps
[[goal]]
figure = "die_area_um2"
max = 22340
