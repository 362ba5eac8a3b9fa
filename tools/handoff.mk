# Top views for the hand-off, included by the Makefile

# top_view_session CORNER,LIBERTY_CORNER writes the top's Liberty of one
# corner, and its abstract LEF with the slow one, in a session of their own
top_view_session = LEVEL_DIR=$(abspath $(BUILD))/spindle_top HANDOFF_DIR=$(abspath $(HANDOFF)) VIEW_CORNER=$(1) \
  VIEW_LIBS="$(call corner_libs,$(2)) $(LIB_DIR)/fakeram7_256x256.lib $(abspath $(LANE_VIEWS))/spindle_lane_$(1).lib" \
  $(OPENROAD_EXE) -no_init -threads $(BACKEND_THREADS) -exit flow/spindle_top/views.tcl
