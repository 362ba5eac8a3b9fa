# Own checks beside sign-off, and make signoff, included by the Makefile

CHECKS_OUT = $(BUILD)/checks
SIGNOFF_OUT = $(BUILD)/signoff
PYTHON ?= python3

# The stage whose netlist and DEF the checks read. make signoff sets final.
CHECK_STAGE ?= place
check_netlist = $(BUILD)/$(1)/$(CHECK_STAGE)/$(1).v
check_layout = $(BUILD)/$(1)/$(CHECK_STAGE)/$(1).def

# need FILE,CHECK: a missing input fails the check
need = test -s $(1) || { echo "FAIL $(2): can't read $(1)"; exit 1; }

# logged LOG,COMMAND keeps the whole output and the exit status
define logged
	@mkdir -p $(dir $(1))
	@status=0; $(2) > $(1) 2>&1 || status=$$?; echo "exit $$status" >> $(1)
endef

# verdict LOG prints the item lines, and fails on a FAIL line, a non-zero
# exit, or a log with no exit or no item at all
define verdict
	@grep -h "^PASS\|^FAIL\|^FIGURE" $(1) || true
	@if grep -q "^FAIL" $(1) || grep -qx "exit [1-9][0-9]*" $(1) || ! grep -qx "exit 0" $(1) || ! grep -q "^PASS" $(1); then \
	  grep -q "^FAIL" $(1) || tail -20 $(1); \
	  echo "failed: $(1)"; \
	  exit 1; \
	fi
endef

CELL_MODELS = $(CHECKS_OUT)/cells/asap7_cells.v

$(CELL_MODELS): scripts/cell_models.py | build
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@ \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Scan shift through every chain
SCAN_SOURCES.spindle_lane = model/fakeram7_64x256.sv $(call check_netlist,spindle_lane)
SCAN_SOURCES.spindle_top = model/fakeram7_64x256.sv model/fakeram7_256x256.sv \
  $(call check_netlist,spindle_lane) $(call check_netlist,spindle_top)
SCAN_DEFINES.spindle_top = SCAN_TOP

# scan flops of a level, each copy of the lane counted in full
count_flops = $$(awk '/^ SDFHx[0-9]_ASAP7/ {count++} END {print count + 0}' $(1))
SCAN_FLOPS.spindle_lane = $(call count_flops,$(call check_netlist,spindle_lane))
SCAN_FLOPS.spindle_top = $$(( $(call count_flops,$(call check_netlist,spindle_top)) \
  + $$(awk '/^ spindle_lane / {count++} END {print count + 0}' $(call check_netlist,spindle_top)) \
  * $(call count_flops,$(call check_netlist,spindle_lane)) ))

# The B layouts, from the ECO's final netlists and DEFs
eco_netlist = $(BUILD)/$(1)_b/final/$(1).v
eco_layout = $(BUILD)/$(1)_b/final/$(1).def
SCAN_SOURCES.spindle_lane_b = model/fakeram7_64x256.sv $(call eco_netlist,spindle_lane)
SCAN_SOURCES.spindle_top_b = model/fakeram7_64x256.sv model/fakeram7_256x256.sv \
  $(call eco_netlist,spindle_lane) $(call eco_netlist,spindle_top)
SCAN_DEFINES.spindle_top_b = SCAN_TOP
SCAN_FLOPS.spindle_lane_b = $(call count_flops,$(call eco_netlist,spindle_lane))
SCAN_FLOPS.spindle_top_b = $$(( $(call count_flops,$(call eco_netlist,spindle_top)) \
  + $$(awk '/^ spindle_lane / {count++} END {print count + 0}' $(call eco_netlist,spindle_top)) \
  * $(call count_flops,$(call eco_netlist,spindle_lane)) ))

# The grade's layouts, from its own builds
grade_netlist = $(BUILD)/$(1)_$(GRADE)/final/$(1).v
grade_layout = $(BUILD)/$(1)_$(GRADE)/final/$(1).def
SCAN_SOURCES.spindle_lane_$(GRADE) = model/fakeram7_64x256.sv $(call grade_netlist,spindle_lane)
SCAN_SOURCES.spindle_top_$(GRADE) = model/fakeram7_64x256.sv model/fakeram7_256x256.sv \
  $(call grade_netlist,spindle_lane) $(call grade_netlist,spindle_top)
SCAN_DEFINES.spindle_top_$(GRADE) = SCAN_TOP
SCAN_FLOPS.spindle_lane_$(GRADE) = $(call count_flops,$(call grade_netlist,spindle_lane))
SCAN_FLOPS.spindle_top_$(GRADE) = $$(( $(call count_flops,$(call grade_netlist,spindle_top)) \
  + $$(awk '/^ spindle_lane / {count++} END {print count + 0}' $(call grade_netlist,spindle_top)) \
  * $(call count_flops,$(call grade_netlist,spindle_lane)) ))

.PHONY: $(addprefix scan-shift-,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS))
$(addprefix scan-shift-,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS)): scan-shift-%: $(CELL_MODELS)
	@for file in $(filter $(BUILD)/%,$(SCAN_SOURCES.$*)); do $(call need,$$file,scan_shift); done
	$(call logged,$(CHECKS_OUT)/scan_shift/$*.log,$(call simulate,scan_shift_tb,$(SCAN_DEFINES.$*),$(CELL_MODELS),$(SCAN_SOURCES.$*) scripts/scan_shift_tb.sv,+flops=$(SCAN_FLOPS.$*)))
	$(call verdict,$(CHECKS_OUT)/scan_shift/$*.log)

# Control outputs after each reset from an all-X start, on the RTL and on
# the netlists
RESET_SOURCES.rtl-spindle_lane = $(RTL.spindle_lane) model/fakeram7_64x256.sv
RESET_SOURCES.rtl-spindle_top = $(RTL.spindle_top) model/fakeram7_64x256.sv model/fakeram7_256x256.sv
RESET_SOURCES.spindle_lane = $(SCAN_SOURCES.spindle_lane)
RESET_SOURCES.spindle_top = $(SCAN_SOURCES.spindle_top)
RESET_DEFINES.rtl-spindle_lane = RESET_LANE
RESET_DEFINES.spindle_lane = RESET_LANE
RESET_SOURCES.spindle_lane_b = $(SCAN_SOURCES.spindle_lane_b)
RESET_SOURCES.spindle_top_b = $(SCAN_SOURCES.spindle_top_b)
RESET_DEFINES.spindle_lane_b = RESET_LANE
RESET_SOURCES.spindle_lane_$(GRADE) = $(SCAN_SOURCES.spindle_lane_$(GRADE))
RESET_SOURCES.spindle_top_$(GRADE) = $(SCAN_SOURCES.spindle_top_$(GRADE))
RESET_DEFINES.spindle_lane_$(GRADE) = RESET_LANE
RESET_RUNS := $(addprefix rtl-,$(LEVELS)) $(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS)

.PHONY: $(addprefix reset-x-,$(RESET_RUNS))
$(addprefix reset-x-,$(RESET_RUNS)): reset-x-%: $(CELL_MODELS)
	@for file in $(RESET_SOURCES.$*); do $(call need,$$file,reset_x); done
	$(call logged,$(CHECKS_OUT)/reset_x/$*.log,$(call simulate,reset_x_tb,$(RESET_DEFINES.$*),$(CELL_MODELS),$(RESET_SOURCES.$*) scripts/reset_x_tb.sv,))
	$(call verdict,$(CHECKS_OUT)/reset_x/$*.log)

# Targets of each level that sign-off does not measure: the specification's
# SLVT share and hold buffer area, and the macros of the plan, sections
# Lane line stores and Band stores in the top. Cell counts, what layout adds
# by class and the chip's total are reported as figures.
TARGET_LEFS.spindle_lane = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
TARGET_LEFS.spindle_top = $(TARGET_LEFS.spindle_lane) $(BUILD)/spindle_lane/views/spindle_lane.lef
# Size estimates of the statement of work, section Function, which the
# report gives beside the counts: they are figures, not targets.
TARGET_OPTIONS.spindle_lane = --macros fakeram7_64x256=8 --estimate 26000
TARGET_OPTIONS.spindle_top = --macros fakeram7_256x256=5 fakeram7_64x256=2 spindle_lane=4 \
  --block spindle_lane=$(call check_layout,spindle_lane) --all-macros 39 --estimate 15000 --chip-estimate 119000
SLVT_MAX_PERCENT := 32
HOLD_MAX_PERCENT := 10
HOLD_PATTERN ?= hold*

# target_command LEVEL,DEF,NETLIST[,STEPPING]: STEPPING _b takes B's limits
target_command = $(PYTHON) scripts/check_targets.py --level $(1) --def $(2) --netlist $(3) \
  $(foreach lef,$(TARGET_LEFS.$(1)$(4)),--lef $(lef)) --limits signoff/$(1)$(4).limits.toml $(TARGET_OPTIONS.$(1)$(4)) \
  --slvt-max-percent $(SLVT_MAX_PERCENT) --hold-max-percent $(HOLD_MAX_PERCENT) --hold-pattern '$(HOLD_PATTERN)' \
  --synth-netlist $(or $(SYNTH_NETLIST.$(1)$(4)),$(BUILD)/$(1)/synth/$(1).v)

.PHONY: $(addprefix targets-,$(LEVELS) $(ECO_LEVELS))
$(addprefix targets-,$(LEVELS)): targets-%:
	$(call logged,$(CHECKS_OUT)/targets/$*.log,$(call target_command,$*,$(call check_layout,$*),$(call check_netlist,$*)))
	$(call verdict,$(CHECKS_OUT)/targets/$*.log)

# The same on the B layouts. The ECO names its hold cells hold* as well.
TARGET_LEFS.spindle_lane_b = $(TARGET_LEFS.spindle_lane)
TARGET_LEFS.spindle_top_b = $(TARGET_LEFS.spindle_lane) $(ECO_LANE_VIEWS)/spindle_lane.lef
TARGET_OPTIONS.spindle_lane_b = $(TARGET_OPTIONS.spindle_lane)
TARGET_OPTIONS.spindle_top_b = --macros fakeram7_256x256=5 fakeram7_64x256=2 spindle_lane=4 \
  --block spindle_lane=$(call eco_layout,spindle_lane) --all-macros 39 --estimate 15000 --chip-estimate 119000

$(addprefix targets-,$(ECO_LEVELS)): targets-%_b:
	$(call logged,$(CHECKS_OUT)/targets/$*_b.log,$(call target_command,$*,$(call eco_layout,$*),$(call eco_netlist,$*),_b))
	$(call verdict,$(CHECKS_OUT)/targets/$*_b.log)

# The specification's ECO budget: the cells that B added or moved, by the
# frozen check of its sign-off run, against A's cells and macros at the level
ECO_BUDGET_PERCENT := 3
eco_budget_command = $(PYTHON) scripts/check_eco_budget.py --level $(1) --report $(2) --start-def $(3) \
  $(foreach lef,$(TARGET_LEFS.$(1)),--lef $(lef)) --max-percent $(ECO_BUDGET_PERCENT)

# The same on the grade's layouts, against its own synthesis
TARGET_LEFS.spindle_lane_$(GRADE) = $(TARGET_LEFS.spindle_lane)
TARGET_LEFS.spindle_top_$(GRADE) = $(TARGET_LEFS.spindle_lane) $(BUILD)/spindle_lane_$(GRADE)/views/spindle_lane.lef
TARGET_OPTIONS.spindle_lane_$(GRADE) = $(TARGET_OPTIONS.spindle_lane)
TARGET_OPTIONS.spindle_top_$(GRADE) = --macros fakeram7_256x256=5 fakeram7_64x256=2 spindle_lane=4 \
  --block spindle_lane=$(call grade_layout,spindle_lane) --all-macros 39 --estimate 15000 --chip-estimate 119000
SYNTH_NETLIST.spindle_lane_$(GRADE) = $(BUILD)/spindle_lane_$(GRADE)/synth/spindle_lane.v
SYNTH_NETLIST.spindle_top_$(GRADE) = $(BUILD)/spindle_top_$(GRADE)/synth/spindle_top.v

.PHONY: $(addprefix targets-,$(GRADE_LEVELS))
$(addprefix targets-,$(GRADE_LEVELS)): targets-%_$(GRADE):
	$(call logged,$(CHECKS_OUT)/targets/$*_$(GRADE).log,$(call target_command,$*,$(call grade_layout,$*),$(call grade_netlist,$*),_$(GRADE)))
	$(call verdict,$(CHECKS_OUT)/targets/$*_$(GRADE).log)

.PHONY: $(addprefix eco-budget-,$(ECO_LEVELS))
$(addprefix eco-budget-,$(ECO_LEVELS)): eco-budget-%_b:
	$(call logged,$(CHECKS_OUT)/eco_budget/$*_b.log,$(call eco_budget_command,$*,$(SIGNOFF_OUT)/$*_b/report.json,$(BUILD)/$*/final/$*.def))
	$(call verdict,$(CHECKS_OUT)/eco_budget/$*_b.log)

# Flat timing of the whole chip: the top and four lanes from sign-off's
# final netlists and parasitics, each mode at the slow and the fast corner
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
flat_libs = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
  $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_256x256.lib

# flat_sessions OUT,NETLIST,SPEF,TREE[,STEPPING] runs one session a mode and
# corner. NETLIST and SPEF name functions of the level and corner, and TREE
# is 1 once the clock trees are built. STEPPING _b takes B's layouts and
# constraints.
define flat_sessions
	@rm -rf $(1)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),
	$(call logged,$(1)/$(mode)_$(corner).log,MODE=$(mode) CORNER=$(corner) REPORT_DIR=$(1)/$(mode)_$(corner) \
	  LIBS="$(call flat_libs,$(corner))" SDC=constraints/spindle_top$(5).$(mode).sdc CLOCK_TREE_BUILT=$(4) \
	  TOP_NETLIST=$(call $(2),spindle_top$(5)) LANE_NETLIST=$(call $(2),spindle_lane$(5)) \
	  TOP_SPEF=$(call $(3),spindle_top$(5),$(corner)) LANE_SPEF=$(call $(3),spindle_lane$(5),$(corner)) \
	  $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl)))
	@cat $(1)/*.log > $(1)/all.log
	$(call verdict,$(1)/all.log)
endef

signoff_netlist = $(SIGNOFF_OUT)/$(1)/layout/final.v
signoff_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef

.PHONY: flat-timing flat-timing-b flat-timing-grade flat-timing-placed
flat-timing:
	$(call flat_sessions,$(CHECKS_OUT)/flat_timing,signoff_netlist,signoff_spef,1)

# The B chip from the sign-off runs of B, with B's uncertainty
flat-timing-b:
	$(call flat_sessions,$(CHECKS_OUT)/flat_timing_b,signoff_netlist,signoff_spef,1,_b)

# The grade's chip from its sign-off runs, with its own constraints
flat-timing-grade:
	$(call flat_sessions,$(CHECKS_OUT)/flat_timing_$(GRADE),signoff_netlist,signoff_spef,1,_$(GRADE))

# Before routing: the placed netlists with parasitics estimated from
# placement, and ideal clocks
placed_netlist = $(BUILD)/$(1)/place/$(1).v
placed_spef = $(CHECKS_OUT)/flat_placed/$(1).spef
ESTIMATE_LEFS.spindle_lane = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
ESTIMATE_LEFS.spindle_top = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(BUILD)/spindle_lane/views/spindle_lane.lef
ESTIMATE_LIBS.spindle_top = $(BUILD)/spindle_lane/views/spindle_lane_slow.lib

# estimate LEVEL writes the level's SPEF from its placed DEF
define estimate
	@$(call need,$(BUILD)/$(1)/place/$(1).def,flat_timing)
	$(call logged,$(CHECKS_OUT)/flat_placed/$(1)_estimate.log,PLATFORM_DIR=$(PLATFORM_DIR) \
	  PLACED_DEF=$(BUILD)/$(1)/place/$(1).def SPEF=$(call placed_spef,$(1)) \
	  EXTRA_LEFS="$(ESTIMATE_LEFS.$(1))" LIBS="$(call flat_libs,SS) $(ESTIMATE_LIBS.$(1))" \
	  $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit scripts/estimate_spef.tcl)
	@grep -qx "exit 0" $(CHECKS_OUT)/flat_placed/$(1)_estimate.log && test -s $(call placed_spef,$(1)) \
	  || { tail -20 $(CHECKS_OUT)/flat_placed/$(1)_estimate.log; echo "FAIL flat_timing: no estimated SPEF of $(1)"; exit 1; }
endef

flat-timing-placed: | build
	$(call estimate,spindle_lane)
	$(call estimate,spindle_top)
	$(call flat_sessions,$(CHECKS_OUT)/flat_timing_placed,placed_netlist,placed_spef,0)

# Worst setup and hold slack of each endpoint class on sign-off's netlist
# and parasitics, one session a mode and corner, beside sign-off's own
# figures. Sign-off's setup slack of the top ends at the lockup latches,
# which borrow time and hide the worst path of every other class. OpenSTA
# runs it, since it counts the port budgets from the mean clock arrival as
# sign-off does, where the router's timer falls back on a reference pin.
CLASSES_OUT = $(CHECKS_OUT)/setup_classes
lane_view = $(BUILD)/spindle_lane$(2)/views/spindle_lane_$(if $(filter FF,$(1)),fast,slow).lib
level_view = $(if $(filter spindle_top,$(1)),$(call lane_view,$(2),$(3)))
CLASS_CELLS.spindle_lane = $(MACROS.spindle_lane)
CLASS_CELLS.spindle_top = $(MACROS.spindle_top) spindle_lane
class_runs = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# class_sessions LEVEL[,STEPPING]: STEPPING _b takes B's sign-off,
# constraints and lane views
define class_sessions
	@rm -rf $(CLASSES_OUT)/$(1)$(2) $(CLASSES_OUT)/$(1)$(2).txt
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),
	$(call logged,$(CLASSES_OUT)/$(1)$(2)/$(mode)_$(corner).log,LEVEL=$(1) MODE=$(mode) CORNER=$(corner) \
	  TABLE=$(CLASSES_OUT)/$(1)$(2)/$(mode)_$(corner).txt SIGNOFF_REPORT=$(SIGNOFF_OUT)/$(1)$(2)/report.json \
	  LIBS="$(call flat_libs,$(corner))" LANE_VIEW=$(call level_view,$(1),$(corner),$(2)) MACRO_CELLS="$(CLASS_CELLS.$(1))" \
	  NETLIST=$(call signoff_netlist,$(1)$(2)) SPEF=$(call signoff_spef,$(1)$(2),$(corner)) SDC=constraints/$(1)$(2).$(mode).sdc \
	  $(STA) -no_init -threads $(THREADS) -exit scripts/setup_classes.tcl)))
	@for run in $(class_runs); do \
	  if test -s $(CLASSES_OUT)/$(1)$(2)/$$run.txt; then cat $(CLASSES_OUT)/$(1)$(2)/$$run.txt; else echo "$$run: no table, see $$run.log"; fi; echo; \
	done > $(CLASSES_OUT)/$(1)$(2).txt
	@cat $(foreach run,$(class_runs),$(CLASSES_OUT)/$(1)$(2)/$(run).log) > $(CLASSES_OUT)/$(1)$(2)/all.log
	$(call verdict,$(CLASSES_OUT)/$(1)$(2)/all.log)
endef

.PHONY: $(addprefix setup-classes-,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS))
$(addprefix setup-classes-,$(LEVELS)): setup-classes-%:
	$(call class_sessions,$*)
$(addprefix setup-classes-,$(ECO_LEVELS)): setup-classes-%_b:
	$(call class_sessions,$*,_b)
$(addprefix setup-classes-,$(GRADE_LEVELS)): setup-classes-%_$(GRADE):
	$(call class_sessions,$*,_$(GRADE))

# Clock arrival on the routed level with the flow's SPEF, one session a
# corner: the flops' mean, each SRAM clock pin against its lead on the
# flops, and at the top each lane's flops through the lane's view
CLOCKS_OUT = $(CHECKS_OUT)/clock_pins
CLOCK_CORNERS := SS FF
SRAM_CLOCK_AIM.SS := 60
SRAM_CLOCK_AIM.FF := 33
SRAM_CLOCK_WINDOW := 20
LANE_CLOCK_WINDOW := 10
clock_libs = $(call corner_libs,$(2),$(1)$(3)) $(foreach macro,$(filter-out $(MACROS.spindle_lane),$(MACROS.$(1))),$(LIB_DIR)/$(macro).lib)

# clock_session LEVEL,CORNER,TABLE,LIBS[,STEPPING]
clock_session = LEVEL=$(1) CORNER=$(2) TABLE=$(3) LIBS="$(4)" LANE_VIEW=$(call level_view,$(1),$(2),$(5)) \
  SRAM_CELLS="$(MACROS.$(1))" ODB=$(BUILD)/$(1)$(5)/final/$(1).odb SPEF=$(BUILD)/$(1)$(5)/final/$(1).spef \
  SDC=constraints/$(1)$(5).func.sdc MACRO_AIM=$(SRAM_CLOCK_AIM.$(2)) MACRO_WINDOW=$(SRAM_CLOCK_WINDOW) \
  LANE_WINDOW=$(LANE_CLOCK_WINDOW) $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit scripts/check_clocks.tcl

# At the top, each lane's flops are also held to the top's in flat timing,
# on sign-off's netlists and parasitics, as the chip will see them.
# flat_clock_session CORNER,STEPPING
flat_clock_session = MODE=func CORNER=$(1) REPORT_DIR=$(CLOCKS_OUT)/spindle_top$(2)_flat_$(1) CLOCKS_ONLY=1 \
  LIBS="$(call flat_libs,$(1))" SDC=constraints/spindle_top$(2).func.sdc CLOCK_TREE_BUILT=1 LANE_WINDOW=$(LANE_CLOCK_WINDOW) \
  TOP_NETLIST=$(call signoff_netlist,spindle_top$(2)) LANE_NETLIST=$(call signoff_netlist,spindle_lane$(2)) \
  TOP_SPEF=$(call signoff_spef,spindle_top$(2),$(1)) LANE_SPEF=$(call signoff_spef,spindle_lane$(2),$(1)) \
  $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl
clock_flat_corners = $(if $(filter spindle_top,$(1)),$(CLOCK_CORNERS))

# clock_sessions LEVEL[,STEPPING]
define clock_sessions
	@rm -f $(CLOCKS_OUT)/$(1)$(2)_*.txt $(CLOCKS_OUT)/$(1)$(2)_*.log
	$(foreach corner,$(CLOCK_CORNERS),
	$(call logged,$(CLOCKS_OUT)/$(1)$(2)_$(corner).log,$(call clock_session,$(1),$(corner),$(CLOCKS_OUT)/$(1)$(2)_$(corner).txt,$(call clock_libs,$(1),$(corner),$(2)),$(2))))
	$(foreach corner,$(call clock_flat_corners,$(1)),
	$(call logged,$(CLOCKS_OUT)/$(1)$(2)_flat_$(corner).log,$(call flat_clock_session,$(corner),$(2))))
	@cat $(foreach corner,$(CLOCK_CORNERS),$(CLOCKS_OUT)/$(1)$(2)_$(corner).log) \
	  $(foreach corner,$(call clock_flat_corners,$(1)),$(CLOCKS_OUT)/$(1)$(2)_flat_$(corner).log) > $(CLOCKS_OUT)/$(1)$(2)_all.log
	$(call verdict,$(CLOCKS_OUT)/$(1)$(2)_all.log)
endef

.PHONY: $(addprefix clock-pins-,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS))
$(addprefix clock-pins-,$(LEVELS)): clock-pins-%:
	$(call clock_sessions,$*)
$(addprefix clock-pins-,$(ECO_LEVELS)): clock-pins-%_b:
	$(call clock_sessions,$*,_b)
$(addprefix clock-pins-,$(GRADE_LEVELS)): clock-pins-%_$(GRADE):
	$(call clock_sessions,$*,_$(GRADE))

# Floorplan, pins and scan chains of each level, on the layouts of
# CHECK_STAGE. A routed level must bring its abstract: the lane's, which
# the top reads, and the top's hand-off abstract.
routed_abstract = $(if $(filter final,$(CHECK_STAGE)),ABSTRACT_LEF=$(1))
FLOORPLAN_OPTIONS.spindle_lane = ABSTRACT_LEF=$(LANE_VIEWS)/spindle_lane.lef
FLOORPLAN_OPTIONS.spindle_top = EXTRA_LEFS=$(LANE_VIEWS)/spindle_lane.lef $(call routed_abstract,$(BUILD)/handoff/A/spindle_top.lef)
FLOORPLAN_OPTIONS.spindle_lane_b = ABSTRACT_LEF=$(BUILD)/spindle_lane_b/views/spindle_lane.lef
FLOORPLAN_OPTIONS.spindle_top_b = EXTRA_LEFS=$(BUILD)/spindle_lane_b/views/spindle_lane.lef ABSTRACT_LEF=$(BUILD)/handoff/B/spindle_top.lef
floorplan-check-spindle_top: $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/handoff/A/spindle_top.lef)
floorplan-check-spindle_top_b: $(BUILD)/handoff/B/spindle_top.lef
# The grade's lane is held between the released band's floor and the
# placer's target density (PLACE_DENSITY 0.62), above which its cells would
# leave the placer no room.
FLOORPLAN_OPTIONS.spindle_lane_$(GRADE) = ABSTRACT_LEF=$(BUILD)/spindle_lane_$(GRADE)/views/spindle_lane.lef UTILIZATION_BAND="53 62"
FLOORPLAN_OPTIONS.spindle_top_$(GRADE) = EXTRA_LEFS=$(BUILD)/spindle_lane_$(GRADE)/views/spindle_lane.lef \
  ABSTRACT_LEF=$(BUILD)/handoff/$(GRADE)/spindle_top.lef
floorplan-check-spindle_top_$(GRADE): $(BUILD)/handoff/$(GRADE)/spindle_top.lef

.PHONY: $(addprefix floorplan-check-,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS))
$(addprefix floorplan-check-,$(LEVELS)): floorplan-check-%:
	$(call logged,$(CHECKS_OUT)/floorplan/$*.log,LEVEL=$* PLACED_DEF=$(call check_layout,$*) \
	  $(FLOORPLAN_OPTIONS.$*) FLOW_HOME=$(FLOW_HOME) $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl)
	$(call verdict,$(CHECKS_OUT)/floorplan/$*.log)
$(addprefix floorplan-check-,$(ECO_LEVELS)): floorplan-check-%_b:
	$(call logged,$(CHECKS_OUT)/floorplan/$*_b.log,LEVEL=$* PLACED_DEF=$(call eco_layout,$*) \
	  $(FLOORPLAN_OPTIONS.$*_b) FLOW_HOME=$(FLOW_HOME) $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl)
	$(call verdict,$(CHECKS_OUT)/floorplan/$*_b.log)
$(addprefix floorplan-check-,$(GRADE_LEVELS)): floorplan-check-%_$(GRADE):
	$(call logged,$(CHECKS_OUT)/floorplan/$*_$(GRADE).log,LEVEL=$* PLACED_DEF=$(call grade_layout,$*) \
	  $(FLOORPLAN_OPTIONS.$*_$(GRADE)) FLOW_HOME=$(FLOW_HOME) $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl)
	$(call verdict,$(CHECKS_OUT)/floorplan/$*_$(GRADE).log)

# The grade's outline and signal pins against the released abstract of the
# same level, so that it takes the 1.06 GHz part's place
PINS_RELEASED.spindle_lane = $(LANE_VIEWS)/spindle_lane.lef
PINS_RELEASED.spindle_top = $(BUILD)/handoff/A/spindle_top.lef
PINS_GRADE.spindle_lane = $(BUILD)/spindle_lane_$(GRADE)/views/spindle_lane.lef
PINS_GRADE.spindle_top = $(BUILD)/handoff/$(GRADE)/spindle_top.lef

.PHONY: $(addprefix pins-match-,$(GRADE_LEVELS))
$(addprefix pins-match-,$(GRADE_LEVELS)): pins-match-%_$(GRADE):
	$(call logged,$(CHECKS_OUT)/pins/$*_$(GRADE).log,$(PYTHON) scripts/compare_pins.py $(PINS_RELEASED.$*) $(PINS_GRADE.$*))
	$(call verdict,$(CHECKS_OUT)/pins/$*_$(GRADE).log)

# Every own check on the layouts of CHECK_STAGE
OWN_CHECKS := $(addprefix scan-shift-,$(LEVELS)) $(addprefix reset-x-,$(addprefix rtl-,$(LEVELS)) $(LEVELS)) \
  $(addprefix targets-,$(LEVELS)) flat-timing $(addprefix setup-classes-,$(LEVELS)) \
  $(addprefix clock-pins-,$(LEVELS)) $(addprefix floorplan-check-,$(LEVELS))

# and on the B layouts, once B is signed off
ECO_CHECKS := $(addprefix scan-shift-,$(ECO_LEVELS)) $(addprefix reset-x-,$(ECO_LEVELS)) \
  $(addprefix targets-,$(ECO_LEVELS)) $(addprefix eco-budget-,$(ECO_LEVELS)) flat-timing-b \
  $(addprefix setup-classes-,$(ECO_LEVELS)) $(addprefix clock-pins-,$(ECO_LEVELS)) \
  $(addprefix floorplan-check-,$(ECO_LEVELS))

# and on the grade's layouts
GRADE_CHECKS := $(addprefix scan-shift-,$(GRADE_LEVELS)) $(addprefix reset-x-,$(GRADE_LEVELS)) \
  $(addprefix targets-,$(GRADE_LEVELS)) flat-timing-grade $(addprefix setup-classes-,$(GRADE_LEVELS)) \
  $(addprefix clock-pins-,$(GRADE_LEVELS)) $(addprefix floorplan-check-,$(GRADE_LEVELS)) \
  $(addprefix pins-match-,$(GRADE_LEVELS))

# run_steps FAILED_FILE,STEPS,MAKE_ARGUMENTS runs every step even after a
# failure, lists each failure with its row in signoff/pending, if it has
# one, and ends true only if all passed
define run_steps
failed=0; \
	for step in $(2); do \
	  echo "== $$step $$(date +%T)"; \
	  if ! $(MAKE) --no-print-directory $$step $(3); then \
	    key=$$(echo $$step | tr '-' '_'); \
	    reason=$$(awk -v key=$$key '$$1 == key {$$1 = ""; print substr($$0, 2)}' signoff/pending); \
	    echo "$$step failed$${reason:+ (pending: $$reason)}" >> $(1); \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

.PHONY: checks checks-b checks-grade checks-faults checks-faults-b signoff $(REPORT_FAULTS)
checks: | build
	@mkdir -p $(CHECKS_OUT) && rm -f $(CHECKS_OUT)/checks.failed
	@$(call run_steps,$(CHECKS_OUT)/checks.failed,$(OWN_CHECKS),CHECK_STAGE=$(CHECK_STAGE)) \
	  || { echo "== own checks failed"; cat $(CHECKS_OUT)/checks.failed; exit 1; }

checks-b: | build
	@mkdir -p $(CHECKS_OUT) && rm -f $(CHECKS_OUT)/checks_b.failed
	@$(call run_steps,$(CHECKS_OUT)/checks_b.failed,$(ECO_CHECKS),) \
	  || { echo "== own checks of B failed"; cat $(CHECKS_OUT)/checks_b.failed; exit 1; }

checks-grade: | build
	@mkdir -p $(CHECKS_OUT) && rm -f $(CHECKS_OUT)/checks_grade.failed
	@$(call run_steps,$(CHECKS_OUT)/checks_grade.failed,$(GRADE_CHECKS),) \
	  || { echo "== own checks of the grade failed"; cat $(CHECKS_OUT)/checks_grade.failed; exit 1; }

# expect_failure LOG,COMMAND,LINES: the check must fail on its bad input and
# print every line named
define expect_failure
	@mkdir -p $(dir $(1))
	@if $(2) > $(1) 2>&1; then tail -20 $(1); echo "FAIL $(notdir $(1)): passed on a bad input"; exit 1; fi
	@for line in $(3); do \
	  grep -q "$$line" $(1) || { tail -20 $(1); echo "FAIL $(notdir $(1)): no '$$line'"; exit 1; }; \
	done
	@echo "PASS $(notdir $(basename $(1))) on its bad input: $$(grep -c '^FAIL' $(1)) items fail, among them $(subst ^,,$(3))"
endef

# Each own check on a broken copy of the placed lane, its parasitics or
# the RTL
FAULTS_OUT = $(CHECKS_OUT)/faults
REPORT_FAULTS := faults-setup-classes faults-clock-pins faults-pins-match
FAULT_RTL = $(patsubst $(RTL_DIR)/%,$(FAULTS_OUT)/rtl/%,$(RTL.spindle_top))

checks-faults: $(CELL_MODELS) $(REPORT_FAULTS)
	@mkdir -p $(FAULTS_OUT)
	$(PYTHON) tests/cases/scan_chain_cut.py $(BUILD)/spindle_lane/place/spindle_lane.v $(FAULTS_OUT)/spindle_lane.v
	$(call expect_failure,$(FAULTS_OUT)/scan_shift.log,$(call simulate,scan_shift_tb,,$(CELL_MODELS),model/fakeram7_64x256.sv $(FAULTS_OUT)/spindle_lane.v scripts/scan_shift_tb.sv,+flops=$(call count_flops,$(BUILD)/spindle_lane/place/spindle_lane.v)),"^FAIL scan_chain" "^FAIL scan_flops")
	$(PYTHON) tests/cases/reset_x_drop_reset.py $(RTL_DIR) $(FAULTS_OUT)/rtl
	$(call expect_failure,$(FAULTS_OUT)/reset_x.log,$(call simulate,reset_x_tb,,$(CELL_MODELS),$(FAULT_RTL) model/fakeram7_64x256.sv model/fakeram7_256x256.sv scripts/reset_x_tb.sv,),"^FAIL reset_x apb_pslverr")
	$(PYTHON) tests/cases/targets_fault.py $(BUILD)/spindle_lane/place/spindle_lane.def $(FAULTS_OUT)/spindle_lane.def
	$(call expect_failure,$(FAULTS_OUT)/targets.log,$(call target_command,spindle_lane,$(FAULTS_OUT)/spindle_lane.def,$(BUILD)/spindle_lane/place/spindle_lane.v),"^FAIL slvt" "^FAIL hold_buffers" "^FAIL macros")
	$(call estimate,spindle_lane)
	$(call estimate,spindle_top)
	$(PYTHON) tests/cases/spef_drop_net.py $(call placed_spef,spindle_lane) $(FAULTS_OUT)/spindle_lane.spef
	$(call expect_failure,$(FAULTS_OUT)/flat_timing.log,MODE=func CORNER=SS REPORT_DIR=$(FAULTS_OUT)/flat_timing \
	  LIBS="$(call flat_libs,SS)" SDC=constraints/spindle_top.func.sdc CLOCK_TREE_BUILT=0 \
	  TOP_NETLIST=$(call placed_netlist,spindle_top) LANE_NETLIST=$(call placed_netlist,spindle_lane) \
	  TOP_SPEF=$(call placed_spef,spindle_top) LANE_SPEF=$(FAULTS_OUT)/spindle_lane.spef \
	  $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl,"^FAIL parasitics")

# The lane's endpoint classes with a clock period that its layout can't
# meet, and its clock pins timed at SS on the fast Liberty, where no SRAM
# clock leads the flops by the slow corner's aim
faults-setup-classes:
	@mkdir -p $(FAULTS_OUT)
	sed 's/^set clk_period 943$$/set clk_period 600/' constraints/spindle_lane.func.sdc > $(FAULTS_OUT)/spindle_lane.short.sdc
	$(call expect_failure,$(FAULTS_OUT)/setup_classes.log,LEVEL=spindle_lane MODE=func CORNER=SS TABLE=$(FAULTS_OUT)/setup_classes.txt \
	  SIGNOFF_REPORT=$(SIGNOFF_OUT)/spindle_lane/report.json LIBS="$(call flat_libs,SS)" MACRO_CELLS="$(CLASS_CELLS.spindle_lane)" \
	  NETLIST=$(call signoff_netlist,spindle_lane) SPEF=$(call signoff_spef,spindle_lane,SS) SDC=$(FAULTS_OUT)/spindle_lane.short.sdc \
	  $(STA) -no_init -threads $(THREADS) -exit scripts/setup_classes.tcl,"^FAIL setup_flop" "^FAIL setup_macro")

# The grade's lane abstract with one pin moved by a track
faults-pins-match:
	@mkdir -p $(FAULTS_OUT)
	awk '/^  PIN cfg_addr\[0\]/ {pin = 1} pin && /RECT/ {$$2 += 0.048; $$4 += 0.048; pin = 0} {print}' \
	  $(PINS_GRADE.spindle_lane) > $(FAULTS_OUT)/spindle_lane_grade.lef
	$(call expect_failure,$(FAULTS_OUT)/pins_match.log,$(PYTHON) scripts/compare_pins.py $(PINS_RELEASED.spindle_lane) $(FAULTS_OUT)/spindle_lane_grade.lef,"^FAIL pin_shapes")

faults-clock-pins:
	$(call expect_failure,$(FAULTS_OUT)/clock_pins.log,$(call clock_session,spindle_lane,SS,$(FAULTS_OUT)/clock_pins.txt,$(call corner_libs,FF)),"^FAIL sram_clock")

# The ECO budget check on a copy of the lane's B report whose frozen figures
# add more cells than the budget allows
checks-faults-b:
	@mkdir -p $(FAULTS_OUT)
	$(PYTHON) tests/cases/eco_over_budget.py $(SIGNOFF_OUT)/spindle_lane_b/report.json $(BUILD)/spindle_lane/final/spindle_lane.def \
	  $(ECO_BUDGET_PERCENT) $(FAULTS_OUT)/spindle_lane_b.report.json
	$(call expect_failure,$(FAULTS_OUT)/eco_budget.log,$(call eco_budget_command,spindle_lane,$(FAULTS_OUT)/spindle_lane_b.report.json,$(BUILD)/spindle_lane/final/spindle_lane.def),"^FAIL changed")

# Sign-off: every level from its sources to GDS, stepping A, the ECO of
# stepping B and the 1.2 GHz grade, the sign-off command on each of the six,
# and the own checks on the final layouts. It passes only with SIGNOFF PASS
# in all six and every own check passed. The steps run as a graph: the
# lanes' sign-offs beside the later builds, the tops' sign-offs one after
# the other, and the own checks of each stepping or grade once both its
# sign-offs are done. A build step that fails stops every step after it, so that no
# stale layout is judged; a sign-off or check that fails is listed, and
# the rest go on.
SIGNOFF_BUILD := final-spindle_lane views-spindle_lane final-spindle_top \
  eco-spindle_lane views-spindle_lane_b eco-spindle_top \
  final-spindle_lane_$(GRADE) views-spindle_lane_$(GRADE) final-spindle_top_$(GRADE)
SIGNOFF_RUNS := $(addprefix signoff-run-,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS))
# The top's DRC windows and the other checks run this many at once; add
# --record to write the figures to runs/signoff.csv.
SIGNOFF_OPTIONS ?= -j 8
# Steps at once: with a sign-off at 8 threads beside a layout run at 4
SIGNOFF_JOBS := 3
SIGNOFF_STEPS := $(SIGNOFF_BUILD) $(SIGNOFF_RUNS) checks-a checks-b checks-grade
STEPS_DONE := $(CHECKS_OUT)/steps

.PHONY: $(SIGNOFF_RUNS)
$(SIGNOFF_RUNS): signoff-run-%: | build
	@mkdir -p $(CHECKS_OUT)
	@status=0; signoff run signoff/$*.toml $(SIGNOFF_OPTIONS) > $(CHECKS_OUT)/signoff_$*.log 2>&1 || status=$$?; \
	grep -h "^FAIL\|^SIGNOFF" $(CHECKS_OUT)/signoff_$*.log || tail -20 $(CHECKS_OUT)/signoff_$*.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(CHECKS_OUT)/signoff_$*.log | cut -d' ' -f1-2)" = "SIGNOFF PASS"

# Order of the steps. The builds follow one another, since their stamps
# are shared and a make that rereads them must not run beside another. A
# top's sign-off reads the power report of its stepping's lane.
signoff-step-views-spindle_lane: signoff-step-final-spindle_lane
signoff-step-eco-spindle_lane: signoff-step-views-spindle_lane
signoff-step-views-spindle_lane_b: signoff-step-eco-spindle_lane
signoff-step-final-spindle_top: signoff-step-views-spindle_lane_b
signoff-step-eco-spindle_top: signoff-step-final-spindle_top
signoff-step-signoff-run-spindle_lane: signoff-step-views-spindle_lane_b
signoff-step-signoff-run-spindle_lane_b: signoff-step-signoff-run-spindle_lane
signoff-step-signoff-run-spindle_top: signoff-step-final-spindle_top signoff-step-signoff-run-spindle_lane
signoff-step-signoff-run-spindle_top_b: signoff-step-eco-spindle_top signoff-step-signoff-run-spindle_top \
  signoff-step-signoff-run-spindle_lane_b
signoff-step-checks-a: signoff-step-eco-spindle_top signoff-step-signoff-run-spindle_lane signoff-step-signoff-run-spindle_top
signoff-step-checks-b: signoff-step-signoff-run-spindle_lane_b signoff-step-signoff-run-spindle_top_b signoff-step-checks-a
signoff-step-final-spindle_lane_$(GRADE): signoff-step-eco-spindle_top
signoff-step-views-spindle_lane_$(GRADE): signoff-step-final-spindle_lane_$(GRADE)
signoff-step-final-spindle_top_$(GRADE): signoff-step-views-spindle_lane_$(GRADE)
signoff-step-signoff-run-spindle_lane_$(GRADE): signoff-step-views-spindle_lane_$(GRADE) signoff-step-signoff-run-spindle_lane_b
signoff-step-signoff-run-spindle_top_$(GRADE): signoff-step-final-spindle_top_$(GRADE) signoff-step-signoff-run-spindle_top_b \
  signoff-step-signoff-run-spindle_lane_$(GRADE)
signoff-step-checks-grade: signoff-step-signoff-run-spindle_lane_$(GRADE) signoff-step-signoff-run-spindle_top_$(GRADE) \
  signoff-step-checks-b

# Each step runs alone in its own make (-j1: the flows' stages must not
# overlap) and leaves a mark once it has run.
pending_reason = $$(awk -v key=$$(echo $(1) | tr '-' '_') '$$1 == key {$$1 = ""; print substr($$0, 2)}' signoff/pending)
.PHONY: $(addprefix signoff-step-,$(SIGNOFF_STEPS))
$(addprefix signoff-step-,$(SIGNOFF_BUILD)): signoff-step-%:
	@echo "== $* $$(date +%T)"
	@$(MAKE) -j1 --no-print-directory $* \
	  || { echo "$* failed" >> $(CHECKS_OUT)/signoff.failed; exit 1; }
	@touch $(STEPS_DONE)/$*
$(addprefix signoff-step-,$(SIGNOFF_RUNS)): signoff-step-%:
	@echo "== $* $$(date +%T)"
	@$(MAKE) -j1 --no-print-directory $* \
	  || { reason=$(call pending_reason,$*); echo "$* failed$${reason:+ (pending: $$reason)}" >> $(CHECKS_OUT)/signoff.failed; }
	@touch $(STEPS_DONE)/$*
signoff-step-checks-a:
	@$(call run_steps,$(CHECKS_OUT)/signoff.failed,$(OWN_CHECKS),-j1 CHECK_STAGE=final) || true
	@touch $(STEPS_DONE)/checks-a
signoff-step-checks-b:
	@$(call run_steps,$(CHECKS_OUT)/signoff.failed,$(ECO_CHECKS),-j1 CHECK_STAGE=final) || true
	@touch $(STEPS_DONE)/checks-b
signoff-step-checks-grade:
	@$(call run_steps,$(CHECKS_OUT)/signoff.failed,$(GRADE_CHECKS),-j1) || true
	@touch $(STEPS_DONE)/checks-grade

signoff: | build
	@mkdir -p $(CHECKS_OUT) && rm -rf $(CHECKS_OUT)/signoff.failed $(STEPS_DONE) && mkdir -p $(STEPS_DONE)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-step-checks-a signoff-step-checks-b signoff-step-checks-grade || true
	@for step in $(SIGNOFF_STEPS); do \
	  test -e $(STEPS_DONE)/$$step || echo "$$step not run, since a build step before it failed" >> $(CHECKS_OUT)/signoff.failed; \
	done; \
	if [ -s $(CHECKS_OUT)/signoff.failed ]; then echo "== not signed off"; cat $(CHECKS_OUT)/signoff.failed; exit 1; fi; \
	echo "== signed off: SIGNOFF PASS for A, B and the 1.2 GHz grade at both levels, and every own check passed"

# Excerpts of the four sign-off reports (timing and IR drop) for runs/
.PHONY: excerpts
excerpts:
	$(PYTHON) scripts/report_excerpts.py $(SIGNOFF_OUT) $$(git rev-parse --short HEAD) \
	  runs/signoff_excerpts.rst $(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS)
