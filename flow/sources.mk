# ------------------------------------------------------------------------------
# sources.mk : revision 2 copy of the sources and its benches
# ------------------------------------------------------------------------------
# Included by the top Makefile before the levels that build on revision 2. The shared sources stay as they
# are: the patches of eco/r2 are applied to a copy under $(R2_DIR).

R2_DIR       := $(BUILD)/r2
R2_SRC       := $(R2_DIR)/src
R2_PATCHES   := $(sort $(wildcard eco/r2/*.patch))
R2_RTL_FILES := $(addprefix $(R2_SRC)/,$(RTL_FILES))
R2_BENCH     := $(R2_SRC)/tb/veq_tb.sv
R2_CASES     := $(R2_SRC)/tests/cases
R2_COPIED    := rtl sim model tb tests

.PHONY: r2-sources model-test-r2 unit-test-r2 function-r2

r2-sources: $(R2_SRC)/applied

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The vector files of the copy are written again by its patched generator and model.
$(BUILD)/stamps/r2-sources.sha: FORCE
	@mkdir -p $(BUILD)/stamps
	@$(PYTHON) scripts/stamp.py $@ $(R2_PATCHES) $(shell git ls-files $(R2_COPIED) 2>/dev/null || find $(R2_COPIED) -type f)

$(R2_SRC)/applied: $(BUILD)/stamps/r2-sources.sha
	rm -rf $(R2_SRC) && mkdir -p $(R2_SRC)
	cp -r $(R2_COPIED) $(R2_SRC)/
	find $(R2_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(R2_PATCHES); do \
	    patch -d $(R2_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) $(R2_SRC)/tests/cases/generate.py --out $(R2_CASES) > $(R2_DIR)/generate.log 2>&1 \
	    || { tail -20 $(R2_DIR)/generate.log; exit 1; }
	$(PYTHON) $(R2_SRC)/tests/cases/generate_fade.py --out $(R2_CASES) >> $(R2_DIR)/generate.log 2>&1 \
	    || { tail -20 $(R2_DIR)/generate.log; exit 1; }
	touch $@

model-test-r2: $(R2_SRC)/applied
	cd $(R2_SRC) && $(PYTHON) -m pytest -q -n $(MODEL_WORKERS) -p no:cacheprovider model

# The AHB and register unit bench of revision 2, with its planted faults, the clear that wins among them
unit-test-r2: $(R2_SRC)/applied
	$(MAKE) -C $(R2_SRC)/tests/unit/ahb run mutant UNIT_BUILD=$(abspath $(R2_DIR))/unit-ahb

# The locked bench of revision 2 with mutants and coverage
function-r2: $(R2_SRC)/applied
	$(SIGNOFF) run signoff/veq_r2.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(BUILD)/signoff/function-r2
