# spindle_top: OpenROAD-flow-scripts settings by stage
export DESIGN_NAME = spindle_top
export DESIGN_NICKNAME = spindle_top
export PLATFORM = asap7

# Slow corner, RVT and LVT only, so that repair never reaches for SLVT.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

export SDC_FILE = $(LEVEL_SDC)
export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth/spindle_top.v
export LANE_VIEWS = $(LEVEL_DIR)/../spindle_lane/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(LANE_VIEWS)/spindle_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
  $(LANE_VIEWS)/spindle_lane_slow.lib
export ADDITIONAL_GDS = $(LANE_VIEWS)/spindle_lane.gds

# Setup is repaired at the slow corner and hold at both. The SRAMs have one
# view, which stands in both corners; the lane has a view for each.
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/spindle_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/spindle_lane_fast.lib

# floorplan
# A 2:1 outline on the 2.16 um grid that rows (0.27) and the M4 and M6
# tracks (0.048, 0.064 with offsets) share. Lanes stand in a row from
# y = 12.096 with 8.064 um channels; the east column holds the top's seven
# macros around a 30 um channel.
export TOP_WIDTH = 609.12
export TOP_HEIGHT = 304.56
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export LANE_Y = 12.096
export LANE_CHANNEL = 8.064
export EAST_COLUMN_WIDTH = 96.528
# offset from a lane's west edge and width of the span under its channel
# that holds its stream pins and their port buffers
export LANE_PIN_WINDOW = 35.0 37.136
export FOOTPRINT_TCL = $(FLOW_DIR)/spindle_top/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_EXCLUDE = *_sync.*
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/spindle_top/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_DIR)/spindle_top/taps.tcl
export PDN_TCL = $(FLOW_DIR)/spindle_top/pdn.tcl
# offset, width, spacing and pitch of the VDD and VSS strap pairs
export STRAPS_M5 = 0.3 0.12 0.072 5.4
export STRAPS_M6 = 0.513 0.288 0.096 5.4
export STRAPS_M7 = 2.0 0.544 0.32 10.8
export STRAPS_M8 = 5.0 1.6 1.6 25.0
export STRAPS_M9 = 5.0 1.6 1.6 25.0
export POST_PDN_TCL = $(FLOW_DIR)/floorplan_outputs.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# place
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_outputs.tcl
# The lanes' chains go on through the top's own flops; the pclk flops have
# a chain of their own.
export SCAN_CHAINS = 16
export SCAN_ORDER = path
export SCAN_HEAD_MACRO = spindle_lane
export SCAN_OWN_CHAIN_CLOCKS = pclk

# repair
# Slew is repaired to 75 ps and hold with a 10 ps margin, so that the B
# stepping's limits come at no extra cost.
export SLEW_MARGIN = 25
export HOLD_SLACK_MARGIN = 10

# clock tree
# The tree is balanced to the lanes' own insertion delay, which their
# timing views give, so that flops on both sides of a crossing see the same
# arrival. Port budgets count from the tree's mean arrival, so timing repair
# waits until the constraints have been read again over the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/spindle_top/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export CTS_MAX_SKEW = 20
export CTS_MAX_SLEW = 60
# SRAM clock pins are hung on the register tree 60 ps ahead of the flops'
# mean arrival at the slow corner, as in the lane.
export MACRO_CLOCK_PORT = clk
export MACRO_CLOCK_PIN = clk
export MACRO_CLOCK_EARLY = 60
export MACRO_CLOCK_EARLY_FAST = 33
# They are hung 60 ps earlier still, and brought to their aim after routing.
export MACRO_CLOCK_RESERVE = 60
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# A pin that lands over 30 ps late from every near tap takes a chain of
# those buffers, one every 60 um, from an earlier tap within 300 um.
export MACRO_CLOCK_LATE = 30
export MACRO_CLOCK_SPAN = 300
export MACRO_CLOCK_REACH = 60
export CASE_PORTS = scan_en test_mode

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/spindle_top/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_finish.tcl

# detailed route
# On extracted parasitics, SRAM clock pins are brought to their aims and
# the lanes' flops to the top's flops, at SS and at FF, each by the pad of
# buffers, of those listed, that lands it nearest at the worse of the two
# corners, until within the tolerance (ps). For a pin that is late, TAP feeds the
# pad from a tap of the tree chosen by its extracted arrival, and UP from
# the stage above the pin's own.
export CLOCK_PAD_TOLERANCE = 5
# Last, the registers on the clk ports' data paths are brought within
# PORT_CLOCK_SPREAD ps of the flops' mean at SS and FF by the same pads.
# Sign-off allows 5% of the period (47 ps); the rest is left for its own
# extraction and for the routed repair.
export PORT_CLOCK_PORTS = exp*_tdata exp*_tuser exp*_tlast exp*_tvalid exp*_tready \
  fused_tdata* fused_tuser fused_tlast fused_tvalid fused_tready
export PORT_CLOCK_SPREAD = 30
# A late one first moves to a leaf of the tree within this many um, and
# those still late share a chain of BUFx8 from an earlier tap, a stage
# every PORT_FEED_REACH um, a chain to each group within PORT_FEED_SPAN um.
export PORT_REHANG_DISTANCE = 60
export PORT_FEED_BUFFER = BUFx8_ASAP7_75t_R
export PORT_FEED_SPAN = 60
export PORT_FEED_REACH = 100
# Hold buffers in front of those output ports go, one a round, while the
# port has under 100 ps of setup slack and over 50 ps of hold slack. A
# buffer takes 10 to 15 ps at FF, and flat timing of the chip sees the
# tready ports some 60 ps tighter than the top's own timing.
export PORT_HOLD_TRIM = 100 50
# Clock nets are then held to 70 ps at SS, under the B stepping's 75.
export CLOCK_NET_SLEW = 70
export CLOCK_PADS = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx3_ASAP7_75t_R \
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R+BUFx4_ASAP7_75t_R \
  BUFx4_ASAP7_75t_R+BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R+BUFx6f_ASAP7_75t_R \
  BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R+BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R \
  TAP+BUFx4_ASAP7_75t_R TAP+BUFx5_ASAP7_75t_R TAP+BUFx3_ASAP7_75t_R TAP+BUFx6f_ASAP7_75t_R \
  TAP+BUFx4_ASAP7_75t_R+BUFx12f_ASAP7_75t_R TAP+BUFx4_ASAP7_75t_R+BUFx4_ASAP7_75t_R \
  UP+BUFx4_ASAP7_75t_R UP+BUFx6f_ASAP7_75t_R
# Sign-off extracts the routed layouts again in another version of the
# extractor, and there the lanes' flops come 3 to 6 ps earlier against the
# top's, at SS and at FF, than the balance reads them (runs/lane_clock.rst).
# The lanes are aimed that much late, so that they sit on the top's flops
# in flat timing on sign-off's parasitics.
export LANE_CLOCK_AIM = 4 4
# A lane pin still off its aim then tries these in place of its driver.
export CLOCK_DRIVER_SWAPS = BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_R BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_R \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L

# Then the paths that the balance moved are repaired on extracted
# parasitics, with 5 ps of setup margin and 10 ps of hold margin.
export ROUTED_SETUP_MARGIN = 5
export ROUTED_HOLD_MARGIN = 10
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/../tools/route_finish.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/spindle_top/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_outputs.tcl
