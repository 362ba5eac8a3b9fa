# spindle_lane, 1.2 GHz grade: the released lane's settings, with these changes
include $(FLOW_DIR)/spindle_lane/config.mk

# LVT first, for taps, fill and ties. Layout moves each cell to the flavour
# that its slack allows, RVT where there is room and SLVT where LVT is too
# slow. The released clock pads and drivers are RVT, whose delay scales
# between the corners as the trees' own buffers do.
export ASAP7_USE_VT = LVT SLVT RVT

# floorplan
# One more M5 pair beside the west SRAM column (offset, width, spacing,
# pitch, count); its second strap lies over the east column. The released
# pairs stay, and with them every pin.
export STRAPS_M5_EDGE = 34.4 0.12 0.072 50.0 2

# clock tree
# RVT buffers are barred in the grade (see the Makefile), so the root
# buffer and the SRAMs' pads are LVT.
export CLOCK_ROOT_BUFFER = BUFx12f_ASAP7_75t_L

# detailed route
export CLOCK_PADS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx3_ASAP7_75t_L \
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L+BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L+BUFx4_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L+BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L+BUFx6f_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L+BUFx4_ASAP7_75t_L+BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L+BUFx4_ASAP7_75t_L+BUFx4_ASAP7_75t_L \
  TAP+BUFx4_ASAP7_75t_L TAP+BUFx5_ASAP7_75t_L TAP+BUFx3_ASAP7_75t_L TAP+BUFx6f_ASAP7_75t_L \
  TAP+BUFx4_ASAP7_75t_L+BUFx12f_ASAP7_75t_L TAP+BUFx4_ASAP7_75t_L+BUFx4_ASAP7_75t_L \
  UP+BUFx4_ASAP7_75t_L UP+BUFx6f_ASAP7_75t_L
