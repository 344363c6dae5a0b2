# ------------------------------------------------------------------------------
# veq_checks.mk : sign-off and own checks of the release 1.0 layout
# ------------------------------------------------------------------------------
# Included after flow/flow.mk and flow/backend.mk. A layout run can rewrite the routed files at any time, so
# each check below works on its own copy.

NETLIST_SIM = $(CHECK_OUT)/four_state_netlist
SCAN_OUT    = $(CHECK_OUT)/scan
CLOCK_OUT   = $(CHECK_OUT)/clocks

.PHONY: equiv-final early layout-checks signoff-veq four-state-netlist scan-shift check-clocks check-clocks-cts

# ------------------------------------------------------------------------------
# Equivalence and sign-off
# ------------------------------------------------------------------------------

# The routed netlist carries the scan chains, so its scan outputs are taken off before the proof.
equiv-final: finish
	$(PYTHON) scripts/drop_ports.py $(BUILD)/flow/final.v $(BUILD)/flow/final_noscan.v scan_out
	$(call run_equivalence,$(BUILD)/flow/final_noscan.v,scan_out)

early: $(BUILD)/flow/3_place.def
	$(SIGNOFF) run signoff/veq.toml --early $(BUILD)/flow/3_place.def --out $(BUILD)/signoff/early

layout-checks: finish
	$(SIGNOFF) run signoff/veq.toml --only placement,macros,grid,routing,constrained,sdc,exceptions,slack \
	    -j $(THREADS) --out $(BUILD)/signoff/layout

# The whole sign-off of release 1.0 and its own checks; every step runs, and any failure fails the target.
signoff-veq: gds views
	@failed=0; \
	$(SIGNOFF) run signoff/veq.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/veq || failed=1; \
	$(MAKE) --no-print-directory views || failed=1; \
	for check in check-floorplan check-clocks check-lef scan-shift four-state four-state-netlist; do \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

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
