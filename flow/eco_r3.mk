# ------------------------------------------------------------------------------
# eco_r3.mk : revision 3 as a metal-only ECO on the spare base
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/sources.mk. The patches of eco/r3 are applied to a copy of the
# revision 2 sources.

R3_DIR       := $(BUILD)/r3
R3_SRC       := $(R3_DIR)/src
R3_SYNTH     := $(R3_DIR)/synth
R3_OUT       := $(R3_DIR)/eco
R3_VIEWS     := $(R3_DIR)/views
R3_CHECKS    := $(R3_DIR)/checks
R3_PATCHES   := $(sort $(wildcard eco/r3/*.patch))
R3_RTL_FILES := $(addprefix $(R3_SRC)/,$(RTL_FILES))
R3_BENCH     := $(R3_SRC)/tb/veq_tb.sv
R3_CASES     := $(R3_SRC)/tests/cases

.PHONY: r3-sources r3-synth model-test-r3 unit-test-r3 function-r3

r3-sources: $(R3_SRC)/applied
r3-synth:   $(R3_SYNTH)/veq.v

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The revision 2 copy is taken without its generated vectors, which the revision 3 generator writes again.
$(BUILD)/stamps/r3-sources.sha: $(R2_SRC)/applied FORCE
	@$(PYTHON) scripts/stamp.py $@ $(R3_PATCHES) $(R2_SRC)/applied $(BUILD)/stamps/r2-sources.sha

$(R3_SRC)/applied: $(BUILD)/stamps/r3-sources.sha
	rm -rf $(R3_SRC) && mkdir -p $(R3_SRC)
	cp -r $(addprefix $(R2_SRC)/,$(R2_COPIED)) $(R3_SRC)/
	rm -f $(R3_SRC)/applied
	find $(R3_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(R3_PATCHES); do \
	    patch -d $(R3_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) $(R3_SRC)/tests/cases/generate.py --out $(R3_CASES) > $(R3_DIR)/generate.log 2>&1 \
	    || { tail -20 $(R3_DIR)/generate.log; exit 1; }
	$(PYTHON) $(R3_SRC)/tests/cases/generate_fade.py --out $(R3_CASES) >> $(R3_DIR)/generate.log 2>&1 \
	    || { tail -20 $(R3_DIR)/generate.log; exit 1; }
	touch $@

model-test-r3: $(R3_SRC)/applied
	cd $(R3_SRC) && $(PYTHON) -m pytest -q -n $(MODEL_WORKERS) -p no:cacheprovider model

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD)/stamps/r3-synth.sha: $(R3_SRC)/applied FORCE
	@$(PYTHON) scripts/stamp.py $@ $(R3_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk

$(R3_SYNTH)/veq.v: $(BUILD)/stamps/r3-synth.sha
	$(call synthesize_into,$(R3_SYNTH),$(R3_RTL_FILES))

# ------------------------------------------------------------------------------
# Bench and function
# ------------------------------------------------------------------------------

# The AHB and register unit bench of revision 3, with its planted faults of the GCLAMP logic
unit-test-r3: $(R3_SRC)/applied
	$(MAKE) -C $(R3_SRC)/tests/unit/ahb run mutant UNIT_BUILD=$(abspath $(R3_DIR))/unit-ahb

function-r3: $(R3_SRC)/applied
	$(SIGNOFF) run signoff/veq_r3.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(BUILD)/signoff/function-r3

# The RTL probe counts the clamps and clears of the gamma_clamp case that fall in a cycle without an input beat,
# and fails the run if there is none of either.
.PHONY: probe-r3

R3_PROBE_FILES = $(call sim_defines,VEQ_TB_CLAMP_PROBE) $(R3_RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS)
R3_PROBE_ARGS  = +idle=30 +sample_gaps +then=gamma_clamp +cases=$(R3_CASES)

probe-r3: $(R3_SRC)/applied
	$(call run_four_state_bench,$(R3_PROBE_FILES),random_idle,2,$(R3_DIR)/checks/probe,$(R3_BENCH),$(R3_PROBE_ARGS))
	grep '^NOTE   probe:' $(R3_DIR)/checks/probe/random_idle.log
