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
