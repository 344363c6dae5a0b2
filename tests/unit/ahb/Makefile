# ----------------------------------------------------------------------------
# Makefile : unit testbench of the AHB slave, crossing and registers
# ----------------------------------------------------------------------------

REPO       := $(abspath ../../..)
UNIT_BUILD ?= $(REPO)/build/unit-ahb
SEED       ?= 1
JOBS       ?= 2

RTL    := $(addprefix $(REPO)/rtl/, veq_sync2.sv veq_reset_sync.sv veq_ahb_slave.sv veq_ahb_cdc.sv veq_regs.sv)
BENCH  := tb_ahb_store.sv tb_ahb.sv
JITTER := $(filter-out %/veq_sync2.sv, $(RTL)) tb_sync2_jitter.sv

VERILATOR_FLAGS := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
                   --sched-zero-delay --top-module tb_ahb -O1

.PHONY: run run-rtl run-jitter lint mutant clean

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The second run replaces the synchronizers by a model that takes a new level
# one cycle late at random.
run: run-rtl run-jitter

run-rtl: $(UNIT_BUILD)/run/Vtb_ahb
	$(UNIT_BUILD)/run/Vtb_ahb +verilator+seed+$(SEED)

run-jitter: $(UNIT_BUILD)/jitter/Vtb_ahb
	$(UNIT_BUILD)/jitter/Vtb_ahb +verilator+seed+$(SEED)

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
# Mutant: a wrong MU reset value must make the bench fail
# ----------------------------------------------------------------------------

mutant:
	mkdir -p $(UNIT_BUILD)/mutant
	sed "s/MU_RESET    = 28'h400_0000/MU_RESET    = 28'h400_0001/" $(REPO)/rtl/veq_regs.sv > $(UNIT_BUILD)/mutant/veq_regs.sv
	! cmp -s $(REPO)/rtl/veq_regs.sv $(UNIT_BUILD)/mutant/veq_regs.sv
	verilator $(VERILATOR_FLAGS) --Mdir $(UNIT_BUILD)/mutant \
	  $(filter-out %/veq_regs.sv, $(RTL)) $(UNIT_BUILD)/mutant/veq_regs.sv $(BENCH) > $(UNIT_BUILD)/mutant.log 2>&1 \
	  || (cat $(UNIT_BUILD)/mutant.log; exit 1)
	if $(UNIT_BUILD)/mutant/Vtb_ahb +verilator+seed+$(SEED) > $(UNIT_BUILD)/mutant/run.log 2>&1; then \
	  echo "mutant not detected"; exit 1; \
	else \
	  grep -m 3 ERROR $(UNIT_BUILD)/mutant/run.log; echo "mutant detected"; \
	fi

clean:
	rm -rf $(UNIT_BUILD)
