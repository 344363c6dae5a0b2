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

.PHONY: all synth model-test cases bench early check-floorplan equiv signoff ci clean FORCE

all: synth

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp changes only when the content of its inputs changes, so steps don't rerun on a fresh checkout's dates.
$(BUILD)/stamps/synth.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD)/synth/veq.v

$(BUILD)/synth/veq.v: $(BUILD)/stamps/synth.sha
	$(run_synthesis)

# ------------------------------------------------------------------------------
# Model and bench
# ------------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/cases/generate.py

bench:
	$(SIGNOFF) run signoff/veq.toml --only lock,design,bench --out $(BUILD)/signoff/bench

clean:
	rm -rf $(BUILD)/*

FORCE:

# ------------------------------------------------------------------------------
# Equivalence, early sign-off and continuous integration
# ------------------------------------------------------------------------------

EQUIV_DIR = $(realpath $(BUILD))/equiv

equiv: $(BUILD)/synth/veq.v
	$(call run_equivalence,$(BUILD)/synth/veq.v)

early: $(BUILD)/flow/3_place.def
	$(SIGNOFF) run signoff/veq.toml --early $(BUILD)/flow/3_place.def --out $(BUILD)/signoff/early

CI_STEPS := model-test bench synth place check-floorplan early equiv

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
