# ------------------------------------------------------------------------------
# veqf_checks.mk : own checks of the fast grade veqf
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/veqf.mk. A layout run can rewrite the routed files at any time, so
# each check works on its own copy.

ifeq ($(strip $(VF_FLOW)),)
$(error VF_FLOW is not set: include flow/veqf.mk before flow/veqf_checks.mk)
endif

VF_CHECK_OUT       := $(VF_DIR)/checks
VF_FLOORPLAN_CHECK := $(PYTHON) scripts/check_floorplan.py --settings flow/settings_veqf.tcl

.PHONY: check-floorplan-veqf check-floorplan-final-veqf check-floorplan-veqf-bad
.PHONY: clock-reports-veqf check-clocks-veqf check-clocks-veqf-bad scan-shift-veqf
.PHONY: four-state-veqf four-state-netlist-veqf check-lef-veqf check-lef-blocked-veqf model-timing-veqf

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

check-floorplan-veqf: $(VF_FLOW)/3_place.odb
	rm -rf $(VF_CHECK_OUT)/floorplan && mkdir -p $(VF_CHECK_OUT)/floorplan
	cp $(VF_FLOW)/1_floorplan.def $(VF_FLOW)/3_place.def $(VF_CHECK_OUT)/floorplan/
	$(VF_FLOORPLAN_CHECK) --floorplan $(VF_CHECK_OUT)/floorplan/1_floorplan.def \
	    --placed $(VF_CHECK_OUT)/floorplan/3_place.def

check-floorplan-final-veqf: $(VF_FLOW)/final.odb
	rm -rf $(VF_CHECK_OUT)/floorplan_final && mkdir -p $(VF_CHECK_OUT)/floorplan_final
	cp $(VF_FLOW)/1_floorplan.def $(VF_FLOW)/final.def $(VF_CHECK_OUT)/floorplan_final/
	$(VF_FLOORPLAN_CHECK) --floorplan $(VF_CHECK_OUT)/floorplan_final/1_floorplan.def \
	    --placed $(VF_CHECK_OUT)/floorplan_final/final.def --routed

# A copy of the placed DEF with the orientations of lane 0's centroid tables (g_table[0] and [1], on the
# north edge) swapped must fail the floorplan check on the tables, and on nothing else.
VF_TABLES_BAD := $(VF_CHECK_OUT)/floorplan_tables

check-floorplan-veqf-bad: $(VF_FLOW)/3_place.odb
	rm -rf $(VF_TABLES_BAD) && mkdir -p $(VF_TABLES_BAD)
	cp $(VF_FLOW)/1_floorplan.def $(VF_TABLES_BAD)/
	awk '$$3 == "fakeram7_256x32" && $$2 ~ /g_table\\\[[01]\\\]\./ && $$(NF - 1) == "FN" \
	        { $$(NF - 1) = "N"; swapped++; print; next } \
	    $$3 == "fakeram7_256x32" && $$2 ~ /g_table\\\[[01]\\\]\./ && $$(NF - 1) == "N" \
	        { $$(NF - 1) = "FN"; swapped++ } \
	    { print } END { if (swapped != 2) exit 1 }' $(VF_FLOW)/3_place.def > $(VF_TABLES_BAD)/3_place.def
	$(VF_FLOORPLAN_CHECK) --floorplan $(VF_TABLES_BAD)/1_floorplan.def --placed $(VF_TABLES_BAD)/3_place.def \
	    > $(VF_TABLES_BAD)/check.txt; status=$$?; \
	    cat $(VF_TABLES_BAD)/check.txt; \
	    test $$status -eq 1 && grep -q '^1 failed$$' $(VF_TABLES_BAD)/check.txt \
	    && grep -q '^FAIL  centroid tables  lane 0: N west, FN east$$' $(VF_TABLES_BAD)/check.txt \
	    && echo "check-floorplan-veqf-bad: the check fails on the centroid tables, as it must"

# ------------------------------------------------------------------------------
# Clock tree and scan
# ------------------------------------------------------------------------------

# The clock report reads the settings of the level that FLOW_LEVEL names, and traces the ports that
# CLOCK_OUTPUT_PORTS matches back to their registers. The constraints of veqf give the check the period
# from which the port spread bar is taken.
VF_CLOCK_OUT     := $(VF_CHECK_OUT)/clocks
VF_CLOCK_REPORTS := $(VF_CLOCK_OUT)/slow.txt $(VF_CLOCK_OUT)/typical.txt $(VF_CLOCK_OUT)/fast.txt

clock-reports-veqf: export FLOW_LEVEL := veqf
clock-reports-veqf: export FLOW_SDC := $(VF_SDC)
clock-reports-veqf: export CLOCK_OUTPUT_PORTS := m_axis_*
clock-reports-veqf:
	rm -rf $(VF_CLOCK_OUT) && mkdir -p $(VF_CLOCK_OUT)
	cp $(VF_FLOW)/final.odb $(VF_FLOW)/final.slow.spef $(VF_FLOW)/final.typical.spef $(VF_FLOW)/final.fast.spef \
	    $(VF_CLOCK_OUT)/
	$(call run_clock_report,slow,$(VF_CLOCK_OUT)/final.odb,$(VF_CLOCK_OUT)/final.slow.spef,$(VF_CLOCK_OUT)/slow.txt)
	$(call run_clock_report,typical,$(VF_CLOCK_OUT)/final.odb,$(VF_CLOCK_OUT)/final.typical.spef,$(VF_CLOCK_OUT)/typical.txt)
	$(call run_clock_report,fast,$(VF_CLOCK_OUT)/final.odb,$(VF_CLOCK_OUT)/final.fast.spef,$(VF_CLOCK_OUT)/fast.txt)

check-clocks-veqf: clock-reports-veqf
	$(PYTHON) scripts/check_clocks.py --level veqf $(VF_CLOCK_REPORTS)

# A copy of the SS report with the first SRAM clock pin taken off clk must fail the check on the SS skew line
# of clk, which counts the SRAM pins, and on nothing else. Every other PASS or FAIL line must read as in the
# check of the real reports.
VF_CLOCKS_BAD := $(VF_CHECK_OUT)/clocks_sram

check-clocks-veqf-bad: clock-reports-veqf
	rm -rf $(VF_CLOCKS_BAD) && mkdir -p $(VF_CLOCKS_BAD)
	awk '$$1 == "sink" && $$2 == "clk" && $$3 == "memory" && !removed { removed = 1; next } { print } \
	    END { if (!removed) exit 1 }' $(VF_CLOCK_OUT)/slow.txt > $(VF_CLOCKS_BAD)/slow.txt
	$(PYTHON) scripts/check_clocks.py --level veqf $(VF_CLOCK_REPORTS) > $(VF_CLOCKS_BAD)/real.txt; \
	    test $$? -le 1
	$(PYTHON) scripts/check_clocks.py --level veqf $(VF_CLOCKS_BAD)/slow.txt $(VF_CLOCK_OUT)/typical.txt \
	    $(VF_CLOCK_OUT)/fast.txt > $(VF_CLOCKS_BAD)/check.txt; status=$$?; \
	    grep -v '^INFO  output m_axis' $(VF_CLOCKS_BAD)/check.txt; \
	    for run in real check; do \
	        grep -e '^PASS  ' -e '^FAIL  ' $(VF_CLOCKS_BAD)/$$run.txt | grep -v '^[A-Z]*  skew clk slow ' \
	            > $(VF_CLOCKS_BAD)/$$run.rest; \
	    done; \
	    test $$status -eq 1 && grep -q '^1 failed$$' $(VF_CLOCKS_BAD)/check.txt \
	    && grep -q '^FAIL  skew clk slow .*; 8 memory pins, 9 expected$$' $(VF_CLOCKS_BAD)/check.txt \
	    && cmp -s $(VF_CLOCKS_BAD)/real.rest $(VF_CLOCKS_BAD)/check.rest \
	    && echo "check-clocks-veqf-bad: the check fails on the SRAM clock pins at SS, as it must"

VF_SCAN_OUT := $(VF_CHECK_OUT)/scan

scan-shift-veqf:
	rm -rf $(VF_SCAN_OUT) && mkdir -p $(VF_SCAN_OUT)
	cp $(VF_FLOW)/final.v $(VF_SCAN_OUT)/veqf.v
	cp $(VF_FLOW)/logs/3_place.log $(VF_SCAN_OUT)/place.log
	$(call run_scan_shift,$(VF_SCAN_OUT)/veqf.v,$(VF_SCAN_OUT)/place.log,$(VF_SCAN_OUT)) --top veqf

# ------------------------------------------------------------------------------
# Four-state runs
# ------------------------------------------------------------------------------

# The bench takes its top, lane count and clk period from the sign-off description, so that these runs build
# and clock it as the sign-off does. A run without the defines would test veq, so it is refused. The bench
# reads the first period_ns plusarg, so the period of veqf stands ahead of the one the run macro appends.
VF_BENCH_DEFINES = $(shell $(PYTHON) -c 'import json; \
                       print(" ".join(json.load(open("veqf/design.json"))["bench"].get("defines", [])))')
VF_BENCH_PERIOD  = $(shell $(PYTHON) -c 'import json; \
                       print(*(clock["period_ns"] for clock in json.load(open("veqf/design.json"))["clocks"] \
                               if clock["port"] == "clk"))')
VF_BENCH_ARGS    = $(call sim_defines,$(VF_BENCH_DEFINES))
VF_RTL_SIM      := $(VF_CHECK_OUT)/four_state
VF_NETLIST_SIM  := $(VF_CHECK_OUT)/four_state_netlist

four-state-veqf: $(VF_SRC)/applied $(R2_SRC)/applied
	test -n "$(VF_BENCH_DEFINES)" || { echo "$@: veqf/design.json gives the bench no defines"; exit 1; }
	test -n "$(VF_BENCH_PERIOD)" || { echo "$@: veqf/design.json gives clk no period"; exit 1; }
	$(call run_four_state_bench,$(VF_BENCH_ARGS) $(VF_RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS),core_reset,5,\
	    $(VF_RTL_SIM),$(R2_BENCH),+cases=$(R2_CASES) +period_ns=$(VF_BENCH_PERIOD))

four-state-netlist-veqf: $(R2_SRC)/applied
	test -n "$(VF_BENCH_DEFINES)" || { echo "$@: veqf/design.json gives the bench no defines"; exit 1; }
	test -n "$(VF_BENCH_PERIOD)" || { echo "$@: veqf/design.json gives clk no period"; exit 1; }
	rm -rf $(VF_NETLIST_SIM) && mkdir -p $(VF_NETLIST_SIM)
	cp $(VF_FLOW)/final.v $(VF_NETLIST_SIM)/veqf.v
	$(PYTHON) scripts/scan_shift.py --models-only --out $(VF_NETLIST_SIM)
	$(call run_four_state_bench,$(VF_BENCH_ARGS) $(VF_NETLIST_SIM)/cell_models.v $(MACRO_MODELS) \
	    $(VF_NETLIST_SIM)/veqf.v,core_reset,5,$(VF_NETLIST_SIM),$(R2_BENCH),\
	    +cases=$(R2_CASES) +period_ns=$(VF_BENCH_PERIOD))

# ------------------------------------------------------------------------------
# Abstract check and model comparison
# ------------------------------------------------------------------------------

VF_LEF_CHECK = $(PYTHON) scripts/check_lef.py --gds $(VF_VIEW_OUT)/veqf.gds \
                   --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --lyt $(KIT_DIR)/KLayout/asap7.lyt \
                   --specification doc/specification.rst --interface doc/interface.rst

check-lef-veqf: views-veqf
	rm -rf $(VF_CHECK_OUT)/lef && mkdir -p $(VF_CHECK_OUT)/lef
	cp $(VF_FLOW)/final.def $(VF_CHECK_OUT)/lef/
	$(VF_LEF_CHECK) --def $(VF_CHECK_OUT)/lef/final.def --lef $(VF_VIEW_OUT)/veqf.lef

# A copy of the built abstract with reserved M7 track 1413 (x = 90.448 um, near the middle of the die)
# obstructed must fail the check on that track.
VF_LEF_BAD := $(VF_CHECK_OUT)/lef_blocked

check-lef-blocked-veqf: views-veqf
	rm -rf $(VF_LEF_BAD) && mkdir -p $(VF_LEF_BAD)
	cp $(VF_FLOW)/final.def $(VF_LEF_BAD)/
	awk '{ print } /^    LAYER M7 ;$$/ && !done { print "     RECT  90.432 0 90.464 122.04 ;"; done = 1 } \
	    END { if (!done) exit 1 }' $(VF_VIEW_OUT)/veqf.lef > $(VF_LEF_BAD)/blocked.lef
	$(VF_LEF_CHECK) --def $(VF_LEF_BAD)/final.def --lef $(VF_LEF_BAD)/blocked.lef > $(VF_LEF_BAD)/blocked.txt; \
	    status=$$?; \
	    cat $(VF_LEF_BAD)/blocked.txt; \
	    test $$status -eq 1 && grep -q '^      track 1413 at x = 90.448 um' $(VF_LEF_BAD)/blocked.txt \
	    && echo "check-lef-blocked-veqf: the check fails on the blocked track, as it must"

model-timing-veqf: views-veqf
	$(PYTHON) scripts/model_timing.py --views $(VF_VIEW_OUT) --model-sdc $(VF_FLOW)/views/veqf.model.sdc \
	    --netlist $(VF_VIEW_OUT)/veqf.v --top veqf --corners "$(VIEW_CORNERS)" \
	    --sta "$(STA) -no_init -threads $(THREADS) -exit" --layout-timer "$(PNR)" --out $(VF_CHECK_OUT)/models

# ------------------------------------------------------------------------------
# Via enclosure
# ------------------------------------------------------------------------------

.PHONY: check-vias-veqf check-vias-veqf-planted

check-vias-veqf: $(VF_FLOW)/final.gds
	$(call check_via_enclosure,$(VF_FLOW)/final.gds,$(VF_CHECK_OUT)/vias)

check-vias-veqf-planted: $(VF_FLOW)/final.gds
	$(call check_via_enclosure_planted,$(VF_FLOW)/final.gds,$(VF_CHECK_OUT)/vias_planted,check-vias-veqf-planted)
