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

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

-include tools/tools.mk
-include tools/bench.mk
-include scripts/ci.mk

help:
	@echo "make synth-LEVEL floorplan-LEVEL place-LEVEL equivalence-LEVEL picture-LEVEL"
	@echo "     (LEVEL is one of $(LEVELS)), trial-synth, tool-versions"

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
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)'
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
FLOORPLAN_FILES = flow/$(1)/config.mk flow/$(1)/macros.tcl flow/$(1)/pins.tcl flow/$(1)/pdn.tcl \
  flow/taps.tcl flow/scan_swap.tcl flow/floorplan_outputs.tcl
PLACE_FILES = flow/$(1)/config.mk flow/scan_stitch.tcl flow/place_outputs.tcl

# The top places each lane as a macro from the placed lane's views.
FLOORPLAN_EXTRA.spindle_top = $(BUILD)/spindle_lane/views/spindle_lane.lef $(BUILD)/spindle_lane/views/spindle_lane_slow.lib

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) equivalence-$(1) picture-$(1)

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(BUILD)/$(1)/floorplan/$(1).def
place-$(1): $(BUILD)/$(1)/place/$(1).def
picture-$(1): $(BUILD)/$(1)/place/$(1).png
equivalence-$(1): $(BUILD)/$(1)/equivalence/synth.pass $(BUILD)/$(1)/equivalence/placed.pass

$(BUILD)/$(1)/synth/inputs.sha: FORCE | build
	$$(call stamp,$$(RTL.$(1)) $$(SDC.$(1)) tools/synth.tcl tools/tools.mk,$$(LIBS.$(1)) $$(BLACKBOXES.$(1)) $$(SYNTH_DONT_USE) $$(SYNTH_EFFORT))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth,$$(SDC.$(1)),$$(RTL.$(1)),$$(BLACKBOXES.$(1)),$$(LIBS.$(1)))
	cat $(BUILD)/$(1)/synth/synth_vt.txt
	test -s $$@

$(BUILD)/$(1)/floorplan/inputs.sha: $(BUILD)/$(1)/synth/$(1).v $$(FLOORPLAN_EXTRA.$(1)) FORCE
	$$(call stamp,$$< $$(SDC.$(1)) $$(call FLOORPLAN_FILES,$(1)) tools/tools.mk $$(FLOORPLAN_EXTRA.$(1)),$$(LAYOUT_DONT_USE) $$(FLOORPLAN_STEPS))

$(BUILD)/$(1)/floorplan/$(1).def: $(BUILD)/$(1)/floorplan/inputs.sha
	rm -rf $(BUILD)/$(1)/orfs $(BUILD)/$(1)/floorplan/$(1).def $(BUILD)/$(1)/place
	$$(call run_stage,floorplan-$(1),$(BUILD)/$(1)/floorplan/flow.log,$$(call orfs,$(1),$$(FLOORPLAN_STEPS)))
	test -s $$@

$(BUILD)/$(1)/place/inputs.sha: $(BUILD)/$(1)/floorplan/$(1).def FORCE
	$$(call stamp,$(BUILD)/$(1)/floorplan/inputs.sha $$(call PLACE_FILES,$(1)),$$(PLACE_STEPS))

$(BUILD)/$(1)/place/$(1).def: $(BUILD)/$(1)/place/inputs.sha
	rm -f $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/3_* $(BUILD)/$(1)/place/$(1).*
	$$(call run_stage,place-$(1),$(BUILD)/$(1)/place/flow.log,$$(call orfs,$(1),$$(PLACE_STEPS)))
	grep -h "slack\|tns\|^utilization" $(BUILD)/$(1)/place/summary.txt
	test -s $$@

$(BUILD)/$(1)/picture/inputs.sha: $(BUILD)/$(1)/place/$(1).def FORCE
	$$(call stamp,$(BUILD)/$(1)/place/inputs.sha flow/picture.tcl,)

$(BUILD)/$(1)/place/$(1).png: $(BUILD)/$(1)/picture/inputs.sha
	LEVEL=$(1) LEVEL_DIR=$(abspath $(BUILD))/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	  EXTRA_LEFS="$$(PICTURE_LEFS.$(1))" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/place/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/place/picture.log; exit 1; }
	test -s $$@

$(BUILD)/$(1)/equivalence/synth.sha: $(BUILD)/$(1)/synth/$(1).v FORCE
	$$(call stamp,$(BUILD)/$(1)/synth/inputs.sha $$(call equivalence_job,$(1),synth) tools/tools.mk,)

$(BUILD)/$(1)/equivalence/synth.pass: $(BUILD)/$(1)/equivalence/synth.sha
	$$(call equivalence,$(1),$(BUILD)/$(1)/equivalence/synth,$(BUILD)/$(1)/synth/reference/$(1).ref.v,$(BUILD)/$(1)/synth/$(1).v,$(BUILD)/$(1)/synth/stages,$$(LIBS.$(1)),$$(call equivalence_job,$(1),synth))
	touch $$@

# The placed netlist is checked without the scan outputs, which the chains
# now drive: they are taken off the reference and off a copy of the netlist.
$(BUILD)/$(1)/equivalence/placed.sha: $(BUILD)/$(1)/place/$(1).def FORCE
	$$(call stamp,$(BUILD)/$(1)/place/inputs.sha $$(call equivalence_job,$(1),placed) tools/tools.mk $$(REFERENCE_SCRIPT),)

$(BUILD)/$(1)/equivalence/placed.pass: $(BUILD)/$(1)/equivalence/placed.sha
	$$(call reference_without,$(1),$(BUILD)/$(1)/equivalence/reference/$(1).ref.v,$$(RTL.$(1)),$$(BLACKBOXES.$(1)),scan_out,$$(LIBS.$(1)))
	perl -0pe 's/(module\s+$(1)\s*\([^;]*?),\s*scan_out\b/$$$$1/; s/\(\s*scan_out\s*,/(/; s/\boutput(\s+\[\d+:\d+\])?\s+scan_out;/wire$$$$1 scan_out;/' \
	  $(BUILD)/$(1)/place/$(1).v > $(BUILD)/$(1)/equivalence/$(1).v
	$$(call equivalence,$(1),$(BUILD)/$(1)/equivalence/placed,$(BUILD)/$(1)/equivalence/reference/$(1).ref.v,$(BUILD)/$(1)/equivalence/$(1).v,$(BUILD)/$(1)/synth/stages,$$(LIBS.$(1)),$$(call equivalence_job,$(1),placed))
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

PICTURE_LEFS.spindle_lane = $(foreach macro,$(MACROS.spindle_lane),$(PLATFORM_DIR)/lef/$(macro).lef)
PICTURE_LEFS.spindle_top = $(foreach macro,$(MACROS.spindle_top),$(PLATFORM_DIR)/lef/$(macro).lef) $(abspath $(BUILD))/spindle_lane/views/spindle_lane.lef

.PHONY: views-spindle_lane
views-spindle_lane: $(BUILD)/spindle_lane/views/spindle_lane.lef

$(BUILD)/spindle_lane/views/inputs.sha: $(BUILD)/spindle_lane/place/spindle_lane.def FORCE
	$(call stamp,$(BUILD)/spindle_lane/place/inputs.sha flow/spindle_lane/views.tcl $(SDC.spindle_lane) tools/tools.mk,)

$(BUILD)/spindle_lane/views/spindle_lane.lef: $(BUILD)/spindle_lane/views/inputs.sha
	grep -v set_driving_cell $(SDC.spindle_lane) > $(@D)/views.sdc
	$(call run_stage,views-spindle_lane,$(@D)/views.log,\
	  LEVEL_DIR=$(abspath $(BUILD))/spindle_lane PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LIBS="$(LIBS.spindle_lane)" \
	  $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit flow/spindle_lane/views.tcl)
	test -s $@ && test -s $(@D)/spindle_lane_slow.lib
$(BUILD)/spindle_lane/views/spindle_lane_slow.lib: $(BUILD)/spindle_lane/views/spindle_lane.lef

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
