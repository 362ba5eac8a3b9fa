# Grade trial: worst setup path of each path class at SS in mode func, on
# release 1.1's sign-off layouts and on the grade's placed layouts

TRIAL_OUT ?= $(BUILD)/grade_trial
TRIAL_SRAM_DERATE := 1.30
TRIAL_SDC = constraints/$(1)_$(GRADE).func.sdc
TRIAL_DERATED_SDC = $(TRIAL_OUT)/sdc/$(1)_$(GRADE).sram$(TRIAL_SRAM_DERATE).func.sdc

# The SRAM views are typical only. The derated copy sets their late cell
# derate after the grade's 10%, which it replaces.
$(TRIAL_OUT)/sdc/%_$(GRADE).sram$(TRIAL_SRAM_DERATE).func.sdc: constraints/%_$(GRADE).func.sdc
	@mkdir -p $(@D)
	cp $< $@
	echo "set_timing_derate -late -cell_delay $(TRIAL_SRAM_DERATE) [get_lib_cells {*/fakeram7_*}]" >> $@

# trial_session NAME,LEVEL,NETLIST,SPEF,SDC,TREE[,LANE_VIEW]
define trial_session
	$(call logged,$(TRIAL_OUT)/$(1).log,LEVEL=$(2) NETLIST=$(3) SPEF=$(4) SDC=$(5) CLOCK_TREE_BUILT=$(6) \
	  LIBS="$(call flat_libs,SS)" LANE_VIEW=$(7) TABLE=$(TRIAL_OUT)/$(1).txt \
	  $(STA) -no_init -threads $(THREADS) -exit scripts/grade_trial.tcl)
	@grep -qx "exit 0" $(TRIAL_OUT)/$(1).log && test -s $(TRIAL_OUT)/$(1).txt \
	  || { tail -20 $(TRIAL_OUT)/$(1).log; echo "FAIL grade_trial: no table for $(1)"; exit 1; }
	@cat $(TRIAL_OUT)/$(1).txt
endef

# Release 1.1 at 833 ps, with the release lane view at the top
released_view.spindle_top = $(BUILD)/spindle_lane/views/spindle_lane_slow.lib

# released_session LEVEL,NAME,SDC
released_session = $(call trial_session,released_$(1)_$(2),$(1),$(call signoff_netlist,$(1)),$(call signoff_spef,$(1),SS),$(3),1,$(released_view.$(1)))

.PHONY: grade-trial-released
grade-trial-released: $(call TRIAL_DERATED_SDC,spindle_lane) $(call TRIAL_DERATED_SDC,spindle_top)
	$(call released_session,spindle_lane,func,$(call TRIAL_SDC,spindle_lane))
	$(call released_session,spindle_lane,sram$(TRIAL_SRAM_DERATE),$(call TRIAL_DERATED_SDC,spindle_lane))
	$(call released_session,spindle_top,func,$(call TRIAL_SDC,spindle_top))
	$(call released_session,spindle_top,sram$(TRIAL_SRAM_DERATE),$(call TRIAL_DERATED_SDC,spindle_top))

# The grade's placed layouts with parasitics estimated from placement and
# ideal clocks, the top over the grade's lane view. TRIAL_GRADE_BUILD can
# name a copy of the grade's place and views folders, so that a rebuild
# does not change them under a session.
TRIAL_GRADE_BUILD ?= $(BUILD)
trial_estimate_lefs.spindle_lane = $(ESTIMATE_LEFS.spindle_lane)
trial_estimate_lefs.spindle_top = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(TRIAL_GRADE_BUILD)/spindle_lane_$(GRADE)/views/spindle_lane.lef
trial_lane_view.spindle_top = $(TRIAL_GRADE_BUILD)/spindle_lane_$(GRADE)/views/spindle_lane_slow.lib
trial_placed = $(TRIAL_GRADE_BUILD)/$(1)_$(GRADE)/place/$(1).$(2)

.PHONY: $(addprefix grade-trial-placed-,$(LEVELS))
$(addprefix grade-trial-placed-,$(LEVELS)): grade-trial-placed-%: $(call TRIAL_DERATED_SDC,%)
	@$(call need,$(call trial_placed,$*,def),grade_trial)
	$(call logged,$(TRIAL_OUT)/placed_$*_estimate.log,PLATFORM_DIR=$(PLATFORM_DIR) \
	  PLACED_DEF=$(call trial_placed,$*,def) SPEF=$(TRIAL_OUT)/placed_$*.spef \
	  EXTRA_LEFS="$(trial_estimate_lefs.$*)" LIBS="$(call flat_libs,SS) $(trial_lane_view.$*)" \
	  $(OPENROAD_EXE) -no_init -threads $(THREADS) -exit scripts/estimate_spef.tcl)
	@grep -qx "exit 0" $(TRIAL_OUT)/placed_$*_estimate.log && test -s $(TRIAL_OUT)/placed_$*.spef \
	  || { tail -20 $(TRIAL_OUT)/placed_$*_estimate.log; echo "FAIL grade_trial: no estimated SPEF of $*"; exit 1; }
	$(call trial_session,placed_$*_func,$*,$(call trial_placed,$*,v),$(TRIAL_OUT)/placed_$*.spef,$(call TRIAL_SDC,$*),0,$(trial_lane_view.$*))
	$(call trial_session,placed_$*_sram$(TRIAL_SRAM_DERATE),$*,$(call trial_placed,$*,v),$(TRIAL_OUT)/placed_$*.spef,$(call TRIAL_DERATED_SDC,$*),0,$(trial_lane_view.$*))
	@awk '$$1 ~ /_ASAP7_75t_/ && $$1 !~ /^(TAPCELL|FILLER|DECAP)/ {vt = $$1; sub(/.*_ASAP7_75t_/, "", vt); count[vt]++; total++} \
	  END {for (vt in count) printf "%s %d %.1f%%\n", vt, count[vt], 100 * count[vt] / total}' \
	  $(call trial_placed,$*,v) | sort > $(TRIAL_OUT)/placed_$*_vt.txt
	@cat $(TRIAL_OUT)/placed_$*_vt.txt

# The same layouts at release 1.1's own constraints, to tie the trial's
# figures to the release's
.PHONY: grade-trial-release-period
grade-trial-release-period:
	$(call released_session,spindle_lane,release,constraints/spindle_lane.func.sdc)
	$(call released_session,spindle_top,release,constraints/spindle_top.func.sdc)

# The grade's own signed-off layouts, the top over the grade's lane view
signed_view.spindle_top = $(BUILD)/spindle_lane_$(GRADE)/views/spindle_lane_slow.lib
signed_session = $(call trial_session,signed_$(1)_$(2),$(1),$(call signoff_netlist,$(1)_$(GRADE)),$(call signoff_spef,$(1)_$(GRADE),SS),$(3),1,$(signed_view.$(1)))

.PHONY: $(addprefix grade-trial-signed-,$(LEVELS))
$(addprefix grade-trial-signed-,$(LEVELS)): grade-trial-signed-%: $(call TRIAL_DERATED_SDC,%)
	$(call signed_session,$*,func,$(call TRIAL_SDC,$*))
	$(call signed_session,$*,sram$(TRIAL_SRAM_DERATE),$(call TRIAL_DERATED_SDC,$*))
