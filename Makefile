# spindle-hdr: synthesis and layout of the exposure lane and the top
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD ?= build
RTL_DIR ?= rtl
CONSTRAINTS_DIR ?= constraints
THREADS ?= 3
LEVELS := spindle_lane spindle_top
# The 1.2 GHz grade of both levels
GRADE := 1200
GRADE_LEVELS := $(addsuffix _$(GRADE),$(LEVELS))

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

-include tools/tools.mk
-include tools/bench.mk
-include tools/handoff.mk
-include scripts/ci.mk
-include tools/checks.mk
-include tools/mutants.mk
-include eco/eco.mk
-include scripts/checks.mk
-include scripts/grade_trial.mk

help:
	@echo "make synth-LEVEL floorplan-LEVEL place-LEVEL equivalence-LEVEL picture-LEVEL"
	@echo "     (LEVEL is one of $(LEVELS)), trial-synth, tool-versions"
	@echo "make cts-spindle_lane grt-spindle_lane route-spindle_lane final-spindle_lane"
	@echo "     views-spindle_lane picture-final-LEVEL"
	@echo "make eco-spindle_lane views-spindle_lane_b eco-spindle_top (stepping B)"

# A clean checkout builds into a fresh build/. A work tree may link build/
# to a cache of its own instead, which later stages reuse by content.
build:
	mkdir -p build

# Sources. The lane is built from its own files, so that a change in the
# top's RTL leaves the lane's layout as it is.
WRAPPERS := sram_64x256 sram_256x256 clock_gate sync_2ff reset_sync
rtl_files = $(1)/spindle_pkg.sv $(filter-out $(1)/spindle_pkg.sv,$(sort $(wildcard $(foreach name,$(2),$(1)/$(name).sv))))

RTL.spindle_lane = $(call rtl_files,$(RTL_DIR),$(WRAPPERS) lane_* spindle_lane)
RTL.spindle_top = $(call rtl_files,$(RTL_DIR),*)
BLACKBOXES.spindle_lane :=
BLACKBOXES.spindle_top := spindle_lane
SDC.spindle_lane = $(CONSTRAINTS_DIR)/spindle_lane.func.sdc
SDC.spindle_top = $(CONSTRAINTS_DIR)/spindle_top.func.sdc

# Slow corner Liberty, RVT and LVT; the SRAM views come last.
VT ?= RVT LVT
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
SLOW_LIBS := $(foreach vt,$(VT),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACROS.spindle_lane := fakeram7_64x256
MACROS.spindle_top := fakeram7_64x256 fakeram7_256x256
LIBS.spindle_lane = $(SLOW_LIBS) $(foreach macro,$(MACROS.spindle_lane),$(LIB_DIR)/$(macro).lib)
LIBS.spindle_top = $(SLOW_LIBS) $(foreach macro,$(MACROS.spindle_top),$(LIB_DIR)/$(macro).lib)

# The 1.2 GHz grade: the same RTL and outlines at 833 ps, in build folders
# and configurations of its own. Synthesis maps to LVT and SLVT, and layout
# moves each cell to the flavour that its slack allows, RVT included.
VT.spindle_lane_$(GRADE) := LVT SLVT RVT
VT.spindle_top_$(GRADE) := LVT SLVT RVT
SYNTH_VT.$(GRADE) ?= LVT SLVT RVT
GRADE_SLOW_LIBS := $(foreach vt,$(SYNTH_VT.$(GRADE)),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
$(foreach level,$(LEVELS),$(eval SDC.$(level)_$(GRADE) = $(CONSTRAINTS_DIR)/$(level)_$(GRADE).func.sdc))
$(foreach level,$(LEVELS),$(eval LIBS.$(level)_$(GRADE) = $(GRADE_SLOW_LIBS) $(foreach macro,$(MACROS.$(level)),$(LIB_DIR)/$(macro).lib)))
$(foreach level,$(LEVELS),$(eval MACROS.$(level)_$(GRADE) := $(MACROS.$(level))))
$(foreach level,$(LEVELS),$(eval CONFIG_BASE.$(level)_$(GRADE) := flow/$(level)/config.mk))
# The RTL's own clock gates stay RVT.
# The grade has no RVT buffers or delay cells. Their delay grows 2.2 times
# from FF to SS, so each ps of hold that they add at FF costs 2.2 at SS, and
# the top's port paths, whose clocks share nothing with the port budgets'
# reference, are left windows of a few ps between the two. Both levels'
# trees are then LVT, so that a lane's tree and the top's scale alike
# between the corners.
$(foreach level,$(GRADE_LEVELS),$(eval LAYOUT_DONT_USE.$(level) := BUF*_ASAP7_75t_R HB*_ASAP7_75t_R))
GRADE_DONT_USE ?= *_ASAP7_75t_R
$(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/synth/inputs.sha $(BUILD)/$(level)/synth/$(subst _$(GRADE),,$(level)).v): \
  SYNTH_DONT_USE += $(GRADE_DONT_USE)

# Stamps. A stamp holds a hash of its stage's inputs and is rewritten only
# when that changes, so a stage reruns on new content, never on new dates:
# build/ outlives the checkout, whose files all come with fresh dates.
FORCE:
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# The flow. Each call runs the named steps unconditionally; the stamps
# above decide whether they are needed.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQx4* DHLx* DLLx*
orfs_vars = DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
  LEVEL_DIR=$(abspath $(BUILD))/$(1) \
  LEVEL_SDC=$(abspath $(SDC.$(1))) \
  FLOW_DIR=$(CURDIR)/flow \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(strip $(LAYOUT_DONT_USE) $(LAYOUT_DONT_USE.$(1)))'
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(call orfs_vars,$(1)) $(2)

FLOORPLAN_STEPS := do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
  do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
PLACE_STEPS := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# run_stage NAME,LOG,COMMAND
define run_stage
	@echo "$(1): started $$(date +%T), log $(2)"
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); \
	if ! $(3) > $(2) 2>&1; then tail -40 $(2); echo "$(1): FAILED"; exit 1; fi; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

# Layout scripts and settings of each stage
# A grade's settings include its design's and change some of them.
CONFIG_FILES = flow/$(1)/config.mk $(CONFIG_BASE.$(1))
FLOORPLAN_FILES = $(CONFIG_FILES) flow/$(2)/macros.tcl flow/$(2)/pins.tcl flow/$(2)/pdn.tcl \
  $(wildcard flow/$(2)/taps.tcl) flow/taps.tcl flow/scan_swap.tcl flow/floorplan_outputs.tcl
PLACE_FILES = $(CONFIG_FILES) flow/scan_stitch.tcl flow/place_outputs.tcl

# The top places each lane as a macro from the lane's views.
TOP_LANE_LEF = $(BUILD)/spindle_lane/views/spindle_lane.lef
FLOORPLAN_EXTRA.spindle_top = $(TOP_LANE_LEF) $(BUILD)/spindle_lane/views/spindle_lane_slow.lib
# The clock balance reads the lane's clock figures.
ROUTE_EXTRA.spindle_top = $(foreach corner,slow fast,$(BUILD)/spindle_lane/views/spindle_lane_$(corner).clock)
FLOORPLAN_EXTRA.spindle_top_$(GRADE) = $(BUILD)/spindle_lane_$(GRADE)/views/spindle_lane.lef \
  $(BUILD)/spindle_lane_$(GRADE)/views/spindle_lane_slow.lib
ROUTE_EXTRA.spindle_top_$(GRADE) = $(foreach corner,slow fast,$(BUILD)/spindle_lane_$(GRADE)/views/spindle_lane_$(corner).clock)

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) equivalence-$(1) picture-$(1)

synth-$(1): $(BUILD)/$(1)/synth/$(2).v
floorplan-$(1): $(BUILD)/$(1)/floorplan/$(2).def
place-$(1): $(BUILD)/$(1)/place/$(2).def
picture-$(1): $(BUILD)/$(1)/place/$(2).png
equivalence-$(1): $(BUILD)/$(1)/equivalence/synth.pass $(BUILD)/$(1)/equivalence/placed.pass

$(BUILD)/$(1)/synth/inputs.sha: FORCE | build
	$$(call stamp,$$(RTL.$(2)) $$(SDC.$(1)) tools/synth.tcl tools/tools.mk,$$(LIBS.$(1)) $$(BLACKBOXES.$(2)) $$(SYNTH_DONT_USE) $$(SYNTH_EFFORT))

$(BUILD)/$(1)/synth/$(2).v: $(BUILD)/$(1)/synth/inputs.sha
	$$(call synthesize,$(2),$(BUILD)/$(1)/synth,$$(SDC.$(1)),$$(RTL.$(2)),$$(BLACKBOXES.$(2)),$$(LIBS.$(1)))
	cat $(BUILD)/$(1)/synth/synth_vt.txt
	test -s $$@

$(BUILD)/$(1)/floorplan/inputs.sha: $(BUILD)/$(1)/synth/$(2).v $$(FLOORPLAN_EXTRA.$(1)) FORCE
	$$(call stamp,$$< $$(SDC.$(1)) $$(call FLOORPLAN_FILES,$(1),$(2)) tools/tools.mk $$(FLOORPLAN_EXTRA.$(1)),$$(LAYOUT_DONT_USE) $$(LAYOUT_DONT_USE.$(1)) $$(FLOORPLAN_STEPS))

$(BUILD)/$(1)/floorplan/$(2).def: $(BUILD)/$(1)/floorplan/inputs.sha
	rm -rf $(BUILD)/$(1)/orfs $(BUILD)/$(1)/floorplan/$(2).def $(BUILD)/$(1)/place
	$$(call run_stage,floorplan-$(1),$(BUILD)/$(1)/floorplan/flow.log,$$(call orfs,$(1),$$(FLOORPLAN_STEPS)))
	test -s $$@

$(BUILD)/$(1)/place/inputs.sha: $(BUILD)/$(1)/floorplan/$(2).def FORCE
	$$(call stamp,$(BUILD)/$(1)/floorplan/inputs.sha $$(call PLACE_FILES,$(1)),$$(PLACE_STEPS))

$(BUILD)/$(1)/place/$(2).def: $(BUILD)/$(1)/place/inputs.sha
	rm -f $(BUILD)/$(1)/orfs/results/asap7/$(2)/base/3_* $(BUILD)/$(1)/place/$(2).*
	$$(call run_stage,place-$(1),$(BUILD)/$(1)/place/flow.log,$$(call orfs,$(1),$$(PLACE_STEPS)))
	grep -h "slack\|tns\|^utilization" $(BUILD)/$(1)/place/summary.txt
	test -s $$@

$(BUILD)/$(1)/picture/inputs.sha: $(BUILD)/$(1)/place/$(2).def FORCE
	$$(call stamp,$(BUILD)/$(1)/place/inputs.sha flow/picture.tcl,)

$(BUILD)/$(1)/place/$(2).png: $(BUILD)/$(1)/picture/inputs.sha
	LEVEL=$(2) LEVEL_DIR=$(abspath $(BUILD))/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  EXTRA_LEFS="$$(PICTURE_LEFS.$(1))" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/place/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/place/picture.log; exit 1; }
	test -s $$@

$(BUILD)/$(1)/equivalence/synth.sha: $(BUILD)/$(1)/synth/$(2).v FORCE
	$$(call stamp,$(BUILD)/$(1)/synth/inputs.sha $$(call equivalence_job,$(2),synth) tools/tools.mk,)

$(BUILD)/$(1)/equivalence/synth.pass: $(BUILD)/$(1)/equivalence/synth.sha
	$$(call equivalence,$(2),$(BUILD)/$(1)/equivalence/synth,$(BUILD)/$(1)/synth/reference/$(2).ref.v,$(BUILD)/$(1)/synth/$(2).v,$(BUILD)/$(1)/synth/stages,$$(LIBS.$(1)),$$(call equivalence_job,$(2),synth))
	touch $$@

# The placed netlist is checked without the scan outputs, which the chains
# now drive: they are taken off the reference and off a copy of the netlist.
$(BUILD)/$(1)/equivalence/placed.sha: $(BUILD)/$(1)/place/$(2).def FORCE
	$$(call stamp,$(BUILD)/$(1)/place/inputs.sha $$(call equivalence_job,$(2),placed) tools/tools.mk $$(REFERENCE_SCRIPT),)

$(BUILD)/$(1)/equivalence/placed.pass: $(BUILD)/$(1)/equivalence/placed.sha
	$$(call reference_without,$(2),$(BUILD)/$(1)/equivalence/reference/$(2).ref.v,$$(RTL.$(2)),$$(BLACKBOXES.$(2)),scan_out,$$(LIBS.$(1)))
	perl -0pe 's/(module\s+$(2)\s*\([^;]*?),\s*scan_out\b/$$$$1/; s/\(\s*scan_out\s*,/(/; s/\boutput(\s+\[\d+:\d+\])?\s+scan_out;/wire$$$$1 scan_out;/' \
	  $(BUILD)/$(1)/place/$(2).v > $(BUILD)/$(1)/equivalence/$(2).v
	$$(call equivalence,$(2),$(BUILD)/$(1)/equivalence/placed,$(BUILD)/$(1)/equivalence/reference/$(2).ref.v,$(BUILD)/$(1)/equivalence/$(2).v,$(BUILD)/$(1)/synth/stages,$$(LIBS.$(1)),$$(call equivalence_job,$(2),placed))
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level),$(level))))
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level)_$(GRADE),$(level))))

PICTURE_LEFS.spindle_lane = $(foreach macro,$(MACROS.spindle_lane),$(PLATFORM_DIR)/lef/$(macro).lef)
PICTURE_LEFS.spindle_top = $(foreach macro,$(MACROS.spindle_top),$(PLATFORM_DIR)/lef/$(macro).lef) $(abspath $(TOP_LANE_LEF))
PICTURE_LEFS.spindle_lane_$(GRADE) = $(PICTURE_LEFS.spindle_lane)
PICTURE_LEFS.spindle_top_$(GRADE) = $(foreach macro,$(MACROS.spindle_top),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(abspath $(BUILD)/spindle_lane_$(GRADE)/views/spindle_lane.lef)

# Back end of a hardened level: clock tree, global and detailed routing,
# fill, final report and GDS. The thread count is fixed, so that a rerun of
# the router repeats its result.
BACKEND_THREADS := 5
# The top keeps to four threads, to share the machine.
BACKEND_THREADS.spindle_lane := $(BACKEND_THREADS)
BACKEND_THREADS.spindle_top := 4
BACKEND_THREADS.spindle_lane_$(GRADE) := $(BACKEND_THREADS.spindle_lane)
BACKEND_THREADS.spindle_top_$(GRADE) := $(BACKEND_THREADS.spindle_top)
CTS_STEPS := do-4_1_cts do-4_cts
GRT_STEPS := do-5_1_grt
ROUTE_STEPS := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FINAL_STEPS := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
CTS_FILES = $(CONFIG_FILES) flow/cts_prepare.tcl flow/cts_finish.tcl flow/test_nets.tcl $(CTS_EXTRA.$(1))
GRT_FILES = $(CONFIG_FILES) flow/grt_finish.tcl flow/test_nets.tcl $(GRT_EXTRA.$(1))
ROUTE_FILES = $(CONFIG_FILES) flow/clock_balance.tcl flow/port_holds.tcl tools/route_finish.tcl $(ROUTE_EXTRA.$(1))
FINAL_FILES = $(CONFIG_FILES) flow/final_outputs.tcl $(FINAL_EXTRA.$(1))

# The top's own hooks around the clock tree, global route and final report
CTS_EXTRA.spindle_top = flow/spindle_top/cts_prepare.tcl
GRT_EXTRA.spindle_top = flow/spindle_top/grt_prepare.tcl
FINAL_EXTRA.spindle_top = flow/spindle_top/final_prepare.tcl
CTS_EXTRA.spindle_top_$(GRADE) = $(CTS_EXTRA.spindle_top)
GRT_EXTRA.spindle_top_$(GRADE) = $(GRT_EXTRA.spindle_top)
FINAL_EXTRA.spindle_top_$(GRADE) = $(FINAL_EXTRA.spindle_top)

define backend_rules
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $(BUILD)/$(1)/cts/$(2).def
grt-$(1): $(BUILD)/$(1)/grt/summary.txt
route-$(1): $(BUILD)/$(1)/route/drc.rpt
final-$(1): $(BUILD)/$(1)/final/$(2).gds

$(BUILD)/$(1)/cts/inputs.sha: $(BUILD)/$(1)/place/$(2).def FORCE
	$$(call stamp,$(BUILD)/$(1)/place/inputs.sha $$(call CTS_FILES,$(1)),$$(CTS_STEPS) $$(BACKEND_THREADS.$(1)))

$(BUILD)/$(1)/cts/$(2).def: $(BUILD)/$(1)/cts/inputs.sha
	rm -f $(BUILD)/$(1)/orfs/results/asap7/$(2)/base/[456]_* $(BUILD)/$(1)/cts/$(2).def
	$$(call run_stage,cts-$(1),$(BUILD)/$(1)/cts/flow.log,$$(call orfs,$(1),$$(CTS_STEPS) NUM_CORES=$$(BACKEND_THREADS.$(1)) $$(LAYOUT_TOOL_VARS)))
	cat $(BUILD)/$(1)/cts/summary.txt $(BUILD)/$(1)/cts/macro_clocks.txt
	test -s $$@

$(BUILD)/$(1)/grt/inputs.sha: $(BUILD)/$(1)/cts/$(2).def FORCE
	$$(call stamp,$(BUILD)/$(1)/cts/inputs.sha $$(call GRT_FILES,$(1)),$$(GRT_STEPS))

$(BUILD)/$(1)/grt/summary.txt: $(BUILD)/$(1)/grt/inputs.sha
	rm -f $(BUILD)/$(1)/orfs/results/asap7/$(2)/base/5_* $(BUILD)/$(1)/orfs/results/asap7/$(2)/base/6_* $$@
	$$(call run_stage,grt-$(1),$(BUILD)/$(1)/grt/flow.log,$$(call orfs,$(1),$$(GRT_STEPS) NUM_CORES=$$(BACKEND_THREADS.$(1))))
	cat $$@
	test -s $$@

$(BUILD)/$(1)/route/inputs.sha: $(BUILD)/$(1)/grt/summary.txt FORCE
	$$(call stamp,$(BUILD)/$(1)/grt/inputs.sha $$(call ROUTE_FILES,$(1)),$$(ROUTE_STEPS))

$(BUILD)/$(1)/route/drc.rpt: $(BUILD)/$(1)/route/inputs.sha
	rm -f $(BUILD)/$(1)/orfs/results/asap7/$(2)/base/5_[23]* $(BUILD)/$(1)/orfs/results/asap7/$(2)/base/5_route* \
	  $(BUILD)/$(1)/orfs/results/asap7/$(2)/base/6_* $$@
	$$(call run_stage,route-$(1),$(BUILD)/$(1)/route/flow.log,$$(call orfs,$(1),$$(ROUTE_STEPS) NUM_CORES=$$(BACKEND_THREADS.$(1))))
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(2)/base/5_route_drc.rpt $$@
	echo "router violations: $$$$(grep -c 'violation type' $$@ || true)"

$(BUILD)/$(1)/final/inputs.sha: $(BUILD)/$(1)/route/drc.rpt FORCE
	$$(call stamp,$(BUILD)/$(1)/route/inputs.sha $$(call FINAL_FILES,$(1)),$$(FINAL_STEPS))

# Sign-off reads the DEF; the .odb is the router's own database.
$(BUILD)/$(1)/final/$(2).gds: $(BUILD)/$(1)/final/inputs.sha
	rm -f $(BUILD)/$(1)/orfs/results/asap7/$(2)/base/6_* $(BUILD)/$(1)/final/$(2).*
	$$(call run_stage,final-$(1),$(BUILD)/$(1)/final/flow.log,$$(call orfs,$(1),$$(FINAL_STEPS) NUM_CORES=$$(BACKEND_THREADS.$(1))))
	for kind in def odb v spef; do cp $(BUILD)/$(1)/orfs/results/asap7/$(2)/base/6_final.$$$$kind $(BUILD)/$(1)/final/$(2).$$$$kind; done
	cp $(BUILD)/$(1)/orfs/results/asap7/$(2)/base/6_final.gds $$@.next
	cat $(BUILD)/$(1)/final/summary.txt
	mv $$@.next $$@
$(BUILD)/$(1)/final/$(2).def $(BUILD)/$(1)/final/$(2).odb: $(BUILD)/$(1)/final/$(2).gds
endef
$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level),$(level))))
$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level)_$(GRADE),$(level))))

# Views of the routed lane for the top: abstract LEF, its GDS, and Liberty
# at each corner, each written in a session with that corner alone. The
# constraints come without their driving cells, which a view would count
# into every arc.
# corner_libs CORNER[,NAME] takes the Vt flavours of the named build.
corner_libs = $(foreach vt,$(or $(VT.$(2)),$(VT)),$(foreach group,$(CELL_GROUPS),$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))) \
  $(foreach macro,$(MACROS.spindle_lane),$(LIB_DIR)/$(macro).lib)
LANE_VIEWS := $(BUILD)/spindle_lane/views

.PHONY: $(addprefix picture-final-,$(LEVELS) $(GRADE_LEVELS))

# lane_views NAME: the views of the lane built in NAME
define lane_views
.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/views/spindle_lane.lef

$(BUILD)/$(1)/views/inputs.sha: $(BUILD)/$(1)/final/spindle_lane.gds FORCE
	$$(call stamp,$(BUILD)/$(1)/final/inputs.sha flow/spindle_lane/views.tcl $$(SDC.$(1)) tools/tools.mk,$$(call corner_libs,SS,$(1)) $$(call corner_libs,TT,$(1)) $$(call corner_libs,FF,$(1)))

$(BUILD)/$(1)/views/spindle_lane.lef: $(BUILD)/$(1)/views/inputs.sha
	rm -f $$(@D)/spindle_lane*
	grep -v set_driving_cell $$(SDC.$(1)) > $$(@D)/views.sdc
	$$(call run_stage,views-$(1)-slow,$$(@D)/views_slow.log,$$(call view_session,slow,SS,$(1)))
	$$(call run_stage,views-$(1)-typical,$$(@D)/views_typical.log,$$(call view_session,typical,TT,$(1)))
	$$(call run_stage,views-$(1)-fast,$$(@D)/views_fast.log,$$(call view_session,fast,FF,$(1)))
	cp $(BUILD)/$(1)/final/spindle_lane.gds $$(@D)/spindle_lane.gds
	for corner in slow typical fast; do test -s $$(@D)/spindle_lane_$$$$corner.lib && test -s $$(@D)/spindle_lane_$$$$corner.clock; done
	test -s $$@
$(foreach corner,slow typical fast,$(BUILD)/$(1)/views/spindle_lane_$(corner).lib $(BUILD)/$(1)/views/spindle_lane_$(corner).clock) $(BUILD)/$(1)/views/spindle_lane.gds: $(BUILD)/$(1)/views/spindle_lane.lef
endef
$(eval $(call lane_views,spindle_lane))
$(eval $(call lane_views,spindle_lane_$(GRADE)))

# Picture of each routed level
define final_picture_rules
picture-final-$(1): $(BUILD)/$(1)/final/$(2).png

$(BUILD)/$(1)/final/$(2).png: $(BUILD)/$(1)/final/$(2).gds flow/final_picture.tcl
	LEVEL=$(2) LEVEL_DIR=$(abspath $(BUILD))/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  EXTRA_LEFS="$$(PICTURE_LEFS.$(1))" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/final_picture.tcl > $(BUILD)/$(1)/final/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final/picture.log; exit 1; }
	test -s $$@
endef
$(foreach level,$(LEVELS),$(eval $(call final_picture_rules,$(level),$(level))))
$(foreach level,$(LEVELS),$(eval $(call final_picture_rules,$(level)_$(GRADE),$(level))))

# Hand-off views for chip integration, for each stepping in a folder of its
# own (A, B): the top's merged GDS, abstract LEF and Liberty at each corner
# (one session a corner, constraints without their driving cells), the
# routed netlists and parasitics of both levels, the lane's views, and
# stand-alone constraints of both modes for each level at SS and FF
HANDOFF := $(BUILD)/handoff
MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_LIBERTY.slow := SS
HANDOFF_LIBERTY.fast := FF
STA ?= sta
HANDOFF_SDC_THREADS := 2
handoff_check_vars = CHECK_DESIGN=$(1) CHECK_NETLIST=$(abspath $(2)) CHECK_SDC=$(abspath $(3)) CHECK_LIBS="$(abspath $(4))"
sta_check_session = $(handoff_check_vars) $(STA) -no_init -threads $(HANDOFF_SDC_THREADS) -exit flow/handoff_check.tcl

# handoff_sdc_file BUILD_NAME,DESIGN,MODE,CORNER,LIBS,STEPPING writes one
# level's constraints of one mode and corner, from its routed database,
# and reads them back in both timers. The clock arrives some 300 ps earlier
# at FF, so each corner has a file of its own.
define handoff_sdc_file
HANDOFF_SDC.$(6) += $(HANDOFF)/$(6)/$(2).$(3).$(4).sdc
HANDOFF_CHECKS += $(BUILD)/$(1)/handoff/$(3).$(4).read

$(HANDOFF)/$(6)/$(2).$(3).$(4).sdc: $(BUILD)/$(1)/final/$(2).gds $(CONSTRAINTS_DIR)/$(1).$(3).sdc flow/handoff_sdc.tcl \
  $(filter $(BUILD)/%,$(5))
	mkdir -p $$(@D) $(BUILD)/$(1)/handoff
	$$(call run_stage,handoff-sdc-$(1)-$(3)-$(4),$(BUILD)/$(1)/handoff/$(3).$(4).log,$$(call handoff_sdc_session,$(1),$(2),$(CONSTRAINTS_DIR)/$(1).$(3).sdc,$$@,$(5),$(4)))
	test -s $$@

$(BUILD)/$(1)/handoff/$(3).$(4).read: $(HANDOFF)/$(6)/$(2).$(3).$(4).sdc $(BUILD)/$(1)/final/$(2).v flow/handoff_check.tcl
	rm -f $$@
	$$(call run_stage,handoff-read-$(1)-$(3)-$(4),$(BUILD)/$(1)/handoff/$(3).$(4).read.log,$$(call handoff_check_session,$(2),$(BUILD)/$(1)/final/$(2).v,$$<,$(5)))
	$$(call run_stage,handoff-read-sta-$(1)-$(3)-$(4),$(BUILD)/$(1)/handoff/$(3).$(4).read_sta.log,$$(call sta_check_session,$(2),$(BUILD)/$(1)/final/$(2).v,$$<,$(5)))
	tail -1 $(BUILD)/$(1)/handoff/$(3).$(4).read.log > $$@
endef

# handoff_stepping STEPPING,LANE_BUILD,TOP_BUILD: the views of one stepping,
# from the build folders of its lane and top and constraints/FOLDER.MODE.sdc
define handoff_stepping
HANDOFF_COPIES.$(1) := $(BUILD)/$(3)/final/spindle_top.v \
  $(BUILD)/$(3)/final/spindle_top.spef $(BUILD)/$(2)/final/spindle_lane.v $(BUILD)/$(2)/final/spindle_lane.spef \
  $(BUILD)/$(2)/views/spindle_lane.lef $(BUILD)/$(2)/views/spindle_lane.gds \
  $(foreach corner,slow typical fast,$(BUILD)/$(2)/views/spindle_lane_$(corner).lib)
HANDOFF_VIEWS.$(1) := $(HANDOFF)/$(1)/spindle_top.lef $(foreach corner,slow typical fast,$(HANDOFF)/$(1)/spindle_top_$(corner).lib)
HANDOFF_STEPPINGS += $(1)

$(HANDOFF)/$(1)/spindle_top.lef: $(BUILD)/$(3)/final/spindle_top.gds $(BUILD)/$(2)/views/spindle_lane.lef \
  flow/spindle_top/views.tcl $(CONSTRAINTS_DIR)/$(3).func.sdc
	rm -f $$(HANDOFF_VIEWS.$(1)) $(HANDOFF)/$(1)/views*
	mkdir -p $(HANDOFF)/$(1)
	grep -v set_driving_cell $(CONSTRAINTS_DIR)/$(3).func.sdc > $(HANDOFF)/$(1)/views.sdc
	$$(call run_stage,handoff-$(1)-slow,$(HANDOFF)/$(1)/views_slow.log,$$(call top_view_session,slow,SS,$(3),$(2),$(HANDOFF)/$(1)))
	$$(call run_stage,handoff-$(1)-typical,$(HANDOFF)/$(1)/views_typical.log,$$(call top_view_session,typical,TT,$(3),$(2),$(HANDOFF)/$(1)))
	$$(call run_stage,handoff-$(1)-fast,$(HANDOFF)/$(1)/views_fast.log,$$(call top_view_session,fast,FF,$(3),$(2),$(HANDOFF)/$(1)))
	for corner in slow typical fast; do test -s $(HANDOFF)/$(1)/spindle_top_$$$$corner.lib; done
	test -s $$@
$(foreach corner,slow typical fast,$(HANDOFF)/$(1)/spindle_top_$(corner).lib): $(HANDOFF)/$(1)/spindle_top.lef

$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_sdc_file,$(2),spindle_lane,$(mode),$(corner),$(call corner_libs,$(HANDOFF_LIBERTY.$(corner)),$(2)),$(1))
$(call handoff_sdc_file,$(3),spindle_top,$(mode),$(corner),$(call corner_libs,$(HANDOFF_LIBERTY.$(corner)),$(3)) $(LIB_DIR)/fakeram7_256x256.lib $(BUILD)/$(2)/views/spindle_lane_$(corner).lib,$(1))))
endef
$(eval $(call handoff_stepping,A,spindle_lane,spindle_top))
$(eval $(call handoff_stepping,B,spindle_lane_b,spindle_top_b))
$(eval $(call handoff_stepping,$(GRADE),spindle_lane_$(GRADE),spindle_top_$(GRADE)))

# Routed databases, GDS, timing and IR reports of each level. These rules
# read the built layouts' files by content and never start a layout stage,
# so they can also run on a build that is only copied in.
HANDOFF_REPORT_THREADS := 4
# The drop is solved at the conditions of the specification's IR limit:
# the typical corner's Liberty at its nominal supply, with the workload's
# activity.
HANDOFF_IR_VOLTS := 0.7
HANDOFF_IR_CORNER := TT
# The specification's SRAM power at full activity (W). A lane stands at the
# top with the power that its own analysis took.
HANDOFF_SRAM_POWER.A := fakeram7_64x256 0.003 fakeram7_256x256 0.006
HANDOFF_SRAM_POWER.B := $(HANDOFF_SRAM_POWER.A)
# The grade's SRAMs at its clock, as its sign-off configurations give them
HANDOFF_SRAM_POWER.$(GRADE) := fakeram7_64x256 0.0034 fakeram7_256x256 0.0068
# The workload's activity, at each part's own period
WORKLOAD_SAIF.A = $(WORKLOAD_SAIF)
WORKLOAD_SAIF.B = $(WORKLOAD_SAIF)
WORKLOAD_SAIF.$(GRADE) = $(WORKLOAD_SAIF_GRADE)
# Scopes of the design and of one lane in the bench's activity
TOP_ACTIVITY_SCOPE := spindle_tb/dut
LANE_ACTIVITY_SCOPE := spindle_tb/dut/u_lane0
# Side of the square that feeds each bump point on its M9 strap (um)
HANDOFF_BUMP_POINT := 1.6
TIMING_SECTIONS := Worst setup paths|Worst hold paths|Worst slack by endpoint class|Summary
IR_SECTIONS := Power assumed|VDD drop|VDD worst points|VSS drop|VSS worst points|Summary

# check_sections FILE,SECTIONS fails unless the report has each section
# (a '== ' heading that starts with one of SECTIONS) with some text in it
check_sections = awk -v want='$(2)' 'BEGIN { count = split(want, names, "|") } \
  /^== / { section = substr($$0, 4); next } \
  section != "" && NF && !/No paths found/ { for (i = 1; i <= count; i++) if (index(section, names[i]) == 1) filled[i] = 1 } \
  END { bad = 0; for (i = 1; i <= count; i++) if (!filled[i]) { print FILENAME ": no section \"" names[i] "\" or nothing in it"; bad = 1 } exit bad }' $(1)

# copy_if_changed SOURCE,TARGET
copy_if_changed = test -s $(1) && { cmp -s $(1) $(2) || cp $(1) $(2); }

# timing_session BUILD_NAME,DESIGN,MODE,CORNER,LIBS,REPORT
timing_session = LEVEL=$(2) MODE=$(3) CORNER=$(4) LIBS="$(abspath $(5))" MACRO_CELLS="$(CLASS_CELLS.$(2))" \
  NETLIST=$(abspath $(BUILD))/$(1)/final/$(2).v SPEF=$(abspath $(BUILD))/$(1)/final/$(2).spef \
  SDC=$(abspath $(CONSTRAINTS_DIR))/$(1).$(3).sdc REPORT=$(abspath $(6)) \
  $(STA) -no_init -threads $(HANDOFF_REPORT_THREADS) -exit flow/handoff_timing.tcl

# handoff_timing_file BUILD_NAME,DESIGN,MODE,CORNER,LIBS,STEPPING: worst
# paths and endpoint classes of one mode and corner, in a session of their
# own. The port budget helper refuses a second delay on a port, so the
# modes can't share a session either.
define handoff_timing_file
HANDOFF_REPORTS.$(6) += $(HANDOFF)/$(6)/$(2).$(3).$(4).timing.rpt

$(BUILD)/$(1)/handoff/timing.$(3).$(4).sha: FORCE
	$$(call stamp,$(BUILD)/$(1)/final/$(2).v $(BUILD)/$(1)/final/$(2).spef $(CONSTRAINTS_DIR)/$(1).$(3).sdc \
	  flow/handoff_timing.tcl scripts/endpoint_classes.tcl $(filter $(BUILD)/%,$(5)),$(5) $$(CLASS_CELLS.$(2)))

$(HANDOFF)/$(6)/$(2).$(3).$(4).timing.rpt: $(BUILD)/$(1)/handoff/timing.$(3).$(4).sha
	mkdir -p $$(@D)
	rm -f $$@
	$$(call run_stage,handoff-timing-$(1)-$(3)-$(4),$(BUILD)/$(1)/handoff/timing.$(3).$(4).log,$$(call timing_session,$(1),$(2),$(3),$(4),$(5),$$@))
	$$(call check_sections,$$@,$(TIMING_SECTIONS))
	grep -A2 "^== Summary" $$@ | tail -2
endef

# lane_watts STEPPING: the lane's power in its own IR report, read once
# that report is written
lane_watts = $(shell awk '/^power:/ { print $$2 / 1000 }' $(HANDOFF)/$(1)/spindle_lane.ir.rpt 2>/dev/null)

# handoff_reports STEPPING,LANE_BUILD,TOP_BUILD
define handoff_reports
HANDOFF_LAYOUTS.$(1) := $(foreach kind,odb def,$(HANDOFF)/$(1)/spindle_lane.$(kind) $(HANDOFF)/$(1)/spindle_top.$(kind)) \
  $(HANDOFF)/$(1)/spindle_top.merged.gds $(HANDOFF)/$(1)/spindle_top.own.gds
HANDOFF_REPORTS.$(1) += $(HANDOFF)/$(1)/spindle_lane.ir.rpt $(HANDOFF)/$(1)/spindle_top.ir.rpt

.PHONY: handoff-layouts-$(1) handoff-timing-$(1) handoff-ir-$(1)
handoff-layouts-$(1):
	mkdir -p $(HANDOFF)/$(1)
	$(call copy_if_changed,$(BUILD)/$(2)/final/spindle_lane.odb,$(HANDOFF)/$(1)/spindle_lane.odb)
	$(call copy_if_changed,$(BUILD)/$(2)/final/spindle_lane.def,$(HANDOFF)/$(1)/spindle_lane.def)
	$(call copy_if_changed,$(BUILD)/$(3)/final/spindle_top.odb,$(HANDOFF)/$(1)/spindle_top.odb)
	$(call copy_if_changed,$(BUILD)/$(3)/final/spindle_top.def,$(HANDOFF)/$(1)/spindle_top.def)
	$(call copy_if_changed,$(BUILD)/$(3)/final/spindle_top.gds,$(HANDOFF)/$(1)/spindle_top.merged.gds)
	$$(MAKE) --no-print-directory $(HANDOFF)/$(1)/spindle_top.own.gds

$(BUILD)/$(3)/handoff/own_gds.sha: FORCE
	$$(call stamp,$(BUILD)/$(3)/final/spindle_top.gds flow/gds_own.py,spindle_lane)

$(HANDOFF)/$(1)/spindle_top.own.gds: $(BUILD)/$(3)/handoff/own_gds.sha
	mkdir -p $$(@D)
	$(PYTHON) flow/gds_own.py $(BUILD)/$(3)/final/spindle_top.gds $$@.next spindle_lane
	mv $$@.next $$@

$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_timing_file,$(2),spindle_lane,$(mode),$(corner),$(call corner_libs,$(HANDOFF_LIBERTY.$(corner)),$(2)),$(1))
$(call handoff_timing_file,$(3),spindle_top,$(mode),$(corner),$(call corner_libs,$(HANDOFF_LIBERTY.$(corner)),$(3)) $(LIB_DIR)/fakeram7_256x256.lib $(BUILD)/$(2)/views/spindle_lane_$(corner).lib,$(1))))

handoff-timing-$(1): $$(filter %.timing.rpt,$$(HANDOFF_REPORTS.$(1)))

# The lane is fed where the top's M7 straps land on its M6 pins, so its
# feed points come from the top's database.
$(BUILD)/$(3)/handoff/lane_feeds.sha: FORCE
	$$(call stamp,$(BUILD)/$(3)/final/spindle_top.odb flow/handoff_lane_feeds.tcl,)

$(BUILD)/$(3)/handoff/lane_feeds.txt: $(BUILD)/$(3)/handoff/lane_feeds.sha
	$$(call run_stage,handoff-feeds-$(3),$(BUILD)/$(3)/handoff/lane_feeds.log,$$(call lane_feeds_session,$(3),$$@))
	test -s $$@

# The workload's activity is renamed to each level's final netlist. The
# lane takes that of one lane instance, which the other three match.
$(BUILD)/$(2)/handoff/ir.sha: $(BUILD)/$(3)/handoff/lane_feeds.txt $(WORKLOAD_SAIF.$(1)) FORCE
	$$(call stamp,$(BUILD)/$(2)/final/spindle_lane.odb $(BUILD)/$(2)/final/spindle_lane.spef $(BUILD)/$(2)/final/spindle_lane.v \
	  $(CONSTRAINTS_DIR)/$(2).func.sdc $(BUILD)/$(3)/handoff/lane_feeds.txt $(WORKLOAD_SAIF.$(1)) flow/handoff_activity.py flow/handoff_ir.tcl, \
	  $(call corner_libs,$(HANDOFF_IR_CORNER),$(2)) $(HANDOFF_SRAM_POWER.$(1)) $(HANDOFF_IR_VOLTS) $(LANE_ACTIVITY_SCOPE))

$(HANDOFF)/$(1)/spindle_lane.ir.rpt: $(BUILD)/$(2)/handoff/ir.sha
	mkdir -p $$(@D)
	rm -f $$@
	$(PYTHON) flow/handoff_activity.py $(WORKLOAD_SAIF.$(1)) $(LANE_ACTIVITY_SCOPE) $(BUILD)/$(2)/final/spindle_lane.v \
	  $(BUILD)/$(2)/handoff/activity.saif > $(BUILD)/$(2)/handoff/activity.saif.log
	head -1 $(BUILD)/$(2)/handoff/activity.saif.log
	$$(call run_stage,handoff-ir-$(2),$(BUILD)/$(2)/handoff/ir.log,$$(call ir_session,$(2),spindle_lane,$(BUILD)/$(3)/handoff/lane_feeds.txt,$(HANDOFF_SRAM_POWER.$(1)),$(call corner_libs,$(HANDOFF_IR_CORNER),$(2)),,$$@,$(BUILD)/$(2)/handoff/activity.saif,$(LANE_ACTIVITY_SCOPE)))
	$$(call check_sections,$$@,$(IR_SECTIONS))
	grep -A3 "^== Summary" $$@ | tail -3

# The top is fed at its bumps, as its sign-off configuration gives them.
$(BUILD)/$(3)/handoff/ir.sha: $(HANDOFF)/$(1)/spindle_lane.ir.rpt $(WORKLOAD_SAIF.$(1)) FORCE
	$$(call stamp,$(BUILD)/$(3)/final/spindle_top.odb $(BUILD)/$(3)/final/spindle_top.spef $(BUILD)/$(3)/final/spindle_top.v \
	  $(CONSTRAINTS_DIR)/$(3).func.sdc signoff/$(3).toml flow/spindle_top/final_prepare.tcl $(HANDOFF)/$(1)/spindle_lane.ir.rpt \
	  $(BUILD)/$(2)/views/spindle_lane_typical.lib $(WORKLOAD_SAIF.$(1)) flow/handoff_activity.py flow/handoff_ir.tcl, \
	  $(call corner_libs,$(HANDOFF_IR_CORNER),$(3)) $(HANDOFF_SRAM_POWER.$(1)) $(HANDOFF_IR_VOLTS) $(HANDOFF_BUMP_POINT) $(TOP_ACTIVITY_SCOPE))

$(HANDOFF)/$(1)/spindle_top.ir.rpt: $(BUILD)/$(3)/handoff/ir.sha
	rm -f $$@
	test -n "$$(call lane_watts,$(1))"
	$(PYTHON) flow/handoff_activity.py $(WORKLOAD_SAIF.$(1)) $(TOP_ACTIVITY_SCOPE) $(BUILD)/$(3)/final/spindle_top.v \
	  $(BUILD)/$(3)/handoff/activity.saif > $(BUILD)/$(3)/handoff/activity.saif.log
	head -1 $(BUILD)/$(3)/handoff/activity.saif.log
	$$(call run_stage,handoff-ir-$(3),$(BUILD)/$(3)/handoff/ir.log,$$(call ir_session,$(3),spindle_top,signoff/$(3).toml,$(HANDOFF_SRAM_POWER.$(1)) spindle_lane $$(call lane_watts,$(1)),$(call corner_libs,$(HANDOFF_IR_CORNER),$(3)) $(LIB_DIR)/fakeram7_256x256.lib $(BUILD)/$(2)/views/spindle_lane_typical.lib,flow/spindle_top/final_prepare.tcl,$$@,$(BUILD)/$(3)/handoff/activity.saif,$(TOP_ACTIVITY_SCOPE)))
	$$(call check_sections,$$@,$(IR_SECTIONS))
	grep -A3 "^== Summary" $$@ | tail -3

handoff-ir-$(1): $(HANDOFF)/$(1)/spindle_lane.ir.rpt $(HANDOFF)/$(1)/spindle_top.ir.rpt
endef
$(eval $(call handoff_reports,A,spindle_lane,spindle_top))
$(eval $(call handoff_reports,B,spindle_lane_b,spindle_top_b))
$(eval $(call handoff_reports,$(GRADE),spindle_lane_$(GRADE),spindle_top_$(GRADE)))

# handoff-sums writes each stepping's SHA256SUMS over every file that it
# hands off, and fails on one that is missing.
.PHONY: handoff handoff-reports handoff-sums
handoff-reports: $(foreach stepping,$(HANDOFF_STEPPINGS),handoff-layouts-$(stepping) handoff-timing-$(stepping) handoff-ir-$(stepping))

handoff: $(foreach stepping,$(HANDOFF_STEPPINGS),$(HANDOFF_VIEWS.$(stepping))) $(HANDOFF_CHECKS)
	$(MAKE) --no-print-directory handoff-reports
	$(MAKE) --no-print-directory handoff-sums
	@echo "hand-off views of $(HANDOFF_STEPPINGS) in $(HANDOFF)"

# One stepping's or grade's package alone, for example make handoff-1200
define handoff_one
.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_VIEWS.$(1)) $$(foreach check,$$(HANDOFF_CHECKS),$$(if $$(findstring _$(2)/,$$(check)),$$(check)))
	$$(MAKE) --no-print-directory handoff-layouts-$(1) handoff-timing-$(1) handoff-ir-$(1)
	$$(MAKE) --no-print-directory handoff-sums HANDOFF_STEPPINGS=$(1)
endef
$(eval $(call handoff_one,$(GRADE),$(GRADE)))

handoff-sums:
	$(foreach stepping,$(HANDOFF_STEPPINGS),cp $(HANDOFF_COPIES.$(stepping)) $(HANDOFF)/$(stepping)/ && \
	  (cd $(HANDOFF)/$(stepping) && sha256sum $(notdir $(HANDOFF_COPIES.$(stepping)) $(HANDOFF_VIEWS.$(stepping)) $(HANDOFF_SDC.$(stepping)) \
	    $(HANDOFF_LAYOUTS.$(stepping)) $(HANDOFF_REPORTS.$(stepping))) > SHA256SUMS) && ) true
	rm -f $(foreach stepping,$(HANDOFF_STEPPINGS),$(HANDOFF)/$(stepping)/spindle_top.gds)

# The hand-off reports on bad inputs: a timing session whose parasitics are
# missing, the section check on a report that is missing or whose class
# table is empty, the renaming of the activity under a scope that the
# bench does not have, and an IR session whose activity names nothing in
# its netlist. Each must fail.
HANDOFF_FAULTS = $(HANDOFF)/faults

# fails_with LOG,COMMAND,TEXT: COMMAND must fail and print TEXT
define fails_with
	@if $(2) > $(1) 2>&1; then tail -5 $(1); echo "FAIL $(notdir $(basename $(1))): passed on a bad input"; exit 1; fi
	@grep -q $(3) $(1) || { tail -5 $(1); echo "FAIL $(notdir $(basename $(1))): no $(3) in $(1)"; exit 1; }
	@echo "PASS $(notdir $(basename $(1))) fails on its bad input: $$(grep -m1 $(3) $(1))"
endef

.PHONY: handoff-faults
handoff-faults:
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)
	$(call fails_with,$(HANDOFF_FAULTS)/missing_spef.log,LEVEL=spindle_lane MODE=func CORNER=slow LIBS="$(call corner_libs,SS)" \
	  MACRO_CELLS="$(CLASS_CELLS.spindle_lane)" NETLIST=$(BUILD)/spindle_lane/final/spindle_lane.v SPEF=$(HANDOFF_FAULTS)/spindle_lane.spef \
	  SDC=$(CONSTRAINTS_DIR)/spindle_lane.func.sdc REPORT=$(HANDOFF_FAULTS)/missing_spef.rpt $(STA) -no_init -exit flow/handoff_timing.tcl,"cannot read")
	$(call fails_with,$(HANDOFF_FAULTS)/missing_report.log,$(call check_sections,$(HANDOFF_FAULTS)/missing_spef.rpt,$(TIMING_SECTIONS)),"missing_spef.rpt")
	awk '/^== / { keep = !/endpoint class/; print; next } keep' $(HANDOFF)/A/spindle_lane.func.slow.timing.rpt > $(HANDOFF_FAULTS)/empty_section.rpt
	$(call fails_with,$(HANDOFF_FAULTS)/empty_section.log,$(call check_sections,$(HANDOFF_FAULTS)/empty_section.rpt,$(TIMING_SECTIONS)),"endpoint class")
	$(call fails_with,$(HANDOFF_FAULTS)/wrong_scope.log,$(PYTHON) flow/handoff_activity.py $(WORKLOAD_SAIF) spindle_tb/dut/u_lane4 \
	  $(BUILD)/spindle_lane/final/spindle_lane.v $(HANDOFF_FAULTS)/wrong_scope.saif,"no nets under")
	cp $(BUILD)/spindle_lane/handoff/activity.saif.log $(HANDOFF_FAULTS)/wrong_activity.saif.log
	sed -E '/^ {4,}\((NET|T0)/!s/^( {4,})\((INSTANCE )?/\1(\2stale_/' $(BUILD)/spindle_lane/handoff/activity.saif > $(HANDOFF_FAULTS)/wrong_activity.saif
	$(call fails_with,$(HANDOFF_FAULTS)/wrong_activity.log,$(call ir_session,spindle_lane,spindle_lane,$(BUILD)/spindle_top/handoff/lane_feeds.txt,$(HANDOFF_SRAM_POWER.A),$(call corner_libs,$(HANDOFF_IR_CORNER)),,$(HANDOFF_FAULTS)/wrong_activity.rpt,$(HANDOFF_FAULTS)/wrong_activity.saif,$(LANE_ACTIVITY_SCOPE)),"no pin took")

# Trial synthesis at each accepted pyramid depth, from a run-time copy of
# the package with the constant changed.
TRIAL_DEPTHS := 3 4 5
define trial_rules
$(BUILD)/trial/depth$(1)/rtl/spindle_pkg.sv: $(RTL_DIR)/spindle_pkg.sv | build
	mkdir -p $$(@D)
	sed 's/\(localparam int PYRAMID_LEVELS = \)[0-9]*;/\1$(1);/' $$< > $$@
	grep -q 'PYRAMID_LEVELS = $(1);' $$@

$(BUILD)/trial/depth$(1)/%/synth/inputs.sha: $(BUILD)/trial/depth$(1)/rtl/spindle_pkg.sv FORCE
	$$(call stamp,$$< $$(RTL.$$*) $$(SDC.$$*) tools/synth.tcl tools/tools.mk,$$(LIBS.$$*))

$(BUILD)/trial/depth$(1)/%/synth/cells.txt: $(BUILD)/trial/depth$(1)/%/synth/inputs.sha
	$$(call synthesize,$$*,$$(@D),$$(SDC.$$*),$(BUILD)/trial/depth$(1)/rtl/spindle_pkg.sv $$(filter-out %/spindle_pkg.sv,$$(RTL.$$*)),$$(BLACKBOXES.$$*),$$(LIBS.$$*))
	grep -h "^cells\|^macros\|^SLVT" $$(@D)/synth_vt.txt > $$@
endef
$(foreach depth,$(TRIAL_DEPTHS),$(eval $(call trial_rules,$(depth))))
.SECONDARY: $(foreach depth,$(TRIAL_DEPTHS),$(foreach level,$(LEVELS),$(BUILD)/trial/depth$(depth)/$(level)/synth/inputs.sha))

.PHONY: trial-synth
trial-synth: $(foreach depth,$(TRIAL_DEPTHS),$(foreach level,$(LEVELS),$(BUILD)/trial/depth$(depth)/$(level)/synth/cells.txt))
	@printf '%-6s %-13s %8s %7s %6s\n' levels level cells macros slvt
	@for depth in $(TRIAL_DEPTHS); do for level in $(LEVELS); do \
	  file=$(BUILD)/trial/depth$$depth/$$level/synth/cells.txt; \
	  printf '%-6s %-13s %8s %7s %6s\n' $$depth $$level $$(awk '{print $$2}' $$file | head -3); \
	done; done
