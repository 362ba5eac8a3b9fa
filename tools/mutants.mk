# Equivalence of surviving mutants with the RTL, included by the Makefile
#
# make mutant-proofs builds each mutant of tests/cases/mutants/ as a netlist
# and runs two jobs: the netlist against the mutated RTL, and the netlist
# against the unchanged RTL after a reset. Only exit 0 of both is a pass; an
# undecided job (exit 2) fails. make mutant-proofs-fault runs a mutant that
# changes an output, and passes only if its proof ends NOT-EQUIVALENT.

MUTANT_PROOFS_OUT = $(BUILD)/mutant_proofs
MUTANT_CASES = tests/cases/mutants
MUTANT_PROOF_LIBS = $(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))
proof_libs = $(MUTANT_PROOF_LIBS) $(foreach macro,$(proof_macros.$*),$(LIB_DIR)/$(macro).lib)
MUTANT_PROOF_BUDGET ?= 600

MUTANT_PROOFS := join_row_in_tail join_tail_go ctrl_contrast_bottom

# Whole-lane cases, still undecided after 900 s on one thread
MUTANT_PROOFS_OPEN := band_edge_hold ctrl_real_level2 ctrl_tail_every_cycle

LANE_PROOF_FILES := rtl/spindle_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/spindle_lane.sv \
                    rtl/sram_64x256.sv

proof_top.join_row_in_tail := top_join
proof_files.join_row_in_tail := rtl/spindle_pkg.sv rtl/top_join.sv
proof_reset.join_row_in_tail := {rst_n: 0}

proof_top.join_tail_go := join_lane_ctrl
proof_files.join_tail_go := rtl/spindle_pkg.sv rtl/top_join.sv rtl/lane_ctrl.sv $(MUTANT_CASES)/join_lane_ctrl.sv
proof_reset.join_tail_go := {rst_n: 0, lane_rst_n: 0}

# a mutant that the bench catches, which the proof must refute
proof_top.join_row_counted := top_join
proof_files.join_row_counted := rtl/spindle_pkg.sv rtl/top_join.sv
proof_reset.join_row_counted := {rst_n: 0}

proof_top.ctrl_contrast_bottom := ctrl_rows_nonzero
proof_files.ctrl_contrast_bottom := rtl/spindle_pkg.sv rtl/lane_ctrl.sv $(MUTANT_CASES)/ctrl_rows_nonzero.sv
proof_reset.ctrl_contrast_bottom := {rst_n: 0}

# Whole lanes, in functional mode, with the macros compared at their pins.
# Datapath registers have no reset, so the unchanged lane may take their
# values after the reset, as it does from any power-up.
proof_top.band_edge_hold := spindle_lane
proof_files.band_edge_hold := $(LANE_PROOF_FILES)
proof_reset.band_edge_hold := {rst_n: 0}
proof_macros.band_edge_hold := fakeram7_64x256

proof_top.ctrl_real_level2 := join_lane
proof_files.ctrl_real_level2 := $(LANE_PROOF_FILES) rtl/top_join.sv $(MUTANT_CASES)/join_lane.sv
proof_reset.ctrl_real_level2 := {rst_n: 0, lane_rst_n: 0}
proof_macros.ctrl_real_level2 := fakeram7_64x256

proof_top.ctrl_tail_every_cycle := join_lane
proof_files.ctrl_tail_every_cycle := $(proof_files.ctrl_real_level2)
proof_reset.ctrl_tail_every_cycle := $(proof_reset.ctrl_real_level2)
proof_macros.ctrl_tail_every_cycle := fakeram7_64x256

# mutant_job FILE,GOLDEN: a job file with the netlist as the candidate. The
# netlist is held to the mutated RTL as the flow's own equivalence holds a
# netlist, and to the unchanged RTL from a reset.
define mutant_job
	{ echo "input_paths:"; \
	  echo "  - ['inputs/$(2).v', 'inputs/$(2).v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/$(2).v.boxes']"; \
	  echo "verilog_design1_top: $(proof_top.$*)"; \
	  echo "verilog_design2_top: $(proof_top.$*)"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(proof_libs),'$(lib)'))]"; \
	  $(if $(proof_macros.$*),echo "constants: {scan_en: 0$(comma) test_mode: 0}";) \
	  $(if $(filter original,$(2)),echo "mode: reset"; echo "reset: $(proof_reset.$*)"; echo "reset_cycles: 2"; $(if $(proof_macros.$*),echo "unset_registers: chosen_after_reset";),echo "mode: replace";) \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_PROOF_BUDGET)"; \
	  echo "report_json: $(basename $(notdir $(1))).json"; \
	  echo "log_file: $(basename $(notdir $(1))).log"; } > $(1)
endef

comma := ,

.PHONY: mutant-proofs mutant-proofs-open mutant-proofs-fault

mutant-proofs: $(foreach proof,$(MUTANT_PROOFS),$(MUTANT_PROOFS_OUT)/$(proof)/proof.pass)
	@for proof in $(MUTANT_PROOFS); do grep -h Verdict $(MUTANT_PROOFS_OUT)/$$proof/run/*.out | sed "s/^/$$proof: /"; done

mutant-proofs-open: $(foreach proof,$(MUTANT_PROOFS_OPEN),$(MUTANT_PROOFS_OUT)/$(proof)/proof.pass)

mutant-proofs-fault:
	@status=0; $(MAKE) --no-print-directory $(MUTANT_PROOFS_OUT)/join_row_counted/proof.pass > /dev/null 2>&1 || status=$$?; \
	verdict=$$(grep -h Verdict $(MUTANT_PROOFS_OUT)/join_row_counted/run/proof.out 2>/dev/null); \
	echo "join_row_counted: $$verdict"; \
	test $$status -ne 0 && echo "$$verdict" | grep -q "NOT-EQUIVALENT (exit 1)"

# eqcheck refuses paths through links and inputs in its working folder, so
# each job runs in the real folder with its inputs one level below.
$(MUTANT_PROOFS_OUT)/%/proof.pass: $(MUTANT_CASES)/%.patch tools/mutants.mk tools/mutant_synth.tcl
	rm -rf $(MUTANT_PROOFS_OUT)/$*
	mkdir -p $(MUTANT_PROOFS_OUT)/$*/original $(MUTANT_PROOFS_OUT)/$*/mutant $(MUTANT_PROOFS_OUT)/$*/run/inputs
	cp --parents $(proof_files.$*) $(MUTANT_PROOFS_OUT)/$*/original/
	cp --parents $(proof_files.$*) $(MUTANT_PROOFS_OUT)/$*/mutant/
	patch -s -p1 -d $(MUTANT_PROOFS_OUT)/$*/mutant < $<
	cd $(MUTANT_PROOFS_OUT)/$* && for design in original mutant; do \
	  $(GATESYN) ref --top $(proof_top.$*) $(foreach lib,$(proof_libs),--lib $(lib)) \
	    -o run/inputs/$$design.v --findings run/inputs/$$design.found \
	    $(addprefix $$design/,$(proof_files.$*)) > $$design.ref.log 2>&1 || { tail -5 $$design.ref.log; exit 1; }; \
	done
	cd $(MUTANT_PROOFS_OUT)/$* && PROOF_LIBS="$(proof_libs)" PROOF_TOP=$(proof_top.$*) \
	  PROOF_FILES="$(addprefix mutant/,$(proof_files.$*))" PROOF_OUT=$$(realpath run/inputs) \
	  $(GATESYN) $(abspath tools/mutant_synth.tcl) > synth.log 2>&1 || { tail -5 synth.log; exit 1; }
	$(call mutant_job,$(MUTANT_PROOFS_OUT)/$*/run/netlist.yaml,mutant)
	$(call mutant_job,$(MUTANT_PROOFS_OUT)/$*/run/proof.yaml,original)
	cd $$(realpath $(MUTANT_PROOFS_OUT)/$*/run) && $(EQCHECK) --config netlist.yaml > netlist.out 2>&1 \
	  || { grep -h Verdict netlist.out; exit 1; }
	cd $$(realpath $(MUTANT_PROOFS_OUT)/$*/run) && $(EQCHECK) --config proof.yaml > proof.out 2>&1 \
	  || { grep -h Verdict proof.out; exit 1; }
	touch $@
