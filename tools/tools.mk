# Synthesis, layout and equivalence commands, included by the Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# The flow's OpenROAD steps run on laypnr, which takes OpenROAD's command
# line and Tcl. Where it is missing the flow stops rather than fall back on
# another OpenROAD.
export OPENROAD_EXE ?= $(or $(shell command -v laypnr),laypnr-is-not-installed)

# synthesize LEVEL,OUT_DIR,SDC,RTL_FILES,BLACKBOXES,LIBS
# The signoff folder is readable to the SDC for its port budget helper.
define synthesize
	rm -rf $(2)/stages $(2)/reference
	mkdir -p $(2)/reference
	SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(2)) SYNTH_SDC=$(abspath $(3)) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_FILES="$(abspath $(4))" \
	SYNTH_BLACKBOXES="$(5)" SYNTH_LIBS="$(6)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) --run-record $(2)/synth_run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
endef

SYNTH_EFFORT ?= medium

# Flops without a scan twin are barred, so that every flop but the
# asynchronous reset synchronizers can become an SDFH scan flop.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*

# job templates, one for each level and netlist (synth or placed)
equivalence_job = tools/eqcheck/$(1).$(2).yaml
REFERENCE_SCRIPT := tools/reference.tcl

# The tree builder's own bounds on skew and on clock pin slew, from the
# level's CTS_MAX_SKEW and CTS_MAX_SLEW (ps), go to the flow's CTS_ARGS.
LAYOUT_TOOL_VARS = CTS_ARGS='-max_skew $$(CTS_MAX_SKEW) -max_slew $$(CTS_MAX_SLEW)'

# view_session CORNER,LIBERTY_CORNER[,BUILD_NAME] writes the lane's Liberty
# of one corner, and its abstract LEF with the slow one, in a session of
# their own
view_session = LEVEL_DIR=$(abspath $(BUILD))/$(or $(3),spindle_lane) VIEW_CORNER=$(1) VIEW_LIBS="$(call corner_libs,$(2),$(3))" \
  $(OPENROAD_EXE) -no_init -threads $(BACKEND_THREADS) -exit flow/spindle_lane/views.tcl

# equivalence LEVEL,WORK_DIR,REFERENCE,NETLIST,STAGES,LIBS,TEMPLATE
# eqcheck refuses paths through links and inputs in its working folder, so
# the job runs in the real folder with its inputs one level below.
define equivalence
	rm -rf $(2)
	mkdir -p $(2)/inputs
	cp $(3) $(3).boxes $(4) $(2)/inputs/
	cp -r $(5) $(2)/inputs/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@REFERENCE@|$(notdir $(3))|g' -e 's|@NETLIST@|$(notdir $(4))|g' \
	    -e "s|@LIBS@|$(foreach lib,$(6),'$(lib)',)|" -e 's|,]|]|' -e 's|@THREADS@|$(THREADS)|' \
	    $(7) > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -5 eqcheck.out; exit 1; }
	grep -h "Verdict" $(2)/eqcheck.out
endef

# reference_without LEVEL,OUT,RTL_FILES,BLACKBOXES,PORTS,LIBS
define reference_without
	mkdir -p $(dir $(2))
	SYNTH_TOP=$(1) SYNTH_FILES="$(abspath $(3))" SYNTH_BLACKBOXES="$(4)" SYNTH_LIBS="$(6)" \
	REMOVED_PORTS="$(5)" REFERENCE=$(abspath $(2)) \
	$(GATESYN) $(REFERENCE_SCRIPT) > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

tool-versions:
	@$(GATESYN) --version
	@$(OPENROAD_EXE) -version
	@$(EQCHECK) --version
	@poppy --version
