# ------------------------------------------------------------------------------
# veq1_checks.mk : own checks of the one-lane derivative veq1
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/veq1.mk. A layout run can rewrite the routed files at any time, so
# each check works on its own copy.

ifeq ($(strip $(V1_FLOW)),)
$(error V1_FLOW is not set: include flow/veq1.mk before flow/veq1_checks.mk)
endif

V1_CHECK_OUT       := $(V1_DIR)/checks
V1_FLOORPLAN_CHECK := $(PYTHON) scripts/check_floorplan.py --settings flow/settings_veq1.tcl

.PHONY: check-floorplan-veq1 check-floorplan-final-veq1 check-floorplan-veq1-bad check-floorplan-veq1-pins-bad
.PHONY: check-clocks-veq1 scan-shift-veq1 four-state-veq1 four-state-netlist-veq1
.PHONY: check-lef-veq1 check-lef-blocked-veq1 model-timing-veq1 equiv-veq1-slicer-bad equiv-veq1-slicer-planted

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

check-floorplan-veq1: $(V1_FLOW)/3_place.odb
	rm -rf $(V1_CHECK_OUT)/floorplan && mkdir -p $(V1_CHECK_OUT)/floorplan
	cp $(V1_FLOW)/1_floorplan.def $(V1_FLOW)/3_place.def $(V1_CHECK_OUT)/floorplan/
	$(V1_FLOORPLAN_CHECK) --floorplan $(V1_CHECK_OUT)/floorplan/1_floorplan.def \
	    --placed $(V1_CHECK_OUT)/floorplan/3_place.def

check-floorplan-final-veq1: $(V1_FLOW)/final.odb
	rm -rf $(V1_CHECK_OUT)/floorplan_final && mkdir -p $(V1_CHECK_OUT)/floorplan_final
	cp $(V1_FLOW)/1_floorplan.def $(V1_FLOW)/final.def $(V1_CHECK_OUT)/floorplan_final/
	$(V1_FLOORPLAN_CHECK) --floorplan $(V1_CHECK_OUT)/floorplan_final/1_floorplan.def \
	    --placed $(V1_CHECK_OUT)/floorplan_final/final.def --routed

# A copy of the placed DEF with the orientations of the two centroid tables swapped must fail the floorplan
# check on the tables, and on nothing else.
V1_TABLES_BAD := $(V1_CHECK_OUT)/floorplan_tables

check-floorplan-veq1-bad: $(V1_FLOW)/3_place.odb
	rm -rf $(V1_TABLES_BAD) && mkdir -p $(V1_TABLES_BAD)
	cp $(V1_FLOW)/1_floorplan.def $(V1_TABLES_BAD)/
	awk '$$3 == "fakeram7_256x32" && $$(NF - 1) == "FN" { $$(NF - 1) = "N"; swapped++; print; next } \
	    $$3 == "fakeram7_256x32" && $$(NF - 1) == "N" { $$(NF - 1) = "FN"; swapped++ } \
	    { print } END { if (swapped != 2) exit 1 }' $(V1_FLOW)/3_place.def > $(V1_TABLES_BAD)/3_place.def
	$(V1_FLOORPLAN_CHECK) --floorplan $(V1_TABLES_BAD)/1_floorplan.def --placed $(V1_TABLES_BAD)/3_place.def \
	    > $(V1_TABLES_BAD)/check.txt; status=$$?; \
	    cat $(V1_TABLES_BAD)/check.txt; \
	    test $$status -eq 1 && grep -q '^1 failed$$' $(V1_TABLES_BAD)/check.txt \
	    && grep -q '^FAIL  centroid tables  N west, FN east$$' $(V1_TABLES_BAD)/check.txt \
	    && echo "check-floorplan-veq1-bad: the check fails on the centroid tables, as it must"

# A copy of the placed DEF with m_axis_tvalid moved down the east edge to y = 21.996 um, beside the centroid
# tables, must fail the floorplan check on the output pins, and on nothing else.
V1_PINS_BAD := $(V1_CHECK_OUT)/floorplan_pins

check-floorplan-veq1-pins-bad: $(V1_FLOW)/3_place.odb
	rm -rf $(V1_PINS_BAD) && mkdir -p $(V1_PINS_BAD)
	cp $(V1_FLOW)/1_floorplan.def $(V1_PINS_BAD)/
	awk '$$1 == "UNITS" { y = int(21.996 * $$4 + 0.5) } \
	    $$2 == "m_axis_tvalid" && $$4 == "NET" { moving = 1 } \
	    moving && $$2 == "FIXED" { moved = sub(/ -?[0-9]+ \) /, " " y " ) "); moving = 0 } \
	    { print } END { if (!moved) exit 1 }' $(V1_FLOW)/3_place.def > $(V1_PINS_BAD)/3_place.def
	$(V1_FLOORPLAN_CHECK) --floorplan $(V1_PINS_BAD)/1_floorplan.def --placed $(V1_PINS_BAD)/3_place.def \
	    > $(V1_PINS_BAD)/check.txt; status=$$?; \
	    cat $(V1_PINS_BAD)/check.txt; \
	    test $$status -eq 1 && grep -q '^1 failed$$' $(V1_PINS_BAD)/check.txt \
	    && grep -q '^FAIL  output pins .* below the tables. top at .*, first m_axis_tvalid' $(V1_PINS_BAD)/check.txt \
	    && echo "check-floorplan-veq1-pins-bad: the check fails on the output pins, as it must"

# ------------------------------------------------------------------------------
# Clock tree and scan
# ------------------------------------------------------------------------------

# The clock report reads the settings of the level that FLOW_LEVEL names.
V1_CLOCK_OUT := $(V1_CHECK_OUT)/clocks

check-clocks-veq1: export FLOW_LEVEL := veq1
check-clocks-veq1:
	rm -rf $(V1_CLOCK_OUT) && mkdir -p $(V1_CLOCK_OUT)
	cp $(V1_FLOW)/final.odb $(V1_FLOW)/final.slow.spef $(V1_FLOW)/final.typical.spef $(V1_FLOW)/final.fast.spef \
	    $(V1_CLOCK_OUT)/
	$(call run_clock_report,slow,$(V1_CLOCK_OUT)/final.odb,$(V1_CLOCK_OUT)/final.slow.spef,$(V1_CLOCK_OUT)/slow.txt)
	$(call run_clock_report,typical,$(V1_CLOCK_OUT)/final.odb,$(V1_CLOCK_OUT)/final.typical.spef,$(V1_CLOCK_OUT)/typical.txt)
	$(call run_clock_report,fast,$(V1_CLOCK_OUT)/final.odb,$(V1_CLOCK_OUT)/final.fast.spef,$(V1_CLOCK_OUT)/fast.txt)
	$(PYTHON) scripts/check_clocks.py --level veq1 \
	    $(V1_CLOCK_OUT)/slow.txt $(V1_CLOCK_OUT)/typical.txt $(V1_CLOCK_OUT)/fast.txt

V1_SCAN_OUT := $(V1_CHECK_OUT)/scan

scan-shift-veq1:
	rm -rf $(V1_SCAN_OUT) && mkdir -p $(V1_SCAN_OUT)
	cp $(V1_FLOW)/final.v $(V1_SCAN_OUT)/veq1.v
	cp $(V1_FLOW)/logs/3_place.log $(V1_SCAN_OUT)/place.log
	$(call run_scan_shift,$(V1_SCAN_OUT)/veq1.v,$(V1_SCAN_OUT)/place.log,$(V1_SCAN_OUT)) --top veq1

# ------------------------------------------------------------------------------
# Four-state runs
# ------------------------------------------------------------------------------

# The bench takes its top and lane count from the defines of the sign-off description, so that these runs
# build it as the sign-off does. A run without them would test the two-lane top, so it is refused.
V1_BENCH_DEFINES = $(shell $(PYTHON) -c 'import json; \
                       print(" ".join(json.load(open("veq1/design.json"))["bench"].get("defines", [])))')
V1_BENCH_ARGS    = $(call sim_defines,$(V1_BENCH_DEFINES))
V1_RTL_SIM       := $(V1_CHECK_OUT)/four_state
V1_NETLIST_SIM   := $(V1_CHECK_OUT)/four_state_netlist

four-state-veq1: $(V1_CASES)/written
	test -n "$(V1_BENCH_DEFINES)" || { echo "$@: veq1/design.json gives the bench no defines"; exit 1; }
	$(call run_four_state_bench,$(V1_BENCH_ARGS) $(V1_RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS),core_reset,5,\
	    $(V1_RTL_SIM),$(R2_BENCH),+cases=$(V1_CASES))

four-state-netlist-veq1: $(V1_CASES)/written
	test -n "$(V1_BENCH_DEFINES)" || { echo "$@: veq1/design.json gives the bench no defines"; exit 1; }
	rm -rf $(V1_NETLIST_SIM) && mkdir -p $(V1_NETLIST_SIM)
	cp $(V1_FLOW)/final.v $(V1_NETLIST_SIM)/veq1.v
	$(PYTHON) scripts/scan_shift.py --models-only --out $(V1_NETLIST_SIM)
	$(call run_four_state_bench,$(V1_BENCH_ARGS) $(V1_NETLIST_SIM)/cell_models.v $(MACRO_MODELS) \
	    $(V1_NETLIST_SIM)/veq1.v,core_reset,5,$(V1_NETLIST_SIM),$(R2_BENCH),+cases=$(V1_CASES))

# ------------------------------------------------------------------------------
# Abstract check and model comparison
# ------------------------------------------------------------------------------

V1_LEF_CHECK = $(PYTHON) scripts/check_lef.py --gds $(V1_VIEW_OUT)/veq1.gds \
                   --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --lyt $(KIT_DIR)/KLayout/asap7.lyt \
                   --specification doc/specification.rst --interface doc/interface.rst

check-lef-veq1: views-veq1
	rm -rf $(V1_CHECK_OUT)/lef && mkdir -p $(V1_CHECK_OUT)/lef
	cp $(V1_FLOW)/final.def $(V1_CHECK_OUT)/lef/
	$(V1_LEF_CHECK) --def $(V1_CHECK_OUT)/lef/final.def --lef $(V1_VIEW_OUT)/veq1.lef

# A copy of the built abstract with reserved M7 track 1206 (x = 77.200 um) obstructed must fail the check
# on that track.
V1_LEF_BAD := $(V1_CHECK_OUT)/lef_blocked

check-lef-blocked-veq1: views-veq1
	rm -rf $(V1_LEF_BAD) && mkdir -p $(V1_LEF_BAD)
	cp $(V1_FLOW)/final.def $(V1_LEF_BAD)/
	awk '{ print } /^    LAYER M7 ;$$/ && !done { print "     RECT  77.184 0 77.216 104.76 ;"; done = 1 } \
	    END { if (!done) exit 1 }' $(V1_VIEW_OUT)/veq1.lef > $(V1_LEF_BAD)/blocked.lef
	$(V1_LEF_CHECK) --def $(V1_LEF_BAD)/final.def --lef $(V1_LEF_BAD)/blocked.lef > $(V1_LEF_BAD)/blocked.txt; \
	    status=$$?; \
	    cat $(V1_LEF_BAD)/blocked.txt; \
	    test $$status -eq 1 && grep -q '^      track 1206 at x = 77.200 um' $(V1_LEF_BAD)/blocked.txt \
	    && echo "check-lef-blocked-veq1: the check fails on the blocked track, as it must"

model-timing-veq1: views-veq1
	$(PYTHON) scripts/model_timing.py --views $(V1_VIEW_OUT) --model-sdc $(V1_FLOW)/views/veq1.model.sdc \
	    --netlist $(V1_VIEW_OUT)/veq1.v --top veq1 --corners "$(VIEW_CORNERS)" \
	    --sta "$(STA) -no_init -threads $(THREADS) -exit" --layout-timer "$(PNR)" --out $(V1_CHECK_OUT)/models

# ------------------------------------------------------------------------------
# Slicer proof with a planted fault
# ------------------------------------------------------------------------------

# The proof of the routed netlist against the RTL stands in for the register comparison of the lane 0 slicer.
# A copy of the routed netlist whose x_s15[3] register loads the next state of x_s15[4] must fail it. Only
# an equivalent verdict passes, so an undecided proof counts as a failure here too.
V1_SLICER_BAD := $(V1_CHECK_OUT)/equiv_slicer

equiv-veq1-slicer-bad: $(V1_FLOW)/final.odb $(V1_SYNTH)/veq1.v
	rm -rf $(V1_SLICER_BAD) && mkdir -p $(V1_SLICER_BAD)
	$(PYTHON) scripts/drop_ports.py $(V1_FLOW)/final.v $(V1_SLICER_BAD)/final_noscan.v scan_out
	awk '/u_slicer\.x_s15\[3\]\$$_DFFE_PP_ / { three = 1 } /u_slicer\.x_s15\[4\]\$$_DFFE_PP_ / { four = 1 } \
	    three && /\.D\(/ { match($$0, /\.D\([^)]*\)/); d3 = substr($$0, RSTART, RLENGTH); n3 = NR; three = 0 } \
	    four && /\.D\(/ { match($$0, /\.D\([^)]*\)/); d4 = substr($$0, RSTART, RLENGTH); four = 0 } \
	    { line[NR] = $$0 } \
	    END { if (!n3 || d4 == "") exit 1; sub(/\.D\([^)]*\)/, d4, line[n3]); \
	          for (i = 1; i <= NR; i++) print line[i] }' \
	    $(V1_SLICER_BAD)/final_noscan.v > $(V1_SLICER_BAD)/planted.v
	! cmp -s $(V1_SLICER_BAD)/final_noscan.v $(V1_SLICER_BAD)/planted.v
	if $(MAKE) --no-print-directory equiv-veq1-slicer-planted; then \
	    echo "$@: the proof passed a netlist with a planted slicer fault"; exit 1; fi
	grep -E 'Verdict: ' $(V1_SLICER_BAD)/proof/equiv.log | tail -1 | grep -v 'Verdict: EQUIVALENT'
	@echo "$@: the proof fails on the planted slicer fault, as it must"

equiv-veq1-slicer-planted:
	$(call prove_against_rtl,$(V1_SLICER_BAD)/planted.v,scan_out,$(V1_SYNTH),$(V1_RTL_FILES),$(realpath $(BUILD))/veq1/checks/equiv_slicer/proof,veq1)

# ------------------------------------------------------------------------------
# Via enclosure
# ------------------------------------------------------------------------------

.PHONY: check-vias-veq1 check-vias-veq1-planted

check-vias-veq1: $(V1_FLOW)/final.gds
	$(call check_via_enclosure,$(V1_FLOW)/final.gds,$(V1_CHECK_OUT)/vias)

check-vias-veq1-planted: $(V1_FLOW)/final.gds
	$(call check_via_enclosure_planted,$(V1_FLOW)/final.gds,$(V1_CHECK_OUT)/vias_planted,check-vias-veq1-planted)
