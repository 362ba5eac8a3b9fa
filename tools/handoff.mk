# Top views for the hand-off, included by the Makefile

# top_view_session CORNER,LIBERTY_CORNER,TOP_BUILD,LANE_BUILD,OUT writes the
# top's Liberty of one corner, and its abstract LEF with the slow one, in a
# session of their own
top_view_session = LEVEL_DIR=$(abspath $(BUILD))/$(3) HANDOFF_DIR=$(abspath $(5)) VIEW_CORNER=$(1) \
  VIEW_LIBS="$(call corner_libs,$(2),$(3)) $(LIB_DIR)/fakeram7_256x256.lib $(abspath $(BUILD))/$(4)/views/spindle_lane_$(1).lib" \
  $(OPENROAD_EXE) -no_init -threads $(BACKEND_THREADS) -exit flow/spindle_top/views.tcl

# handoff_sdc_session BUILD_NAME,DESIGN,SDC,OUT,LIBS,CORNER writes a level's
# stand-alone constraints of one corner from its routed database
handoff_sdc_session = LEVEL=$(2) LEVEL_DIR=$(abspath $(BUILD))/$(1) LEVEL_SDC=$(abspath $(3)) HANDOFF_SDC=$(abspath $(4)) \
  SDC_LIBS="$(abspath $(5))" HANDOFF_CORNER=$(6) $(OPENROAD_EXE) -no_init -threads $(HANDOFF_SDC_THREADS) -exit flow/handoff_sdc.tcl

# handoff_check_session DESIGN,NETLIST,SDC,LIBS reads them back on the netlist
handoff_check_session = $(handoff_check_vars) $(OPENROAD_EXE) -no_init -threads $(HANDOFF_SDC_THREADS) -exit flow/handoff_check.tcl

# lane_feeds_session TOP_BUILD,OUT finds where the top's V6 vias land on
# each lane's M6 pins, from the top's routed database
lane_feeds_session = TOP_ODB=$(abspath $(BUILD))/$(1)/final/spindle_top.odb LANE_MASTER=spindle_lane FEEDS=$(abspath $(2)) \
  $(OPENROAD_EXE) -no_init -exit flow/handoff_lane_feeds.tcl

# ir_session BUILD_NAME,DESIGN,SOURCES,MACRO_POWER,LIBS,PREPARE,OUT,ACTIVITY,SCOPE
# solves both rails of a level's routed database at its feed points, with
# the workload's activity as the level's own netlist names it
ir_session = LEVEL=$(2) ODB=$(abspath $(BUILD))/$(1)/final/$(2).odb SPEF=$(abspath $(BUILD))/$(1)/final/$(2).spef \
  SDC=$(abspath $(CONSTRAINTS_DIR))/$(1).func.sdc SOURCES=$(abspath $(3)) MACRO_POWER="$(4)" LIBS="$(abspath $(5))" \
  ACTIVITY=$(abspath $(8)) ACTIVITY_SCOPE=$(9) ACTIVITY_SUMMARY=$(abspath $(8)).log \
  PREPARE="$(abspath $(6))" VOLTS=$(HANDOFF_IR_VOLTS) BUMP_POINT=$(HANDOFF_BUMP_POINT) REPORT=$(abspath $(7)) \
  WORK_DIR=$(abspath $(BUILD))/$(1)/handoff/ir $(OPENROAD_EXE) -no_init -threads $(HANDOFF_REPORT_THREADS) -exit flow/handoff_ir.tcl
