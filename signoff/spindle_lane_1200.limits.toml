# spindle_lane_1200: the specification's limits for one exposure lane of the
# 1.2 GHz grade. The grade is a new build of the released RTL in the same
# outline, so it takes stepping B's transition and hold figures (the
# foundry's later low-voltage guidance) and the 1.06 GHz part's others.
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
period_ns = 0.833              # 1.2 GHz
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
# 3 mW at full activity at 1.06 GHz, scaled to 1.2 GHz
macro_mw = { fakeram7_64x256 = 3.4 }

# Outline: the released lane's, so that the grade drops into the same
# top floorplan (117.072 x 190.08 um)
[[goal]]
figure = "die_area_um2"
max = 22340
