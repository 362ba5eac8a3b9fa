# Testbench of spindle_top in Verilator, as sign-off builds it, and in Poppy

BENCH_OUT = $(BUILD)/bench
BENCH_TESTS ?= workload valid_gaps ready_holds stripe_sizes flat_clipped random_stalls \
               framing apb core_reset apb_reset reset_sweep tail_backpressure \
               reset_flags stripe_skew_reset apb_reset_readback \
               both_resets_boundary stall_two_resets streams_restart drop_back_to_back
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 0.943
BENCH_THREADS ?= $(THREADS)
POPPY ?= poppy
VERILATOR ?= verilator

# The package first, then the rest of rtl/, the macro models and the bench.
# The clock gate cell is read from the kit's Verilog as a library, because
# sign-off makes its own from Liberty and no copy is kept here.
BENCH_RTL = $(RTL_DIR)/spindle_pkg.sv $(filter-out $(RTL_DIR)/spindle_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
BENCH_SOURCES = $(BENCH_RTL) model/fakeram7_64x256.sv model/fakeram7_256x256.sv \
                model/spindle_model.sv tb/spindle_scene.sv tb/spindle_tb.sv
BENCH_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench bench-verilator bench-poppy

bench: bench-verilator

# power_up_apart runs once for each of these seeds, which draw both the
# bench's choices and the design's power-up values
POWER_UP_SEEDS ?= 1 3 4 8 10 16 17 23

# bench_runs DIR,COMMAND,POWER-UP OPTIONS: runs every test, each with
# +period_ns last as sign-off gives it, and passes only if each log's own
# last line (Verilator's closing report aside) is BENCH PASS. COMMAND takes
# the simulator's seed from $seed: BENCH_SEED, or for power_up_apart each of
# POWER_UP_SEEDS, which then also goes to the bench with the options that
# give the design random power-up values. Verilator starts every register
# and memory from a random value drawn from its seed.
define bench_runs
	@failed=0; total=0; \
	for run in $(BENCH_TESTS) $(addprefix power_up_apart:,$(POWER_UP_SEEDS)); do \
	  test=$${run%%:*}; \
	  name=$$test; \
	  seed=$(BENCH_SEED); \
	  options=; \
	  if [ "$$run" != "$$test" ]; then \
	    seed=$${run#*:}; \
	    name=$${test}_$$seed; \
	    options="$(3) +seed=$$seed"; \
	  fi; \
	  log=$(1)/$$name.log; \
	  begin=$$(date +%s%N); \
	  status=0; \
	  $(2) $$options +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	  total=$$(( total + milliseconds )); \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    printf 'pass  %-22s %6d ms  %s\n' $$name $$milliseconds "$$(grep -h '^FIGURE' $$log | grep -v cycles | tr '\n' ' ')"; \
	  else \
	    printf 'FAIL  %-22s %6d ms  exit %d  %s\n' $$name $$milliseconds $$status $$log; \
	    grep -h -m 5 '^ERROR\|^MISMATCH' $$log || tail -n 3 $$log; \
	    failed=1; \
	  fi; \
	done; \
	echo "all runs: $$total ms"; \
	exit $$failed
endef

# The bench is rebuilt when a source's content or path changes, so a run
# with another RTL_DIR never reuses a build of the last one.
$(BENCH_OUT)/inputs.sha: FORCE | build
	$(call stamp,$(BENCH_SOURCES),)

$(BENCH_OUT)/verilator/Vspindle_tb: $(BENCH_OUT)/inputs.sha tools/bench.mk | build
	mkdir -p $(BENCH_OUT)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -j $(BENCH_THREADS) --top-module spindle_tb \
	  --x-initial unique --x-assign unique \
	  -Mdir $(BENCH_OUT)/verilator/obj -o ../Vspindle_tb -v $(BENCH_CELLS) $(BENCH_SOURCES) \
	  > $(BENCH_OUT)/verilator/build.log 2>&1 || { tail -20 $(BENCH_OUT)/verilator/build.log; exit 1; }

bench-verilator: $(BENCH_OUT)/verilator/Vspindle_tb
	$(call bench_runs,$(BENCH_OUT)/verilator,$(BENCH_OUT)/verilator/Vspindle_tb +verilator+rand+reset+2 +verilator+seed+$$seed,)

$(BENCH_OUT)/poppy/files.f: $(BENCH_OUT)/inputs.sha tools/bench.mk | build
	mkdir -p $(dir $@)
	printf '%s\n' -v $(BENCH_CELLS) $(abspath $(BENCH_SOURCES)) > $@

# Poppy's seed sets only that of $urandom, and in four states the design's
# registers start unknown. For power_up_apart the design runs in two states,
# whose random start values the seed then draws.
POPPY_POWER_UP = --two-state=random --two-state-module spindle_top

bench-poppy: $(BENCH_OUT)/poppy/files.f
	$(call bench_runs,$(BENCH_OUT)/poppy,$(POPPY) sim -f $< --top spindle_tb --seed $$seed --threads 1 --build-threads $(BENCH_THREADS),$(POPPY_POWER_UP))

# Design assertions on broken RTL: each copy that tests/cases/assertion_faults.py
# writes has one fault, and the bench run named for it must fail on that
# fault's assertion. The runs are in Poppy, whose report names the scope.
BENCH_FAULTS_OUT = $(BENCH_OUT)/faults
PYTHON ?= python3

.PHONY: bench-faults

bench-faults: $(BENCH_OUT)/poppy/files.f
	@mkdir -p $(BENCH_FAULTS_OUT)
	$(PYTHON) tests/cases/assertion_faults.py $(RTL_DIR) $(BENCH_FAULTS_OUT)/rtl
	@failed=0; \
	while read -r fault test scope; do \
	  log=$(BENCH_FAULTS_OUT)/$$fault.log; \
	  scope=spindle_tb.dut.$$scope; \
	  sed "s#^$(abspath $(RTL_DIR))/#$(abspath $(BENCH_FAULTS_OUT))/rtl/$$fault/#" $< > $(BENCH_FAULTS_OUT)/$$fault.f; \
	  status=0; \
	  $(POPPY) sim -f $(BENCH_FAULTS_OUT)/$$fault.f --top spindle_tb --seed $(BENCH_SEED) --threads 1 \
	    --build-threads $(BENCH_THREADS) +test=$$test +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1 || status=$$?; \
	  fired=$$(awk -v scope=$$scope '$$1 == "Time:" && $$NF == scope' $$log | wc -l); \
	  first=$$(awk -v scope=$$scope '$$1 == "Time:" && $$NF == scope {print $$2; exit}' $$log); \
	  others=$$(awk -v scope=$$scope '$$1 == "Time:" && $$NF != scope {print $$NF}' $$log | sort -u | tr '\n' ' '); \
	  if [ $$status -ne 0 ] && [ $$fired -gt 0 ]; then \
	    printf 'PASS  %-26s %-12s %s fails %d times, first at %s ps%s\n' $$fault $$test $$scope $$fired $$first \
	      "$${others:+; also $$others}"; \
	  else \
	    printf 'FAIL  %-26s %-12s exit %d, %s never fails: %s\n' $$fault $$test $$status $$scope $$log; \
	    failed=1; \
	  fi; \
	done < <($(PYTHON) tests/cases/assertion_faults.py --list); \
	exit $$failed

# Workload activity for the hand-off's IR reports: the bench built apart
# with a SAIF dump of the design, run once on the workload
ACTIVITY_OUT = $(BUILD)/activity
WORKLOAD_SAIF = $(ACTIVITY_OUT)/workload.saif
ACTIVITY_THREADS ?= 4

$(ACTIVITY_OUT)/Vspindle_tb: $(BENCH_SOURCES) tb/spindle_activity.sv tools/bench.mk | build
	mkdir -p $(ACTIVITY_OUT)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(ACTIVITY_THREADS) --top-module spindle_tb \
	  --x-initial unique --x-assign unique --trace-saif --trace-underscore \
	  -Mdir $(ACTIVITY_OUT)/obj -o ../Vspindle_tb -v $(BENCH_CELLS) $(BENCH_SOURCES) tb/spindle_activity.sv \
	  > $(ACTIVITY_OUT)/build.log 2>&1 || { tail -20 $(ACTIVITY_OUT)/build.log; exit 1; }

$(WORKLOAD_SAIF): $(ACTIVITY_OUT)/Vspindle_tb
	rm -f $@ $@.next
	$< +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) +test=workload +period_ns=$(BENCH_PERIOD_NS) \
	  +activity=$@.next > $(ACTIVITY_OUT)/workload.log 2>&1 || { tail -20 $(ACTIVITY_OUT)/workload.log; exit 1; }
	test "$$(grep -v '^- ' $(ACTIVITY_OUT)/workload.log | tail -n 1)" = "BENCH PASS"
	grep '^FIGURE' $(ACTIVITY_OUT)/workload.log
	mv $@.next $@

# The same run at the 1.2 GHz grade's period
GRADE_PERIOD_NS ?= 0.833
WORKLOAD_SAIF_GRADE = $(ACTIVITY_OUT)/workload_grade.saif

$(WORKLOAD_SAIF_GRADE): $(ACTIVITY_OUT)/Vspindle_tb
	rm -f $@ $@.next
	$< +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) +test=workload +period_ns=$(GRADE_PERIOD_NS) \
	  +activity=$@.next > $(ACTIVITY_OUT)/workload_grade.log 2>&1 || { tail -20 $(ACTIVITY_OUT)/workload_grade.log; exit 1; }
	test "$$(grep -v '^- ' $(ACTIVITY_OUT)/workload_grade.log | tail -n 1)" = "BENCH PASS"
	grep '^FIGURE' $(ACTIVITY_OUT)/workload_grade.log
	mv $@.next $@
