# ------------------------------------------------------------------------------
# Makefile : build, layout and checks of veq
# ------------------------------------------------------------------------------

BUILD   ?= build
PYTHON  ?= python3
SIGNOFF ?= signoff

RTL_FILES    := rtl/veq_arith_pkg.sv $(filter-out rtl/veq_arith_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard sim/*.v))
BENCH_FILES  := $(sort $(wildcard tb/*.sv))

include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk
-include flow/eco_r2.mk
-include flow/spares_r2s.mk
-include flow/eco_r3.mk
-include flow/metal_r3.mk
-include flow/veq_lp.mk
-include flow/veq_lp_checks.mk
-include flow/veq1.mk
-include flow/veq1_checks.mk
-include flow/veqf.mk
-include flow/veqf_checks.mk
-include flow/mac_nets.mk

.PHONY: all synth model-test unit-test cases bench function early layout-checks equiv equiv-final signoff ci clean FORCE
.PHONY: four-state four-state-netlist scan-shift check-clocks check-clocks-cts

all: gds views

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp changes only when the content of its inputs changes, so steps don't rerun on a fresh checkout's dates.
$(BUILD)/stamps/synth.sha: FORCE
	@mkdir -p $(BUILD)/stamps && echo "LANES=$(LANES)" > $(BUILD)/stamps/synth.parameters
	@$(PYTHON) scripts/stamp.py $@ $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk \
	    $(BUILD)/stamps/synth.parameters

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# LANES=1 synthesizes the one-lane size. Empty keeps the RTL's own value, which the layout takes.
LANES ?=

synth: $(BUILD)/synth/veq.v

$(BUILD)/synth/veq.v: $(BUILD)/stamps/synth.sha
	$(run_synthesis)

# ------------------------------------------------------------------------------
# Model, unit benches and the block bench
# ------------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model

unit-test:
	$(PYTHON) -m pytest -q tests/unit/datapath
	sh tests/unit/rls/run.sh
	$(PYTHON) tests/unit/slicer/run.py
	$(MAKE) -C tests/unit/ahb run mutant

cases:
	$(PYTHON) tests/cases/generate.py

bench:
	$(SIGNOFF) run signoff/veq.toml --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	$(SIGNOFF) run signoff/veq.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(BUILD)/signoff/function

clean:
	rm -rf $(BUILD)/*

FORCE:

# ------------------------------------------------------------------------------
# Equivalence, early sign-off, layout checks and continuous integration
# ------------------------------------------------------------------------------

EQUIV_DIR = $(realpath $(BUILD))/equiv

equiv: $(BUILD)/synth/veq.v
	$(call run_equivalence,$(BUILD)/synth/veq.v)

# The routed netlist carries the scan chains, so its scan outputs are taken off before the proof.
equiv-final: finish
	$(PYTHON) scripts/drop_ports.py $(BUILD)/flow/final.v $(BUILD)/flow/final_noscan.v scan_out
	$(call run_equivalence,$(BUILD)/flow/final_noscan.v,scan_out)

early: $(BUILD)/flow/3_place.def
	$(SIGNOFF) run signoff/veq.toml --early $(BUILD)/flow/3_place.def --out $(BUILD)/signoff/early

layout-checks: finish
	$(SIGNOFF) run signoff/veq.toml --only placement,macros,grid,routing,constrained,sdc,exceptions,slack \
	    -j $(THREADS) --out $(BUILD)/signoff/layout

# The whole sign-off of release 1.0, the revision 2 ECO, the spare base, the revision 3 metal ECO, veq1, veqf and
# the low-power build, each followed by the project's own checks;
# every step runs, and any failure fails the target. SIGNOFF_FLAGS=--record rewrites runs/signoff.csv from
# the runs' figures. The views' manifests are written again after the runs, so that they name them.
SIGNOFF_FLAGS ?=

signoff: gds views eco-r2
	@failed=0; \
	$(SIGNOFF) run signoff/veq.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/veq || failed=1; \
	$(MAKE) --no-print-directory views || failed=1; \
	for check in check-floorplan check-clocks check-lef scan-shift four-state four-state-netlist; do \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	$(MAKE) --no-print-directory signoff-r2 || failed=1; \
	$(MAKE) --no-print-directory signoff-r2s || failed=1; \
	$(MAKE) --no-print-directory signoff-r3 || failed=1; \
	$(MAKE) --no-print-directory signoff-veq1 || failed=1; \
	$(MAKE) --no-print-directory signoff-veqf || failed=1; \
	$(MAKE) --no-print-directory signoff-lp || failed=1; \
	test $$failed -eq 0

CI_STEPS := model-test synth place check-floorplan check-floorplan-pins-bad early finish \
            layout-checks equiv-final check-lef check-lef-blocked constant-registers-planted mac-nets-bad \
            eco-r2 check-floorplan-r2 scan-shift-r2 frozen-r2 equiv-r2 \
            spares-r2s check-floorplan-r2s check-spares-r2s check-spares-r2s-bad scan-shift-r2s frozen-r2s equiv-r2s \
            metal-r3 metal-plan-r3-bad check-base-r3 check-base-r3-bad scan-shift-r3 frozen-r3 equiv-r3

# veq1 runs beside the other two levels, at a thread count of its own, once the shared revision 2 copy and
# the one-lane vectors are written.
CI_STEPS_VEQ1   := model-test-r2 unit-test-r2 function-r2 model-test-r3 unit-test-r3 function-r3 probe-r3 function-veq1 synth-veq1 place-veq1 check-floorplan-veq1 check-floorplan-veq1-bad early-veq1 \
                   finish-veq1 equiv-veq1
CI_THREADS_VEQ1 ?= 6

# veqf runs in a third lane beside them, followed by the unit benches and the bench with mutants of veq,
# which the first lane no longer has time for. The veqf layout stages keep the thread count of their settings.
CI_STEPS_VEQF   := function-veqf unit-test-veqf unit-fault-veqf synth-veqf place-veqf check-floorplan-veqf \
                   check-floorplan-veqf-bad early-veqf finish-veqf equiv-veqf unit-test function
CI_THREADS_VEQF ?= 4

CI_STEPS_LP     := unit-test-lp unit-fault-lp lp-synth place-lp check-floorplan-lp early-lp spares-lp equiv-lp \
                   check-gate-enables-lp check-gate-enables-lp-planted
CI_THREADS_LP   ?= 4

.PHONY: ci-steps

ci:
	@mkdir -p $(BUILD)/ci; \
	$(MAKE) --no-print-directory r2-sources r3-sources lp-sources cases-veq1 veqf-sources > $(BUILD)/ci/sources.log 2>&1 \
	    || { cat $(BUILD)/ci/sources.log; \
	         echo "ci: the revision 2, 3 or low-power copy, the one-lane vectors or the veqf copy FAILED"; exit 1; }; \
	$(MAKE) --no-print-directory ci-steps CI_NAME=veq1 CI_LIST="$(CI_STEPS_VEQ1)" THREADS=$(CI_THREADS_VEQ1) \
	    > $(BUILD)/ci/veq1.log 2>&1 & veq1=$$!; \
	$(MAKE) --no-print-directory ci-steps CI_NAME=veqf CI_LIST="$(CI_STEPS_VEQF)" THREADS=$(CI_THREADS_VEQF) \
	    > $(BUILD)/ci/veqf.log 2>&1 & veqf=$$!; \
	$(MAKE) --no-print-directory ci-steps CI_NAME=veq-lp CI_LIST="$(CI_STEPS_LP)" THREADS=$(CI_THREADS_LP) \
	    > $(BUILD)/ci/lp.log 2>&1 & lp=$$!; \
	$(MAKE) --no-print-directory ci-steps CI_NAME=veq CI_LIST="$(CI_STEPS)"; first=$$?; \
	wait $$veq1; second=$$?; \
	wait $$veqf; third=$$?; \
	wait $$lp; fourth=$$?; \
	cat $(BUILD)/ci/veq1.log $(BUILD)/ci/veqf.log $(BUILD)/ci/lp.log; \
	test $$first -eq 0 && test $$second -eq 0 && test $$third -eq 0 && test $$fourth -eq 0

# One list of steps, each run whatever the others gave
ci-steps:
	@passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_LIST); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci $(CI_NAME): $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

CHECK_OUT    = $(BUILD)/checks
NETLIST_SIM  = $(CHECK_OUT)/four_state_netlist
SCAN_OUT     = $(CHECK_OUT)/scan
CLOCK_OUT    = $(CHECK_OUT)/clocks

four-state:
	$(call run_four_state,$(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS),core_reset,5,$(CHECK_OUT)/four_state)

# A layout run can rewrite the routed files at any time, so each check below works on its own copy.
four-state-netlist:
	rm -rf $(NETLIST_SIM) && mkdir -p $(NETLIST_SIM)
	cp $(FLOW_OUT)/final.v $(NETLIST_SIM)/veq.v
	$(PYTHON) scripts/scan_shift.py --models-only --out $(NETLIST_SIM)
	$(call run_four_state,$(NETLIST_SIM)/cell_models.v $(MACRO_MODELS) $(NETLIST_SIM)/veq.v,core_reset,5,$(NETLIST_SIM))

scan-shift:
	rm -rf $(SCAN_OUT) && mkdir -p $(SCAN_OUT)
	cp $(FLOW_OUT)/final.v $(SCAN_OUT)/veq.v
	cp $(FLOW_OUT)/logs/3_place.log $(SCAN_OUT)/place.log
	$(call run_scan_shift,$(SCAN_OUT)/veq.v,$(SCAN_OUT)/place.log,$(SCAN_OUT))

check-clocks:
	rm -rf $(CLOCK_OUT) && mkdir -p $(CLOCK_OUT)
	cp $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.slow.spef $(FLOW_OUT)/final.typical.spef \
	    $(FLOW_OUT)/final.fast.spef $(CLOCK_OUT)/
	$(call run_clock_report,slow,$(CLOCK_OUT)/final.odb,$(CLOCK_OUT)/final.slow.spef,$(CLOCK_OUT)/slow.txt)
	$(call run_clock_report,typical,$(CLOCK_OUT)/final.odb,$(CLOCK_OUT)/final.typical.spef,$(CLOCK_OUT)/typical.txt)
	$(call run_clock_report,fast,$(CLOCK_OUT)/final.odb,$(CLOCK_OUT)/final.fast.spef,$(CLOCK_OUT)/fast.txt)
	$(PYTHON) scripts/check_clocks.py \
	    $(CLOCK_OUT)/slow.txt $(CLOCK_OUT)/typical.txt $(CLOCK_OUT)/fast.txt

# A copy of the placed DEF with scan_en one M5 track (0.048 um) west of scan_in[8] must fail the floorplan
# check on the pin spacing, and on nothing else.
PINS_BAD_OUT = $(CHECK_OUT)/floorplan_pins

.PHONY: check-floorplan-pins-bad

check-floorplan-pins-bad: $(FLOW_OUT)/3_place.odb
	mkdir -p $(PINS_BAD_OUT)
	awk 'FNR == NR { if ($$1 == "UNITS") track = int(0.048 * $$4 + 0.5); \
	        if ($$2 == "scan_in[8]" && $$4 == "NET") near = 1; \
	        else if (near && $$2 == "FIXED") { x = $$4 - track; near = 0 }; next } \
	    $$2 == "scan_en" && $$4 == "NET" { moving = 1 } \
	    moving && $$2 == "FIXED" { sub(/\( -?[0-9]+ /, "( " x " "); moving = 0 } \
	    { print }' $(FLOW_OUT)/3_place.def $(FLOW_OUT)/3_place.def > $(PINS_BAD_OUT)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(FLOW_OUT)/1_floorplan.def \
	    --placed $(PINS_BAD_OUT)/3_place.def > $(PINS_BAD_OUT)/check.txt; status=$$?; \
	    cat $(PINS_BAD_OUT)/check.txt; \
	    test $$status -eq 1 && grep -q '^1 failed$$' $(PINS_BAD_OUT)/check.txt \
	    && grep -q '^FAIL  pin spacing .* least 0\.048 um (scan_en and scan_in\[8\], south edge, M5)' \
	        $(PINS_BAD_OUT)/check.txt \
	    && echo "check-floorplan-pins-bad: the check fails on the pin spacing, as it must"

# The same check on the clock-tree stage, with placement parasitics, to judge a tree before routing
check-clocks-cts: $(FLOW_OUT)/4_cts.odb
	rm -rf $(CLOCK_OUT)-cts && mkdir -p $(CLOCK_OUT)-cts
	cp $(FLOW_OUT)/4_cts.odb $(CLOCK_OUT)-cts/
	$(call run_clock_report,slow,$(CLOCK_OUT)-cts/4_cts.odb,placement,$(CLOCK_OUT)-cts/slow.txt)
	$(call run_clock_report,typical,$(CLOCK_OUT)-cts/4_cts.odb,placement,$(CLOCK_OUT)-cts/typical.txt)
	$(call run_clock_report,fast,$(CLOCK_OUT)-cts/4_cts.odb,placement,$(CLOCK_OUT)-cts/fast.txt)
	$(PYTHON) scripts/check_clocks.py \
	    $(CLOCK_OUT)-cts/slow.txt $(CLOCK_OUT)-cts/typical.txt $(CLOCK_OUT)-cts/fast.txt

# ------------------------------------------------------------------------------
# Registers with a constant next state
# ------------------------------------------------------------------------------

# Each level's list is written beside the others. The planted case must give its one register, once through
# the BDD and once through the SAT solver alone.
CONSTANT_OUT     = $(CHECK_OUT)/constant_registers
CONSTANT_QUERY   = $(PYTHON) scripts/constant_registers.py --liberty $(SS_LIBS)
CONSTANT_PLANTED = tests/cases/constant_register.v

.PHONY: constant-registers constant-registers-planted

constant-registers: $(BUILD)/synth/veq.v $(R2_SYNTH)/veq.v $(V1_SYNTH)/veq1.v $(VF_SYNTH)/veqf.v
	mkdir -p $(CONSTANT_OUT)
	$(CONSTANT_QUERY) --netlist $(BUILD)/synth/veq.v --out $(CONSTANT_OUT)/veq.txt
	$(CONSTANT_QUERY) --netlist $(R2_SYNTH)/veq.v --out $(CONSTANT_OUT)/veq-r2.txt
	$(CONSTANT_QUERY) --netlist $(V1_SYNTH)/veq1.v --out $(CONSTANT_OUT)/veq1.txt
	$(CONSTANT_QUERY) --netlist $(VF_SYNTH)/veqf.v --out $(CONSTANT_OUT)/veqf.txt

constant-registers-planted:
	mkdir -p $(CONSTANT_OUT)
	for limit in 200000 1; do \
	    $(CONSTANT_QUERY) --netlist $(CONSTANT_PLANTED) --node-limit $$limit \
	        --out $(CONSTANT_OUT)/planted_$$limit.txt || exit 1; \
	    test "$$(grep -v '^#' $(CONSTANT_OUT)/planted_$$limit.txt)" = \
	        "$$(printf '%-62s %-26s %-6s %s' 'kept[0]' DFFHQNx1_ASAP7_75t_L D=0 'hold or load')" || exit 1; \
	done
	@echo "constant-registers-planted: kept[0] found alone, as it must be"
