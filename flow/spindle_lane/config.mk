# spindle_lane: OpenROAD-flow-scripts settings by stage
export DESIGN_NAME = spindle_lane
export DESIGN_NICKNAME = spindle_lane
export PLATFORM = asap7

# Slow corner, RVT and LVT only, so that repair never reaches for SLVT.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# Setup is repaired at the slow corner and hold at both. The SRAM has one
# view, which stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export SDC_FILE = $(LEVEL_SDC)
export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth/spindle_lane.v
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# floorplan
# Two columns of four macros, 33.25 um wide and flush with the east and
# west edges, around the logic channel; four macros and three 0.96 um gaps
# fill the 190.08 um height exactly. The width puts the routed cells at 54%
# of the outline less its macros. It is a multiple of both the site (0.054)
# and the M5 pitch (0.048), so the top puts the lane on track.
export LANE_WIDTH = 117.072
export LANE_HEIGHT = 190.08
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
# The rows stop one row short of the north and south edges. A row on the
# edge puts its rail there, and the M5 straps then reach 23 nm past the
# outline to enclose their vias to it.
export CORE_AREA = 0 0.27 $(LANE_WIDTH) 189.81
export FOOTPRINT_TCL = $(FLOW_DIR)/spindle_lane/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/spindle_lane/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/spindle_lane/pdn.tcl
# offset, width, spacing and pitch of the VDD and VSS strap pairs; pins keep
# clear of the M5 pairs
export STRAPS_M5 = 0.3 0.12 0.072 5.4
export STRAPS_M6 = 0.513 0.288 0.096 5.4
export POST_PDN_TCL = $(FLOW_DIR)/floorplan_outputs.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# place
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_outputs.tcl
export SCAN_CHAINS = 16
export SCAN_ORDER = stripes

# repair
# Slew is repaired to 75 ps and hold with a 10 ps margin, so that the B
# stepping's limits come at no extra cost.
export SLEW_MARGIN = 25
export HOLD_SLACK_MARGIN = 10

# clock tree
# Port budgets count from the tree's mean arrival, so timing repair waits
# until the constraints have been read again over the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
# The tree builder holds skew to 20 ps, within the 30 ps that sign-off allows
# registers on port paths, and register clock pins to 60 ps of slew at SS,
# which leaves the typical corner well under its own 60 ps.
export CTS_MAX_SKEW = 20
export CTS_MAX_SLEW = 60
# SRAM clock pins are hung on the tree 60 ps ahead of the flops' mean
# arrival at the slow corner (33 ps at the fast one), each through a buffer
# of its own by the pin.
export MACRO_CLOCK_PORT = clk
export MACRO_CLOCK_PIN = clk
export MACRO_CLOCK_EARLY = 60
export MACRO_CLOCK_EARLY_FAST = 33
# They are hung 40 ps earlier still, and brought to their aim after routing.
export MACRO_CLOCK_RESERVE = 40
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# A pin that lands over 20 ps late from every near tap takes a chain of
# those buffers, one every 60 um, from an earlier tap within 200 um.
export MACRO_CLOCK_LATE = 20
export MACRO_CLOCK_SPAN = 200
export MACRO_CLOCK_REACH = 60
# The clock pin drives a buffer beside it, which drives the tree's root.
export CLOCK_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
export CASE_PORTS = scan_en test_mode

# global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_finish.tcl

# detailed route
# On extracted parasitics, SRAM clock pins are brought to their aims at SS
# and at FF, each by the pad of buffers, of those listed, that lands it
# nearest at the worse of the two corners, until within the tolerance
# (ps). For a pin that is late, TAP feeds the pad from a tap of the tree
# chosen by its extracted arrival, and UP from the stage above the pin's own.
export CLOCK_PAD_TOLERANCE = 5
export CLOCK_PADS = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx3_ASAP7_75t_R \
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R+BUFx4_ASAP7_75t_R \
  BUFx4_ASAP7_75t_R+BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R+BUFx6f_ASAP7_75t_R \
  BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R+BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R \
  TAP+BUFx4_ASAP7_75t_R TAP+BUFx5_ASAP7_75t_R TAP+BUFx3_ASAP7_75t_R TAP+BUFx6f_ASAP7_75t_R \
  TAP+BUFx4_ASAP7_75t_R+BUFx12f_ASAP7_75t_R TAP+BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R \
  UP+BUFx4_ASAP7_75t_R UP+BUFx6f_ASAP7_75t_R

# Then the paths that the balance moved are repaired on extracted
# parasitics, with 5 ps of setup margin and 10 ps of hold margin.
export ROUTED_SETUP_MARGIN = 5
export ROUTED_HOLD_MARGIN = 10
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/../tools/route_finish.tcl

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_outputs.tcl
