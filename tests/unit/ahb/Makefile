# ----------------------------------------------------------------------------
# Makefile : unit testbench of the AHB slave, crossing and registers
# ----------------------------------------------------------------------------

REPO       := $(abspath ../../..)
UNIT_BUILD ?= $(REPO)/build/unit-ahb
RTL_DIR    ?= $(REPO)/rtl
SEED       ?= 1
JOBS       ?= 2
PYTHON     ?= python3

# Clock periods in ps, and the least hclk period over the clk period that
# the crossing is specified for
HCLK_PS    ?= 2500
CLK_PS     ?= 740.7
RATIO_MIN  ?= 2.0

# hclk period of the slow runs, more than four clk periods, so that the core
# can end a reset handshake within one hclk cycle of the release
HCLK_SLOW_PS ?= 10000

RATIO_ARGS := +ratio_min=$(RATIO_MIN)
HCLK_BOUND := $(shell awk 'BEGIN { print $(RATIO_MIN) * $(CLK_PS) }')
HCLK_OUT   := $(shell awk 'BEGIN { print $(RATIO_MIN) * $(CLK_PS) * 0.95 }')

RTL    := $(addprefix $(RTL_DIR)/, veq_sync2.sv veq_reset_sync.sv veq_ahb_slave.sv veq_ahb_cdc.sv veq_regs.sv)
BENCH  := tb_ahb_store.sv tb_ahb.sv
JITTER := $(filter-out %/veq_sync2.sv, $(RTL)) tb_sync2_jitter.sv

VERILATOR_FLAGS := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
                   --sched-zero-delay --top-module tb_ahb -O1

.PHONY: run run-rtl run-jitter run-bound run-slow lint mutant mutant-reset-value ratio-fail reset-faults clean

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The jitter run replaces the synchronizers by a model that takes a new level
# one cycle late at random. The bound runs repeat the reset tests with hclk at
# the least period of the ratio and clk at its own period, and the slow runs
# with hclk at HCLK_SLOW_PS. The slow jitter run must see the core end a
# handshake before the first access after a release.
run: run-rtl run-jitter run-bound run-slow

run-rtl: $(UNIT_BUILD)/run/Vtb_ahb
	$(UNIT_BUILD)/run/Vtb_ahb +verilator+seed+$(SEED) +hclk_ps=$(HCLK_PS) +clk_ps=$(CLK_PS) $(RATIO_ARGS)

run-jitter: $(UNIT_BUILD)/jitter/Vtb_ahb
	$(UNIT_BUILD)/jitter/Vtb_ahb +verilator+seed+$(SEED) +hclk_ps=$(HCLK_PS) +clk_ps=$(CLK_PS) $(RATIO_ARGS)

run-bound: $(UNIT_BUILD)/run/Vtb_ahb $(UNIT_BUILD)/jitter/Vtb_ahb
	$(UNIT_BUILD)/run/Vtb_ahb +verilator+seed+$(SEED) +resets_only +hclk_ps=$(HCLK_BOUND) +clk_ps=$(CLK_PS) $(RATIO_ARGS)
	$(UNIT_BUILD)/jitter/Vtb_ahb +verilator+seed+$(SEED) +resets_only +hclk_ps=$(HCLK_BOUND) +clk_ps=$(CLK_PS) $(RATIO_ARGS)

run-slow: $(UNIT_BUILD)/run/Vtb_ahb $(UNIT_BUILD)/jitter/Vtb_ahb
	$(UNIT_BUILD)/run/Vtb_ahb +verilator+seed+$(SEED) +resets_only +hclk_ps=$(HCLK_SLOW_PS) +clk_ps=$(CLK_PS) $(RATIO_ARGS)
	$(UNIT_BUILD)/jitter/Vtb_ahb +verilator+seed+$(SEED) +resets_only +early_release +hclk_ps=$(HCLK_SLOW_PS) +clk_ps=$(CLK_PS) $(RATIO_ARGS)

$(UNIT_BUILD)/run/Vtb_ahb: $(RTL) $(BENCH)
	mkdir -p $(UNIT_BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(UNIT_BUILD)/run $(RTL) $(BENCH) > $(UNIT_BUILD)/run.log 2>&1 \
	  || (cat $(UNIT_BUILD)/run.log; exit 1)

$(UNIT_BUILD)/jitter/Vtb_ahb: $(RTL) $(BENCH) tb_sync2_jitter.sv
	mkdir -p $(UNIT_BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(UNIT_BUILD)/jitter $(JITTER) $(BENCH) > $(UNIT_BUILD)/jitter.log 2>&1 \
	  || (cat $(UNIT_BUILD)/jitter.log; exit 1)

# ----------------------------------------------------------------------------
# RTL lint
# ----------------------------------------------------------------------------

lint:
	@for top in veq_sync2 veq_reset_sync veq_ahb_slave veq_ahb_cdc veq_regs; do \
	  verilator --lint-only -Wall --top-module $$top $(RTL) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Checks seen to fail
# ----------------------------------------------------------------------------

mutant: mutant-reset-value ratio-fail

# A wrong MU reset value must make the bench fail
mutant-reset-value:
	mkdir -p $(UNIT_BUILD)/mutant
	sed "s/MU_RESET    = 28'h400_0000/MU_RESET    = 28'h400_0001/" $(RTL_DIR)/veq_regs.sv > $(UNIT_BUILD)/mutant/veq_regs.sv
	! cmp -s $(RTL_DIR)/veq_regs.sv $(UNIT_BUILD)/mutant/veq_regs.sv
	verilator $(VERILATOR_FLAGS) --Mdir $(UNIT_BUILD)/mutant \
	  $(filter-out %/veq_regs.sv, $(RTL)) $(UNIT_BUILD)/mutant/veq_regs.sv $(BENCH) > $(UNIT_BUILD)/mutant.log 2>&1 \
	  || (cat $(UNIT_BUILD)/mutant.log; exit 1)
	if $(UNIT_BUILD)/mutant/Vtb_ahb +verilator+seed+$(SEED) > $(UNIT_BUILD)/mutant/run.log 2>&1; then \
	  echo "mutant not detected"; exit 1; \
	else \
	  grep -m 3 ERROR $(UNIT_BUILD)/mutant/run.log; echo "mutant detected"; \
	fi

# An hclk period just below the bound must stop the bench
ratio-fail: $(UNIT_BUILD)/run/Vtb_ahb
	if $(UNIT_BUILD)/run/Vtb_ahb +verilator+seed+$(SEED) +hclk_ps=$(HCLK_OUT) +clk_ps=$(CLK_PS) $(RATIO_ARGS) \
	    > $(UNIT_BUILD)/ratio-fail.log 2>&1; then \
	  echo "hclk period below the bound not detected"; exit 1; \
	else \
	  grep -m 1 'clock period ratio' $(UNIT_BUILD)/ratio-fail.log && echo "hclk period below the bound detected"; \
	fi

# Faulty copies of the RTL of revision FAULT_REV, each of which must trip the
# reset checks named in faults.py
FAULT_REV  ?= 6966ac0
FAULT_DIR  := $(UNIT_BUILD)/faults

reset-faults:
	$(PYTHON) faults.py --write $(FAULT_REV) $(FAULT_DIR)
	for fault in $$($(PYTHON) faults.py --list); do \
	  verilator $(VERILATOR_FLAGS) --Mdir $(FAULT_DIR)/$$fault/obj \
	    $(addprefix $(FAULT_DIR)/$$fault/rtl/, $(notdir $(RTL))) $(BENCH) > $(FAULT_DIR)/$$fault/build.log 2>&1 \
	    || { cat $(FAULT_DIR)/$$fault/build.log; exit 1; }; \
	  if $(FAULT_DIR)/$$fault/obj/Vtb_ahb +verilator+seed+$(SEED) +error_prints=100000 \
	      > $(FAULT_DIR)/$$fault/run.log 2>&1; then \
	    echo "$$fault: bench passed"; exit 1; \
	  fi; \
	  $(PYTHON) faults.py --check $$fault $(FAULT_DIR)/$$fault/run.log || exit 1; \
	done

clean:
	rm -rf $(UNIT_BUILD)
