# ------------------------------------------------------------------------------
# tools.mk : tool commands of the build
# ------------------------------------------------------------------------------
# The rest of the build names steps, not tools. A change of tools is made here.

THREADS ?= 8

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

SYNTH_TOOL := gatesyn
PNR        := laypnr -exit -no_splash -threads $(THREADS)
SIMULATOR  := poppy
EQUIV_TOOL := eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# tools/synth.tcl reads the file list, the functional SDC (which sources the sign-off helper) and writes
# $(BUILD)/synth/veq.v, results.txt, paths.txt and the stages for the equivalence check.
define run_synthesis
	rm -rf $(BUILD)/synth/stages
	mkdir -p $(BUILD)/synth
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.txt
	$(SYNTH_TOOL) tools/synth.tcl $(BUILD)/synth $(BUILD)/synth/files.txt constraints/func.sdc $(THREADS) \
	    > $(BUILD)/synth/synth.log 2>&1 || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(BUILD)/synth/synth.log | tail -3
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Four-state run of one bench test: $(1) = test name, $(2) = seed
define run_four_state
	mkdir -p $(BUILD)/sim
	printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_FILES) > $(BUILD)/sim/files.f
	$(SIMULATOR) sim -f $(BUILD)/sim/files.f --top veq_tb --seed $(2) +test=$(1) +period_ns=0.7407 \
	    > $(BUILD)/sim/$(1).log 2>&1; status=$$?; tail -5 $(BUILD)/sim/$(1).log; exit $$status
endef
