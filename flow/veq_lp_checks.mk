# ------------------------------------------------------------------------------
# veq_lp_checks.mk : own checks of the low-power build
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/veq_lp.mk. A layout run can rewrite the routed files at any time,
# so each check works on its own copy.

ifeq ($(strip $(LP_FLOW)),)
$(error LP_FLOW is not set: include flow/veq_lp.mk before flow/veq_lp_checks.mk)
endif

LP_CHECK_LIST := check-floorplan-lp check-floorplan-final-lp check-spares-lp check-clocks-lp check-clocks-lp-planted \
                 check-gate-enables-lp check-gate-enables-lp-planted check-lef-lp check-lef-lp-planted model-timing-lp \
                 scan-shift-lp four-state-lp four-state-netlist-lp duty-lp duty-lp-planted check-vias-lp \
                 check-vias-lp-planted

LP_FLOORPLAN_CHECK := $(PYTHON) scripts/check_floorplan.py --settings flow/settings_lp.tcl

.PHONY: check-floorplan-lp check-floorplan-final-lp check-spares-lp scan-shift-lp four-state-lp
.PHONY: four-state-netlist-lp check-lef-lp check-lef-lp-planted model-timing-lp picture-final-lp

# ------------------------------------------------------------------------------
# Floorplan and spares
# ------------------------------------------------------------------------------

check-floorplan-lp: $(LP_FLOW)/3_place.odb
	rm -rf $(LP_CHECKS)/floorplan && mkdir -p $(LP_CHECKS)/floorplan
	cp $(LP_FLOW)/1_floorplan.def $(LP_FLOW)/3_place.def $(LP_CHECKS)/floorplan/
	$(LP_FLOORPLAN_CHECK) --floorplan $(LP_CHECKS)/floorplan/1_floorplan.def \
	    --placed $(LP_CHECKS)/floorplan/3_place.def

check-floorplan-final-lp: $(LP_SPARES)/final.odb
	rm -rf $(LP_CHECKS)/floorplan_final && mkdir -p $(LP_CHECKS)/floorplan_final
	cp $(LP_FLOW)/1_floorplan.def $(LP_SPARES)/final.def $(LP_CHECKS)/floorplan_final/
	$(LP_FLOORPLAN_CHECK) --floorplan $(LP_CHECKS)/floorplan_final/1_floorplan.def \
	    --placed $(LP_CHECKS)/floorplan_final/final.def --routed

# The spare rule of release 1.4, between the routed database and the spare stage's
LP_SPARE_CHECK := $(PYTHON) scripts/check_spares.py --settings flow/settings_r2s.tcl --lef-dir $(KIT_DIR)/lef

check-spares-lp: $(LP_SPARES)/final.odb
	rm -rf $(LP_CHECKS)/spares && mkdir -p $(LP_CHECKS)/spares
	cp $(LP_FLOW)/final.def $(LP_CHECKS)/spares/start.def
	cp $(LP_SPARES)/final.def $(LP_CHECKS)/spares/final.def
	$(LP_SPARE_CHECK) --start $(LP_CHECKS)/spares/start.def --final $(LP_CHECKS)/spares/final.def

# ------------------------------------------------------------------------------
# Scan and four-state runs
# ------------------------------------------------------------------------------

scan-shift-lp: $(LP_SPARES)/final.odb
	rm -rf $(LP_CHECKS)/scan && mkdir -p $(LP_CHECKS)/scan
	cp $(LP_SPARES)/final.v $(LP_CHECKS)/scan/veq.v
	cp $(LP_SPARES)/logs/spares.log $(LP_CHECKS)/scan/spares.log
	$(call run_scan_shift,$(LP_CHECKS)/scan/veq.v,$(LP_CHECKS)/scan/spares.log,$(LP_CHECKS)/scan)

four-state-lp: $(LP_SRC)/applied
	$(call run_four_state_bench,$(LP_RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS),core_reset,5,$(LP_CHECKS)/four_state,$(LP_BENCH),+then=gamma_clamp +cases=$(LP_CASES))

four-state-netlist-lp: $(LP_SPARES)/final.odb $(LP_SRC)/applied
	rm -rf $(LP_CHECKS)/four_state_netlist && mkdir -p $(LP_CHECKS)/four_state_netlist
	cp $(LP_SPARES)/final.v $(LP_CHECKS)/four_state_netlist/veq.v
	$(PYTHON) scripts/scan_shift.py --models-only --out $(LP_CHECKS)/four_state_netlist
	$(call run_four_state_bench,$(LP_CHECKS)/four_state_netlist/cell_models.v $(MACRO_MODELS) $(LP_CHECKS)/four_state_netlist/veq.v,core_reset,5,$(LP_CHECKS)/four_state_netlist,$(LP_BENCH),+then=gamma_clamp +cases=$(LP_CASES))

# ------------------------------------------------------------------------------
# Abstract check and model comparison
# ------------------------------------------------------------------------------

# The abstract must describe the layout and equal, byte for byte, the abstract of release 1.0, which every
# later release has kept. The reference is the SHA-256 of that file from a build of release 1.6.
LP_LEF_CHECK     = $(PYTHON) scripts/check_lef.py --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                       --lyt $(KIT_DIR)/KLayout/asap7.lyt --specification doc/specification.rst \
                       --interface doc/interface.rst
LP_LEF_REFERENCE = tests/cases/reference/veq-abstract.sha256

check-lef-lp: $(LP_SPARES)/final.gds $(LP_VIEWS)/manifest.txt
	rm -rf $(LP_CHECKS)/lef && mkdir -p $(LP_CHECKS)/lef
	cp $(LP_SPARES)/final.def $(LP_SPARES)/final.gds $(LP_VIEWS)/veq.lef $(LP_CHECKS)/lef/
	$(LP_LEF_CHECK) --def $(LP_CHECKS)/lef/final.def --gds $(LP_CHECKS)/lef/final.gds --lef $(LP_CHECKS)/lef/veq.lef
	cd $(LP_CHECKS)/lef && sha256sum --check --strict $(abspath $(LP_LEF_REFERENCE)) \
	    || { echo "check-lef-lp: abstract differs from release 1.0's"; exit 1; }
	@echo "check-lef-lp: abstract equal to release 1.0's"

# A copy of the abstract with the pin shape of scan_en one M5 track (0.048 um) west, and no other change, must
# fail the comparison.
LP_LEF_PLANTED := $(LP_CHECKS)/lef_planted

check-lef-lp-planted: $(LP_VIEWS)/manifest.txt
	rm -rf $(LP_LEF_PLANTED) && mkdir -p $(LP_LEF_PLANTED)
	awk '$$1 == "PIN" && $$2 == "scan_en" { pin = 1 } \
	    pin && $$1 == "RECT" && !moved { sub(/RECT .*;/, sprintf("RECT  %g %s %g %s ;", $$2 - 0.048, $$3, $$4 - 0.048, $$5)); \
	        moved = 1 } \
	    $$1 == "END" && $$2 == "scan_en" { pin = 0 } { print } END { if (!moved) exit 1 }' \
	    $(LP_VIEWS)/veq.lef > $(LP_LEF_PLANTED)/veq.lef
	test $$(diff $(LP_VIEWS)/veq.lef $(LP_LEF_PLANTED)/veq.lef | grep -c '^[<>]') -eq 2
	@cd $(LP_LEF_PLANTED); \
	if sha256sum --check --strict $(abspath $(LP_LEF_REFERENCE)) > check.txt 2>&1; then \
	    cat check.txt; echo "$@: the moved pin passed the comparison"; exit 1; \
	else \
	    cat check.txt; echo "$@: the moved pin fails the comparison, as it must"; \
	fi

model-timing-lp: views-lp
	$(PYTHON) scripts/model_timing.py --views $(LP_VIEWS) --model-sdc $(LP_SPARES)/views/veq.model.sdc \
	    --netlist $(LP_VIEWS)/veq.v --corners "$(VIEW_CORNERS)" --sta "$(STA) -no_init -threads $(THREADS) -exit" \
	    --layout-timer "$(PNR)" --out $(LP_CHECKS)/models

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The 13 memory clock gates are marked.
picture-final-lp: $(LP_SPARES)/final.png

$(LP_SPARES)/final.png: $(LP_SPARES)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LP_SPARES)/final.def PICTURE_PNG=$@ PICTURE_MARGIN=1.5 \
	    PICTURE_MARK='*u_clock_gate.u_icg *u_read_gate.u_icg *u_write_gate.u_icg' \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LP_SPARES)/logs/picture.log 2>&1 \
	    || { tail -20 $(LP_SPARES)/logs/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Clock tree against release 1.5
# ------------------------------------------------------------------------------

# The SoC delivers clk early by the block's insertion delay, so the register means of clk and hclk must stay
# within 10 ps of release 1.5 at every corner. The reference is a table of release 1.5's register means that
# the same check wrote from its clock reports (tests/cases/reference/generate.sh). The lp reports also list
# the write clocks of the matrix banks, which gives the 13 gated SRAM pins on clk.
LP_CLOCK_OUT     := $(LP_CHECKS)/clocks
LP_CLOCK_PLANTED := $(LP_CHECKS)/clocks-planted
LP_CLOCK_REPORTS := $(addprefix $(LP_CLOCK_OUT)/,slow.txt typical.txt fast.txt)
LP_CLOCK_MEANS   := tests/cases/reference/veq-r3-clock-means.txt

.PHONY: clock-reports-lp check-clocks-lp check-clocks-lp-planted

clock-reports-lp: export FLOW_LEVEL := lp
clock-reports-lp: export CLOCK_ALL_MEMORY_PINS := 1
clock-reports-lp: $(LP_SPARES)/final.odb
	rm -rf $(LP_CLOCK_OUT) && mkdir -p $(LP_CLOCK_OUT)
	cp $(LP_SPARES)/final.odb $(LP_SPARES)/final.slow.spef $(LP_SPARES)/final.typical.spef \
	    $(LP_SPARES)/final.fast.spef $(LP_CLOCK_OUT)/
	$(call run_clock_report,slow,$(LP_CLOCK_OUT)/final.odb,$(LP_CLOCK_OUT)/final.slow.spef,$(LP_CLOCK_OUT)/slow.txt)
	$(call run_clock_report,typical,$(LP_CLOCK_OUT)/final.odb,$(LP_CLOCK_OUT)/final.typical.spef,$(LP_CLOCK_OUT)/typical.txt)
	$(call run_clock_report,fast,$(LP_CLOCK_OUT)/final.odb,$(LP_CLOCK_OUT)/final.fast.spef,$(LP_CLOCK_OUT)/fast.txt)

check-clocks-lp: clock-reports-lp
	$(PYTHON) scripts/check_clocks.py --level lp --reference-means $(LP_CLOCK_MEANS) $(LP_CLOCK_REPORTS)

# The lp reports with every clk sink moved so that the clk register mean lies exactly 12 ps after release 1.5's
# must fail on that mean at each corner and on nothing else. Moving the SRAM pins with the registers keeps the
# skew and port spread.
check-clocks-lp-planted: clock-reports-lp
	rm -rf $(LP_CLOCK_PLANTED) && mkdir -p $(LP_CLOCK_PLANTED)
	for corner in slow typical fast; do \
	    awk -v corner=$$corner 'FNR == 1 { file++ } \
	        file == 1 { if ($$1 == "mean" && $$2 == "clk" && $$3 == corner) target = $$5 + 12; next } \
	        file == 2 { if ($$1 == "sink" && $$2 == "clk" && $$3 == "register") { sum += ($$5 + $$6) / 2; count++ }; next } \
	        FNR == 1 { if (!count || target == "") exit 1; shift = target - sum / count } \
	        $$1 == "sink" && $$2 == "clk" { $$5 = sprintf("%.3f", $$5 + shift); $$6 = sprintf("%.3f", $$6 + shift) } \
	        { print }' $(LP_CLOCK_MEANS) $(LP_CLOCK_OUT)/$$corner.txt $(LP_CLOCK_OUT)/$$corner.txt \
	        > $(LP_CLOCK_PLANTED)/$$corner.txt || exit 1; \
	done
	$(PYTHON) scripts/check_clocks.py --level lp --reference-means $(LP_CLOCK_MEANS) $(LP_CLOCK_REPORTS) \
	    > $(LP_CLOCK_PLANTED)/real.txt; test $$? -le 1
	$(PYTHON) scripts/check_clocks.py --level lp --reference-means $(LP_CLOCK_MEANS) \
	    $(addprefix $(LP_CLOCK_PLANTED)/,slow.txt typical.txt fast.txt) > $(LP_CLOCK_PLANTED)/check.txt; status=$$?; \
	    grep -v '^INFO  ' $(LP_CLOCK_PLANTED)/check.txt; \
	    for run in real check; do \
	        grep -e '^PASS  ' -e '^FAIL  ' $(LP_CLOCK_PLANTED)/$$run.txt | grep -v '^[A-Z]*  register mean clk ' \
	            > $(LP_CLOCK_PLANTED)/$$run.rest; \
	    done; \
	    test $$status -eq 1 && grep -q '^3 failed$$' $(LP_CLOCK_PLANTED)/check.txt \
	    && test $$(grep -c '^FAIL  register mean clk [a-z]* .* +12\.0 ps (bound 10)$$' \
	        $(LP_CLOCK_PLANTED)/check.txt) -eq 3 \
	    && cmp -s $(LP_CLOCK_PLANTED)/real.rest $(LP_CLOCK_PLANTED)/check.rest \
	    && echo "check-clocks-lp-planted: the check fails on the clk register mean at each corner, as it must"

# ------------------------------------------------------------------------------
# SRAM clock gate enables
# ------------------------------------------------------------------------------

.PHONY: check-gate-enables-lp check-gate-enables-lp-planted

GATE_ENABLES := $(PYTHON) scripts/check_gate_enables.py --top veq --expect 13 --liberty-dir $(KIT_DIR)/lib/NLDM

check-gate-enables-lp: $(LP_SPARES)/final.odb
	rm -rf $(LP_CHECKS)/gate_enables && mkdir -p $(LP_CHECKS)/gate_enables
	cp $(LP_SPARES)/final.v $(LP_CHECKS)/gate_enables/final.v
	@$(GATE_ENABLES) --netlist $(LP_CHECKS)/gate_enables/final.v > $(LP_CHECKS)/gate_enables/report.txt; status=$$?; \
	cat $(LP_CHECKS)/gate_enables/report.txt; exit $$status

# The kernel memory's gate takes the enable of the read gate of matrix bank 0, so the kernel memory's
# clock pin must fail and the other twelve pins must still pass.
check-gate-enables-lp-planted: $(LP_SPARES)/final.odb
	rm -rf $(LP_CHECKS)/gate_enables_planted && mkdir -p $(LP_CHECKS)/gate_enables_planted
	$(PYTHON) scripts/plant_gate_enable.py --netlist $(LP_SPARES)/final.v --out $(LP_CHECKS)/gate_enables_planted/final.v
	@report=$(LP_CHECKS)/gate_enables_planted/report.txt; \
	$(GATE_ENABLES) --netlist $(LP_CHECKS)/gate_enables_planted/final.v > $$report; status=$$?; \
	cat $$report; \
	if test $$status -eq 1 && grep -q '13 macro clock pins, expected 13: 12 pass, 1 fail, 0 undecided' $$report && \
	    grep -Eq '^u_kernel_store\.u_ram\.u_ram +clk +[^ ]+ +[0-9]+ +FAIL .*ce_in does not imply ENA' $$report; then \
	    echo "$@: the planted enable fails at u_kernel_store.u_ram.u_ram/clk, as it must"; \
	else \
	    echo "$@: the planted enable did not fail at u_kernel_store.u_ram.u_ram/clk alone (exit $$status)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Clock-gate duty at the workload
# ------------------------------------------------------------------------------

# The probe runs as a second top beside the locked bench. At each of the 13 SRAM clock pins it counts the
# cycles with the pin's enable and with its gate's enable set, and fails the run on a pin enable without its
# gate's enable.
.PHONY: duty-lp duty-lp-planted

LP_PLANTED  := $(LP_DIR)/duty-planted
SRAM_VIEWS  := $(foreach macro,fakeram7_256x32 fakeregfile_128x64 fakeram7_64x28,$(KIT_DIR)/lib/NLDM/$(macro).lib)
LP_DUTY_ARGS = --simulate "$(call sim_with_probe,veq_lp_duty)" --models $(MACRO_MODELS) $(CELL_MODELS) \
               --bench $(LP_BENCH) --probe tests/probes/veq_lp_duty.sv --cases $(LP_CASES)

duty-lp: $(LP_SRC)/applied
	$(PYTHON) scripts/sram_duty.py $(LP_DUTY_ARGS) --design $(LP_RTL_FILES) --liberty $(SRAM_VIEWS) \
	    --out $(LP_CHECKS)/duty

# Table 1's gate enable held low must fail the probe at that pin alone.
duty-lp-planted: $(LP_SRC)/applied
	rm -rf $(LP_PLANTED) && mkdir -p $(LP_PLANTED)
	cp -r $(LP_SRC)/rtl $(LP_PLANTED)/rtl
	sed -i 's/\.gate_enable (table_gate\[table_index\]),/.gate_enable (table_gate[table_index] \&\& table_index != 1),/' \
	    $(LP_PLANTED)/rtl/veq_centroids.sv
	grep -q 'table_gate\[table_index\] && table_index != 1' $(LP_PLANTED)/rtl/veq_centroids.sv
	@$(PYTHON) scripts/sram_duty.py $(LP_DUTY_ARGS) --design $(addprefix $(LP_PLANTED)/,$(RTL_FILES)) \
	    --out $(LP_PLANTED)/checks > $(LP_PLANTED)/result.txt; status=$$?; \
	grep -E '^(DUTY MISS|BENCH|sram_duty)' $(LP_PLANTED)/result.txt; \
	if test $$status -eq 1 && grep -q '^sram_duty: FAIL, .* at 1 of 13 pins: u_centroids.g_table\[1\]' $(LP_PLANTED)/result.txt; then \
	    echo "$@: the gate enable held low fails the probe, as it must"; \
	else \
	    echo "$@: the gate enable held low did not fail the probe (exit $$status)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Gate-enable slack on the layout
# ------------------------------------------------------------------------------

# The setup slack at SS of each SRAM clock gate's enable in the routed database, in the flow's timing
.PHONY: gate-report-lp

gate-report-lp: $(LP_SPARES)/final.odb
	rm -rf $(LP_CHECKS)/gate_report && mkdir -p $(LP_CHECKS)/gate_report
	GATE_REPORT_DB=$(LP_SPARES)/final.odb GATE_REPORT_SPEF=$(LP_SPARES)/final.slow.spef \
	    FLOW_LEVEL=lp FLOW_DIR=$(LP_CHECKS)/gate_report $(PNR) scripts/gate_enable_report.tcl \
	    > $(LP_CHECKS)/gate_report/report.log 2>&1 || { tail -20 $(LP_CHECKS)/gate_report/report.log; exit 1; }
	grep -E '^gate' $(LP_CHECKS)/gate_report/report.log

# ------------------------------------------------------------------------------
# Via enclosure
# ------------------------------------------------------------------------------

.PHONY: check-vias-lp check-vias-lp-planted

check-vias-lp: $(LP_SPARES)/final.gds
	$(call check_via_enclosure,$(LP_SPARES)/final.gds,$(LP_CHECKS)/vias)

check-vias-lp-planted: $(LP_SPARES)/final.gds
	$(call check_via_enclosure_planted,$(LP_SPARES)/final.gds,$(LP_CHECKS)/vias_planted,check-vias-lp-planted)
