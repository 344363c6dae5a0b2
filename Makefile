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
-include flow/layout.mk
-include flow/sources.mk
-include flow/eco_r3.mk
-include flow/veq_lp.mk
-include flow/veq_lp_checks.mk
-include flow/veq1.mk
-include flow/veq1_checks.mk
-include flow/veqf.mk
-include flow/veqf_checks.mk
-include flow/mac_nets.mk

# The release 1.0 layout (flow.mk, backend.mk, veq_checks.mk), the ECO, spare and metal stages on it (eco_r2.mk,
# spares_r2s.mk, metal_r3.mk) and the veq-lp figures derived from release 1.5 (veq_lp_r3.mk) are left out,
# because their databases predate the mended RTL. They run at 8d4f83e (v1.6).

.PHONY: all views synth model-test unit-test unit-test-order unit-test-order-lp reset-paths cases bench function equiv \
        signoff ci clean FORCE four-state

.DEFAULT_GOAL := all

all: views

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

# The fade, noise and drift tests take about five minutes on one worker
MODEL_WORKERS ?= 3

model-test:
	$(PYTHON) -m pytest -q -n $(MODEL_WORKERS) model

unit-test:
	$(PYTHON) -m pytest -q tests/unit/datapath
	sh tests/unit/rls/run.sh
	$(PYTHON) tests/unit/slicer/run.py
	$(MAKE) -C tests/unit/ahb run mutant

# Kernel writes and re-initializations swept over the edges around a sample edge, on the revision 1 and
# veq-lp sources
unit-test-order:
	sh tests/unit/kernel_order/run.sh

unit-test-order-lp: $(LP_SRC)/applied
	OUT=$(realpath $(BUILD))/unit-kernel-order-lp sh tests/unit/kernel_order/run.sh $(LP_SRC)/rtl

# Endpoints of the asynchronously asserted core reset in the three macros, after the check's own cases
reset-paths: $(R2_SRC)/applied $(LP_SRC)/applied $(VF_SRC)/applied
	$(PYTHON) scripts/reset_paths.py --self-test
	for design in veq1/design.json veqf/design.json eco/lp/design.json; do \
	    $(PYTHON) scripts/reset_paths.py --design $$design || exit 1; \
	done

cases:
	$(PYTHON) tests/cases/generate.py
	$(PYTHON) tests/cases/generate_fade.py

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

# The whole sign-off of veq1, veqf and veq-lp, each followed by the project's own checks; every step runs,
# and any failure fails the target. SIGNOFF_FLAGS=--record rewrites runs/signoff.csv from the runs' figures.
# The views' manifests are written again after the runs, so that they name them.
SIGNOFF_FLAGS ?=

signoff: views
	@failed=0; \
	for level in veq1 veqf lp; do \
	    $(MAKE) --no-print-directory signoff-$$level || failed=1; \
	done; \
	test $$failed -eq 0

# Four lanes run side by side once the revision 2, 3 and low-power copies, the one-lane vectors and the veqf
# copy are written. Each macro's lane runs its layout through routing and holds it to the routing rules and
# the routed slack of its sign-off. The layout stages take the thread count of their settings (6 for veq1, 8
# for veqf and veq-lp), so the veq-lp layout runs first, while the other lanes are in their benches.
CI_STEPS_VEQ1   := model-test-r2 unit-test-r2 function-r2 function-veq1 synth-veq1 place-veq1 check-floorplan-veq1 \
                   check-floorplan-veq1-bad early-veq1 finish-veq1 layout-checks-veq1 check-vias-veq1 \
                   check-vias-veq1-planted equiv-veq1
CI_THREADS_VEQ1 ?= 4

CI_STEPS_VEQF   := function-veqf unit-test-veqf unit-fault-veqf synth-veqf place-veqf check-floorplan-veqf \
                   check-floorplan-veqf-bad early-veqf finish-veqf layout-checks-veqf check-vias-veqf \
                   check-vias-veqf-planted equiv-veqf
CI_THREADS_VEQF ?= 4

CI_STEPS_LP     := lp-synth place-lp check-floorplan-lp early-lp spares-lp layout-checks-lp check-vias-lp \
                   check-vias-lp-planted equiv-lp check-gate-enables-lp check-gate-enables-lp-planted \
                   check-clocks-lp check-clocks-lp-planted check-lef-lp check-lef-lp-planted unit-test-lp \
                   unit-fault-lp function-lp
CI_THREADS_LP   ?= 4

# The benches of revisions 1 and 3, the kernel-order bench, the reset path check, and the planted cases of
# two netlist scripts
CI_STEPS_BENCH   := model-test unit-test unit-test-order unit-test-order-lp reset-paths function model-test-r3 \
                    unit-test-r3 function-r3 probe-r3 constant-registers-planted mac-nets-bad
CI_THREADS_BENCH ?= 3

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
	$(MAKE) --no-print-directory ci-steps CI_NAME=benches CI_LIST="$(CI_STEPS_BENCH)" THREADS=$(CI_THREADS_BENCH); \
	    first=$$?; \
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

CHECK_OUT = $(BUILD)/checks

four-state:
	$(call run_four_state,$(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS),core_reset,5,$(CHECK_OUT)/four_state)

# ------------------------------------------------------------------------------
# Registers with a constant next state
# ------------------------------------------------------------------------------

# Each level's list is written beside the others. The planted case must give its one register, once through
# the BDD and once through the SAT solver alone.
CONSTANT_OUT     = $(CHECK_OUT)/constant_registers
CONSTANT_QUERY   = $(PYTHON) scripts/constant_registers.py --liberty $(SS_LIBS)
CONSTANT_PLANTED = tests/cases/constant_register.v

.PHONY: constant-registers constant-registers-planted

constant-registers: $(V1_SYNTH)/veq1.v $(VF_SYNTH)/veqf.v $(LP_SYNTH)/veq.v
	mkdir -p $(CONSTANT_OUT)
	$(CONSTANT_QUERY) --netlist $(V1_SYNTH)/veq1.v --out $(CONSTANT_OUT)/veq1.txt
	$(CONSTANT_QUERY) --netlist $(VF_SYNTH)/veqf.v --out $(CONSTANT_OUT)/veqf.txt
	$(CONSTANT_QUERY) --netlist $(LP_SYNTH)/veq.v --out $(CONSTANT_OUT)/veq-lp.txt

constant-registers-planted:
	mkdir -p $(CONSTANT_OUT)
	for limit in 200000 1; do \
	    $(CONSTANT_QUERY) --netlist $(CONSTANT_PLANTED) --node-limit $$limit \
	        --out $(CONSTANT_OUT)/planted_$$limit.txt || exit 1; \
	    test "$$(grep -v '^#' $(CONSTANT_OUT)/planted_$$limit.txt)" = \
	        "$$(printf '%-62s %-26s %-6s %s' 'kept[0]' DFFHQNx1_ASAP7_75t_L D=0 'hold or load')" || exit 1; \
	done
	@echo "constant-registers-planted: kept[0] found alone, as it must be"
