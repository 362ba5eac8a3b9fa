# spindle_top, 1.2 GHz grade: the released top's settings, with these changes
include $(FLOW_DIR)/spindle_top/config.mk

# LVT first, so that flops, clock buffers, taps and fill are LVT. Repair may
# take SLVT where LVT is too slow. RVT stays loaded for the port drivers
# that the constraints name.
export ASAP7_USE_VT = LVT SLVT RVT

# The grade's lanes
export LANE_VIEWS = $(LEVEL_DIR)/../spindle_lane_1200/views

# floorplan
# The M8 and M9 mesh at half the released pitch, M8 at the kit's widest
# strap. The released straps stay, so the bumps land where they did.
export STRAPS_M8 = 5.0 2.0 1.2 12.5
export STRAPS_M9 = 5.0 1.6 1.6 12.5

# clock tree
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# detailed route
export PORT_FEED_BUFFER = BUFx8_ASAP7_75t_L
export CLOCK_DRIVER_SWAPS = BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL \
  BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
export CLOCK_PADS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx3_ASAP7_75t_L \
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L+BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L+BUFx4_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L+BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L+BUFx6f_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L+BUFx4_ASAP7_75t_L+BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L+BUFx4_ASAP7_75t_L+BUFx4_ASAP7_75t_L \
  TAP+BUFx4_ASAP7_75t_L TAP+BUFx5_ASAP7_75t_L TAP+BUFx3_ASAP7_75t_L TAP+BUFx6f_ASAP7_75t_L \
  TAP+BUFx4_ASAP7_75t_L+BUFx12f_ASAP7_75t_L TAP+BUFx4_ASAP7_75t_L+BUFx4_ASAP7_75t_L \
  UP+BUFx4_ASAP7_75t_L UP+BUFx6f_ASAP7_75t_L
