# ------------------------------------------------------------------------------
# tools.mk : tool commands of the build
# ------------------------------------------------------------------------------
# The rest of the build names steps, not tools. A change of tools is made here.

THREADS ?= 8
comma   := ,
empty   :=
space   := $(empty) $(empty)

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

# tools/synth.tcl reads the file list, the functional SDC (which sources the sign-off procedures) and writes
# $(BUILD)/synth/veq.v, results.txt, paths.txt and the stages for the equivalence check. A set LANES is
# passed on as the top's size parameter.
define run_synthesis
	$(call synthesize_into,$(BUILD)/synth,$(RTL_FILES),$(LANES))
endef

# Synthesis into a folder: $(1) = output folder, $(2) = RTL files, $(3) = LANES or empty, $(4) = top, veq
# if empty, $(5) = functional constraints, constraints/func.sdc if empty, $(6) = goal, balanced if empty.
# The netlist is written as $(1)/TOP.v.
define synthesize_into
	rm -rf $(1)/stages
	mkdir -p $(1)
	printf '%s\n' $(2) > $(1)/files.txt
	SYNTH_TOP=$(4) SYNTH_GOAL=$(6) $(SYNTH_TOOL) tools/synth.tcl $(1) $(1)/files.txt $(or $(5),constraints/func.sdc) \
	    $(THREADS) $(3) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(1)/synth.log | tail -3
endef

# veq-lp and veq1 sit near the 63 % bound of starting utilization in their frozen cores, and a few lines of
# RTL moved veq-lp between 62.7 and 63.4 %, because gatesyn draws its cells anew for each text (by some 2 %
# either way). They are built with -goal area, which also builds balanced and keeps the better: on the RTL of
# release 1.10 it kept area, 0.6 % smaller for veq-lp and 1.1 % for veq1, and a shorter miss of the clock by
# its estimate. veqf keeps the balanced goal for its 666.6 ps clock.
SYNTH_GOAL_AREA := area

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_THREADS ?= 4

# Four-state run of one bench test: $(1) = design files, $(2) = test name, $(3) = seed, $(4) = output folder.
# The bench's own verdict line decides, because the simulator can end without error on a failed run.
define run_four_state
	$(call run_four_state_bench,$(1),$(2),$(3),$(4),$(BENCH_FILES))
endef

# Scan shift through every chain of a netlist: $(1) = netlist, $(2) = log with the chain record,
# $(3) = output folder
define run_scan_shift
	$(PYTHON) scripts/scan_shift.py --netlist $(1) --record $(2) --out $(3) --memory-models $(MACRO_MODELS) \
	    --simulate "$(SIMULATOR) sim -f FILES --top TOP --seed 1 --threads $(SIM_THREADS)"
endef

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

# Register clock arrivals and slews of a routed database at one corner: $(1) = corner, $(2) = database,
# $(3) = parasitics, $(4) = report. The stage scripts write into FLOW_DIR, which is kept off the layout's.
define run_clock_report
	CLOCK_CORNER=$(1) CLOCK_DB=$(2) CLOCK_SPEF=$(3) CLOCK_REPORT=$(4) FLOW_DIR=$(dir $(4))stage \
	    $(PNR) scripts/clock_report.tcl > $(basename $(4)).log 2>&1 || { tail -20 $(basename $(4)).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

SS_LIBS := $(foreach vt,LVT SLVT,$(wildcard $(foreach group,AO INVBUF OA SIMPLE,\
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*.lib.gz)) \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
           $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
           $(foreach macro,fakeram7_256x32 fakeregfile_128x64 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# The checker refuses paths through links and inputs in its working folder, so it runs in the real build
# folder with its inputs one level below. $(1) = netlist to prove against the RTL, $(2) = output ports that
# the netlist has dropped (the scan outputs of a stitched netlist).
define run_equivalence
	$(call prove_against_rtl,$(1),$(2),$(BUILD)/synth,$(RTL_FILES),$(EQUIV_DIR))
endef

# ------------------------------------------------------------------------------
# Revision 2 ECO
# ------------------------------------------------------------------------------

# Functional patch that turns routed database $(1) into netlist $(2), written to $(3). The layout tool's
# netlist update pairs registers by name and proves which nets of the database the new logic can reuse.
define extract_eco_patch
	mkdir -p $(dir $(3))
	ECO_START=$(1) ECO_NETLIST=$(2) ECO_PATCH=$(3) FLOW_DIR=$(dir $(3))patch_work \
	    $(PNR) tools/eco_patch.tcl > $(basename $(3)).log 2>&1 || { tail -30 $(basename $(3)).log; exit 1; }
	grep -E '^eco patch|ECO-002[023]' $(basename $(3)).log
endef

# Defines in the simulator's file-list form: $(1) = NAME=VALUE words
sim_defines = $(addprefix +define+,$(1))

# Simulator command of a bench run with a probe as a second top: $(1) = probe top. FILES stands for the file
# list, which the calling script writes.
sim_with_probe = $(SIMULATOR) sim -f FILES --top veq_tb --top $(1) --seed 1 --threads $(SIM_THREADS)

# Four-state run of one bench test with another bench: $(1) = design files, $(2) = test name, $(3) = seed,
# $(4) = output folder, $(5) = bench files, $(6) = further plusargs
define run_four_state_bench
	mkdir -p $(4)
	printf '%s\n' $(1) $(5) > $(4)/files.f
	$(SIMULATOR) sim -f $(4)/files.f --top veq_tb --seed $(3) --threads $(SIM_THREADS) \
	    +test=$(2) +seed=$(3) $(6) +period_ns=0.7407 > $(4)/$(2).log 2>&1; status=$$?; \
	    grep -E '^(NOTE   [0-9]+ outputs|FIGURE|BENCH)' $(4)/$(2).log; \
	    test $$status -eq 0 && test "$$(grep -c '^BENCH PASS$$' $(4)/$(2).log)" -eq 1 \
	    && ! grep -q 'BENCH FAIL' $(4)/$(2).log
endef

# Equivalence of a netlist with other RTL: $(1) = netlist, $(2) = dropped output ports, $(3) = synthesis
# folder of that RTL (for its stages), $(4) = RTL files, $(5) = real working folder, $(6) = top, veq if empty
define prove_against_rtl
	rm -rf $(5) && mkdir -p $(5)/in
	cp $(1) $(5)/in/net.v
	cp -r $(3)/stages $(5)/in/stages
	$(SYNTH_TOOL) ref --top $(or $(6),veq) $(addprefix --lib ,$(SS_LIBS)) --findings $(5)/in/findings.txt \
	    $(addprefix --remove-port ,$(2)) -o $(5)/in/ref.v $(4) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(or $(6),veq)'"; \
	  echo "verilog_design2_top: '$(or $(6),veq)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SS_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L', 'FILLERxp5_ASAP7_75t_L', 'DECAPx1_ASAP7_75t_L', 'DECAPx2_ASAP7_75t_L', 'DECAPx4_ASAP7_75t_L', 'DECAPx6_ASAP7_75t_L', 'DECAPx10_ASAP7_75t_L']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1500"; } > $(5)/job.yaml
	cd $(5) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	    grep -E 'Verdict' $(5)/equiv.log | tail -1; exit $$status
endef
