# Continuous integration, included by the Makefile: make ci

CI_OUT = $(BUILD)/ci
CI_LANE_DEF = $(BUILD)/spindle_lane/place/spindle_lane.def
OPENROAD_SCRIPT = openroad -no_init -no_splash -exit
comma := ,

# run_check LOG,COMMAND: keep the whole output, show the verdict lines
define run_check
	@mkdir -p $(dir $(1))
	@status=0; $(2) > $(1) 2>&1 || status=$$?; \
	grep -h "^PASS\|^FAIL\|^SIGNOFF\|passed,\|rror" $(1) || tail -20 $(1); \
	exit $$status
endef

# expect_failure LOG,COMMAND,LINES: the command must fail and print every
# line named, each a pattern for grep
define expect_failure
	@mkdir -p $(dir $(1))
	@if $(2) > $(1) 2>&1; then tail -20 $(1); echo "passed on a bad input: $(1)"; exit 1; fi
	@for line in $(3); do \
	  grep -q "$$line" $(1) || { tail -20 $(1); echo "no '$$line' in $(1)"; exit 1; }; \
	done
	@grep -h "^FAIL" $(1)
endef

CI_STEPS := ci-signoff-lane ci-signoff-top ci-place-lane ci-equivalence-lane \
  ci-early-lane ci-early-top ci-floorplan-lane ci-check-faults

.PHONY: ci $(CI_STEPS)
ci: | $(BUILD)
	@passed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step $$(date +%T)"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "$$step failed"; \
	    echo "$$passed passed, 1 failed"; \
	    exit 1; \
	  fi; \
	done; \
	echo "$$passed passed, 0 failed"

# Sign-off's lock, design and bench checks at each level, with the mutants
# and the coverage of the testbench. The mutant runs take most of the time
# and spread over every core.
CI_SIGNOFF_CHECKS = lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage
CI_SIGNOFF_CORES ?= $(shell nproc)

ci-signoff-lane: | $(BUILD)
	$(call run_check,$(CI_OUT)/lane.log,signoff run signoff/spindle_lane.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/lane)

ci-signoff-top: | $(BUILD)
	$(call run_check,$(CI_OUT)/top.log,signoff run signoff/spindle_top.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_CORES) --out $(CI_OUT)/top)

# The lane through placement, then its constraints, macros and supplies
ci-place-lane: | $(BUILD)
	$(MAKE) --no-print-directory place-spindle_lane
	$(call run_check,$(CI_OUT)/placed_lane.log,LEVEL=spindle_lane PLACED_DEF=$(CI_LANE_DEF) $(OPENROAD_SCRIPT) scripts/check_placed.tcl)

ci-equivalence-lane: | $(BUILD)
	$(MAKE) --no-print-directory equivalence-spindle_lane

# Constraints and taps before routing: the lane as placed, the top as synthesized
ci-early-lane: | $(BUILD)
	$(call run_check,$(CI_OUT)/lane_early.log,signoff run signoff/spindle_lane.toml --early $(CI_LANE_DEF) --out $(CI_OUT)/lane_early)

ci-early-top: | $(BUILD)
	$(MAKE) --no-print-directory synth-spindle_top
	$(call run_check,$(CI_OUT)/top_early.log,signoff run signoff/spindle_top.toml --early $(BUILD)/spindle_top/synth/spindle_top.v --out $(CI_OUT)/top_early)

# Floorplan and scan targets of the placed lane
ci-floorplan-lane: | $(BUILD)
	$(call run_check,$(CI_OUT)/floorplan_lane.log,LEVEL=spindle_lane PLACED_DEF=$(CI_LANE_DEF) $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl)

# Both checks must fail on the broken inputs under tests/cases.
ci-check-faults: | $(BUILD)
	@mkdir -p $(CI_OUT)/faults
	tclsh tests/cases/floorplan_fault.tcl $(CI_LANE_DEF) $(CI_OUT)/faults/spindle_lane.def
	$(call expect_failure,$(CI_OUT)/faults/floorplan.log,LEVEL=spindle_lane PLACED_DEF=$(CI_OUT)/faults/spindle_lane.def PENDING_FILE=/dev/null $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl,"^FAIL macro_orientation" "^FAIL pin_sides")
	$(call expect_failure,$(CI_OUT)/faults/placed_macro.log,LEVEL=spindle_lane PLACED_DEF=$(CI_OUT)/faults/spindle_lane.def $(OPENROAD_SCRIPT) scripts/check_placed.tcl,"^FAIL macros")
	$(call expect_failure,$(CI_OUT)/faults/placed_stray.log,LEVEL=spindle_lane PLACED_DEF=$(CI_LANE_DEF) PLACED_SDC=tests/cases/placed_stray_query.sdc $(OPENROAD_SCRIPT) scripts/check_placed.tcl,"^FAIL constraints")
	$(call expect_failure,$(CI_OUT)/faults/placed_budgets.log,LEVEL=spindle_lane PLACED_DEF=$(CI_LANE_DEF) PLACED_SDC=tests/cases/placed_no_budgets.sdc $(OPENROAD_SCRIPT) scripts/check_placed.tcl,"^FAIL check_setup")
