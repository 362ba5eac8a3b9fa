# spindle_top, 1.2 GHz grade: the released top's settings, with these changes
include $(FLOW_DIR)/spindle_top/config.mk

# LVT first, for taps, fill and ties. Layout moves each cell to the flavour
# that its slack allows, RVT where there is room and SLVT where LVT is too
# slow. The released clock pads and drivers are RVT, whose delay scales
# between the corners as the trees' own buffers do.
export ASAP7_USE_VT = LVT SLVT RVT

# The grade's lanes
export LANE_VIEWS = $(LEVEL_DIR)/../spindle_lane_1200/views

# global route
# RVT buffers are barred in the grade (see the Makefile), so the port
# buffer of an unbuffered input and the long clock wires' buffers are LVT.
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
export CLOCK_WIRE_FLAVOUR = L

# floorplan
# The M8 and M9 mesh at half the released pitch, M8 at the kit's widest
# strap. The released straps stay, so the bumps land where they did.
export STRAPS_M8 = 5.0 2.0 1.2 12.5
export STRAPS_M9 = 5.0 1.6 1.6 12.5

# detailed route
# The delay that a lane's clock pin lacks scales between SS and FF by 1.2 to
# 2.8 from one layout to the next, as the top's tree and the lane's own
# change, where an RVT buffer scales by about 1.9 and an SLVT one by less.
# The pads and drivers come in all three flavours, so that the balance can
# meet both corners, and up to four deep, since the lanes can come out of
# the tree 130 ps early at SS. An SLVT pad's delay scales least between the
# corners, so the two-stage SLVT pads come in steps of one size.
export CLOCK_PADS = BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_SL \
  BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL+BUFx4_ASAP7_75t_SL \
  BUFx3_ASAP7_75t_SL+BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL+BUFx3_ASAP7_75t_SL \
  BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_R+BUFx4_ASAP7_75t_R \
  BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL+BUFx4_ASAP7_75t_SL+BUFx4_ASAP7_75t_SL \
  BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_SL+BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R \
  BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_SL+BUFx4_ASAP7_75t_SL \
  BUFx4_ASAP7_75t_SL+BUFx4_ASAP7_75t_SL+BUFx4_ASAP7_75t_SL+BUFx4_ASAP7_75t_SL \
  TAP+BUFx4_ASAP7_75t_R TAP+BUFx4_ASAP7_75t_SL TAP+BUFx4_ASAP7_75t_R+BUFx12f_ASAP7_75t_R UP+BUFx4_ASAP7_75t_R
export CLOCK_DRIVER_SWAPS = BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_R BUFx5_ASAP7_75t_L \
  BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_R \
  BUFx8_ASAP7_75t_SL BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_SL
# A late SRAM clock pin, which the tree step could hang on no early tap near
# its SRAM, gets a feed of buffers from an earlier tap, as late port
# registers do. The feeds' buffers are SLVT, since the released RVT ones
# take about 10 ps a stage more at SS and left the reset synchronizer of
# exposure 2 late from every tap within reach.
export MACRO_CLOCK_FEED = 1
export PORT_FEED_BUFFER = BUFx8_ASAP7_75t_SL
# The lanes' early clocks before the balance leave hold buffers on their
# paths to the exp*_tready ports, behind the ports' own buffers, which the
# trim looks through.
export PORT_HOLD_TRIM_THROUGH = output*
