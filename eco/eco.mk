# Stepping B: an ECO on stepping A's routed database at each level, the lane
# first, then the top with the lane's B views. Included by the Makefile.

ECO_LEVELS := $(addsuffix _b,$(LEVELS))
ECO_FILES := eco/eco.tcl eco/eco.mk
ECO_THREADS := 4
ECO_ROUNDS.spindle_lane := 1
ECO_ROUNDS.spindle_top := 1

# Repair settings
# Slew is repaired with 10% of the 75 ps limit in hand, since the ECO
# estimates the new wires from placement. Hold is repaired against 20 ps of
# uncertainty, B's 10 ps and the same 10 ps margin that A's layout kept,
# which also covers the 4 to 6 ps that a lane's paths lose in flat timing.
ECO_SLEW_MARGIN := 10
ECO_CAP_MARGIN := 10
ECO_HOLD_UNCERTAINTY := 20
ECO_HOLD_CELLS := HB*xp67_ASAP7_75t_*
ECO_SETUP_MOVES := unbuffer,sizeup,swap,buffer

# The B layout of a level keeps A's layout settings and takes B's constraints.
eco_vars = DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(BUILD))/$(1)_b/orfs \
  FLOW_VARIANT=b \
  LEVEL_DIR=$(abspath $(BUILD))/$(1)_b \
  LEVEL_SDC=$(abspath $(CONSTRAINTS_DIR))/$(1)_b.func.sdc \
  FLOW_DIR=$(CURDIR)/flow \
  NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  $(ECO_VARS.$(1))
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(call eco_vars,$(1)) $(2)

# The top reads the lane's B views.
ECO_LANE_VIEWS := $(BUILD)/spindle_lane_b/views
ECO_VARS.spindle_top = LANE_VIEWS=$(abspath $(ECO_LANE_VIEWS))
ECO_EXTRA.spindle_top = $(ECO_LANE_VIEWS)/inputs.sha

# eco_round LEVEL,ROUND,START_DB,START_SPEF runs one round into eco/roundN.
eco_round = $(call run_stage,eco-$(1)-round$(2),$(BUILD)/$(1)_b/eco/round$(2)/eco.log,$(call eco_orfs,$(1),run \
  RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco_round$(2) \
  ECO_ROUND=$(2) ECO_DIR=$(abspath $(BUILD))/$(1)_b/eco/round$(2) \
  ECO_START=$(abspath $(3)) ECO_SPEF=$(abspath $(4)) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
  ECO_HOLD_UNCERTAINTY=$(ECO_HOLD_UNCERTAINTY) ECO_HOLD_CELLS='$(ECO_HOLD_CELLS)' ECO_SETUP_MOVES=$(ECO_SETUP_MOVES)))

# eco_later_rounds LEVEL runs rounds 2 and on, each from the round before
define eco_later_rounds
$(foreach round,$(wordlist 2,$(ECO_ROUNDS.$(1)),1 2 3 4 5),
	$(call eco_round,$(1),$(round),$(BUILD)/$(1)_b/eco/round$(word $(round),0 1 2 3 4)/$(1).odb,$(BUILD)/$(1)_b/eco/round$(word $(round),0 1 2 3 4)/$(1).spef))
endef

define eco_rules
.PHONY: eco-$(1)
eco-$(1): $(BUILD)/$(1)_b/final/$(1).gds

$(BUILD)/$(1)_b/eco/inputs.sha: $(BUILD)/$(1)/final/$(1).gds $$(ECO_EXTRA.$(1)) FORCE
	$$(call stamp,$(BUILD)/$(1)/final/inputs.sha $$(ECO_EXTRA.$(1)) $(CONSTRAINTS_DIR)/$(1)_b.func.sdc $(ECO_FILES) $$(call FINAL_FILES,$(1)),$$(ECO_ROUNDS.$(1)) $$(ECO_SLEW_MARGIN) $$(ECO_CAP_MARGIN) $$(ECO_HOLD_UNCERTAINTY) $$(ECO_HOLD_CELLS) $$(ECO_SETUP_MOVES) $$(ECO_THREADS))

# Each round starts from the last one's database and parasitics, the first
# from A's. The last round's database is the B flow's 6_1_fill, from which
# the flow's own final report, SPEF and GDS follow as in A.
$(BUILD)/$(1)_b/final/$(1).gds: $(BUILD)/$(1)_b/eco/inputs.sha
	rm -rf $(BUILD)/$(1)_b/eco/round* $(BUILD)/$(1)_b/orfs $(BUILD)/$(1)_b/final
	mkdir -p $(BUILD)/$(1)_b/final
	$$(call eco_round,$(1),1,$(BUILD)/$(1)/final/$(1).odb,$(BUILD)/$(1)/final/$(1).spef)
	$$(call eco_later_rounds,$(1))
	results=$(BUILD)/$(1)_b/orfs/results/asap7/$(1)/b; \
	cp $(BUILD)/$(1)_b/eco/round$$(ECO_ROUNDS.$(1))/$(1).odb $$$$results/6_1_fill.odb; \
	cp $(BUILD)/$(1)_b/eco/round$$(ECO_ROUNDS.$(1))/$(1).sdc $$$$results/6_1_fill.sdc; \
	mkdir -p $(BUILD)/$(1)_b/orfs/reports/asap7/$(1)/b; \
	cp $(BUILD)/$(1)_b/eco/round$$(ECO_ROUNDS.$(1))/drc.rpt $(BUILD)/$(1)_b/orfs/reports/asap7/$(1)/b/5_route_drc.rpt
	$$(call run_stage,eco-$(1)-final,$(BUILD)/$(1)_b/final/flow.log,$$(call eco_orfs,$(1),do-6_report do-gds))
	for kind in def odb v spef; do cp $(BUILD)/$(1)_b/orfs/results/asap7/$(1)/b/6_final.$$$$kind $(BUILD)/$(1)_b/final/$(1).$$$$kind; done
	cat $(BUILD)/$(1)_b/eco/round*/changes.txt $(BUILD)/$(1)_b/eco/round*/figures.txt $(BUILD)/$(1)_b/final/summary.txt
	cp $(BUILD)/$(1)_b/orfs/results/asap7/$(1)/b/6_final.gds $$@
$(BUILD)/$(1)_b/final/$(1).def $(BUILD)/$(1)_b/final/$(1).v $(BUILD)/$(1)_b/final/$(1).spef: $(BUILD)/$(1)_b/final/$(1).gds
endef
$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))
$(BUILD)/spindle_top_b/eco/inputs.sha: $(ECO_LANE_VIEWS)/spindle_lane.lef

# Views of the lane's B layout for the top, as A's are written: each
# corner's Liberty in a session of its own, from constraints without their
# driving cells
eco_view_session = LEVEL_DIR=$(abspath $(BUILD))/spindle_lane_b VIEW_CORNER=$(1) VIEW_LIBS="$(call corner_libs,$(2))" \
  $(OPENROAD_EXE) -no_init -threads $(ECO_THREADS) -exit flow/spindle_lane/views.tcl

.PHONY: views-spindle_lane_b
views-spindle_lane_b: $(ECO_LANE_VIEWS)/spindle_lane.lef

$(ECO_LANE_VIEWS)/inputs.sha: $(BUILD)/spindle_lane_b/final/spindle_lane.gds FORCE
	$(call stamp,$(BUILD)/spindle_lane_b/eco/inputs.sha flow/spindle_lane/views.tcl $(CONSTRAINTS_DIR)/spindle_lane_b.func.sdc eco/eco.mk,$(call corner_libs,SS) $(call corner_libs,TT) $(call corner_libs,FF))

$(ECO_LANE_VIEWS)/spindle_lane.lef: $(ECO_LANE_VIEWS)/inputs.sha
	rm -f $(@D)/spindle_lane*
	grep -v set_driving_cell $(CONSTRAINTS_DIR)/spindle_lane_b.func.sdc > $(@D)/views.sdc
	$(call run_stage,views-spindle_lane_b-slow,$(@D)/views_slow.log,$(call eco_view_session,slow,SS))
	$(call run_stage,views-spindle_lane_b-typical,$(@D)/views_typical.log,$(call eco_view_session,typical,TT))
	$(call run_stage,views-spindle_lane_b-fast,$(@D)/views_fast.log,$(call eco_view_session,fast,FF))
	cp $(BUILD)/spindle_lane_b/final/spindle_lane.gds $(@D)/spindle_lane.gds
	for corner in slow typical fast; do test -s $(@D)/spindle_lane_$$corner.lib && test -s $(@D)/spindle_lane_$$corner.clock; done
	test -s $@
$(foreach corner,slow typical fast,$(ECO_LANE_VIEWS)/spindle_lane_$(corner).lib $(ECO_LANE_VIEWS)/spindle_lane_$(corner).clock) $(ECO_LANE_VIEWS)/spindle_lane.gds: $(ECO_LANE_VIEWS)/spindle_lane.lef
