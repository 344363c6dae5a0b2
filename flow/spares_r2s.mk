# ------------------------------------------------------------------------------
# spares_r2s.mk : spare cell base veq-r2s on the revision 2 database
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/eco_r2.mk, whose routed database is the start of the stage.

R2S_DIR    := $(BUILD)/r2s
SPARE_OUT  := $(R2S_DIR)/spares
R2S_VIEWS  := $(R2S_DIR)/views
R2S_CHECKS := $(R2S_DIR)/checks

.PHONY: spares-r2s views-r2s signoff-r2s frozen-r2s layout-checks-r2s equiv-r2s
.PHONY: check-floorplan-r2s check-clocks-r2s check-lef-r2s scan-shift-r2s four-state-r2s four-state-netlist-r2s
.PHONY: model-timing-r2s

spares-r2s: $(SPARE_OUT)/final.gds
views-r2s:  $(R2S_VIEWS)/manifest.txt
views:      $(R2S_VIEWS)/manifest.txt
all:        spares-r2s

# ------------------------------------------------------------------------------
# Spare stage
# ------------------------------------------------------------------------------

$(BUILD)/stamps/spares-r2s.sha: $(ECO_OUT)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_OUT)/final.def constraints/func.sdc $(BACKEND_COMMON) flow/scan.tcl \
	    flow/settings_r2s.tcl flow/spares_r2s.tcl $(wildcard $(FLOW_TOOL_OPTIONS))

$(SPARE_OUT)/final.odb: $(BUILD)/stamps/spares-r2s.sha
	rm -rf $(SPARE_OUT) && mkdir -p $(SPARE_OUT)/logs $(SPARE_OUT)/reports
	SPARE_START=$(ECO_OUT)/final.odb SPARE_DIR=$(SPARE_OUT) $(BACKEND_ENV) FLOW_DIR=$(SPARE_OUT) \
	    $(PNR) flow/spares_r2s.tcl > $(SPARE_OUT)/logs/spares.log 2>&1 || { tail -30 $(SPARE_OUT)/logs/spares.log; exit 1; }
	grep -E '^(spare: [0-9]|spare: register|spare: refused|timing spares_r2s )' $(SPARE_OUT)/logs/spares.log

$(SPARE_OUT)/final.gds: $(SPARE_OUT)/final.odb flow/gds.py
	$(call stream_gds,$(SPARE_OUT)/final.def,$@,$(SPARE_OUT)/logs/gds.log)

$(SPARE_OUT)/final.png: $(SPARE_OUT)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARE_OUT)/final.def PICTURE_PNG=$@ PICTURE_MARK='spare_*' \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(SPARE_OUT)/logs/picture.log 2>&1 \
	    || { tail -20 $(SPARE_OUT)/logs/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

R2S_VIEW_ENV = VIEW_DIR=$(R2S_VIEWS) VIEW_WORK=$(SPARE_OUT)/views $(BACKEND_ENV) FLOW_DIR=$(SPARE_OUT)

$(R2S_VIEWS)/veq.lef: $(SPARE_OUT)/final.odb
	mkdir -p $(R2S_VIEWS) $(SPARE_OUT)/views $(SPARE_OUT)/logs
	find $(R2S_VIEWS) -maxdepth 1 -type f $(foreach name,$(VIEW_FILES) manifest.txt,! -name $(name)) -delete
	for corner in $(VIEW_CORNERS); do \
	    VIEW_STEP=model VIEW_CORNER=$$corner $(R2S_VIEW_ENV) $(PNR) flow/views.tcl > $(SPARE_OUT)/logs/views_$$corner.log 2>&1 \
	        || { tail -30 $(SPARE_OUT)/logs/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEW_STEP=mode VIEW_MODE=$$mode $(R2S_VIEW_ENV) $(PNR) flow/views.tcl > $(SPARE_OUT)/logs/views_$$mode.log 2>&1 \
	        || { tail -30 $(SPARE_OUT)/logs/views_$$mode.log; exit 1; }; \
	done
	VIEW_STEP=abstract $(R2S_VIEW_ENV) $(PNR) flow/views.tcl > $(SPARE_OUT)/logs/views.log 2>&1 \
	    || { tail -30 $(SPARE_OUT)/logs/views.log; exit 1; }

$(R2S_VIEWS)/veq.gds: $(SPARE_OUT)/final.gds
	mkdir -p $(R2S_VIEWS)
	cp $< $@

$(R2S_VIEWS)/manifest.txt: $(R2S_VIEWS)/veq.lef $(R2S_VIEWS)/veq.gds FORCE
	$(PYTHON) scripts/manifest.py --views $(R2S_VIEWS) --files $(VIEW_FILES) \
	    --signoff $(BUILD)/signoff/veq-r2s/report.json --source layout $(SPARE_OUT)/final.def \
	    --source gds $(R2S_VIEWS)/veq.gds \
	    $(foreach mode,$(VIEW_MODES),--source $(mode)-constraints constraints/$(mode).sdc) --out $@

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------

R2S_CHECK_LIST := check-floorplan-r2s check-spares-r2s check-clocks-r2s check-lef-r2s scan-shift-r2s four-state-r2s \
                  four-state-netlist-r2s

frozen-r2s: spares-r2s $(R2_SRC)/applied
	$(SIGNOFF) run signoff/veq_r2s.toml --only lock,frozen -j $(THREADS) --out $(BUILD)/signoff/frozen-r2s

layout-checks-r2s: spares-r2s $(R2_SRC)/applied
	$(SIGNOFF) run signoff/veq_r2s.toml --only frozen,placement,macros,grid,routing,constrained,sdc,exceptions,slack \
	    -j $(THREADS) --out $(BUILD)/signoff/layout-r2s

signoff-r2s: spares-r2s views-r2s $(R2_SRC)/applied
	@failed=0; \
	$(SIGNOFF) run signoff/veq_r2s.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/veq-r2s || failed=1; \
	$(MAKE) --no-print-directory views-r2s || failed=1; \
	for check in $(R2S_CHECK_LIST); do \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	test $$failed -eq 0

# The spare netlist carries the scan chains, so its scan outputs are taken off before the proof.
equiv-r2s: $(SPARE_OUT)/final.odb $(R2_SYNTH)/veq.v
	$(PYTHON) scripts/drop_ports.py $(SPARE_OUT)/final.v $(SPARE_OUT)/final_noscan.v scan_out
	$(call prove_against_rtl,$(SPARE_OUT)/final_noscan.v,scan_out,$(R2_SYNTH),$(R2_RTL_FILES),$(realpath $(BUILD))/r2s/equiv)

check-floorplan-r2s: $(SPARE_OUT)/final.odb $(FLOW_OUT)/1_floorplan.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(FLOW_OUT)/1_floorplan.def --placed $(SPARE_OUT)/final.def

check-clocks-r2s: $(SPARE_OUT)/final.odb
	rm -rf $(R2S_CHECKS)/clocks && mkdir -p $(R2S_CHECKS)/clocks
	cp $(SPARE_OUT)/final.odb $(SPARE_OUT)/final.slow.spef $(SPARE_OUT)/final.typical.spef \
	    $(SPARE_OUT)/final.fast.spef $(R2S_CHECKS)/clocks/
	$(call run_clock_report,slow,$(R2S_CHECKS)/clocks/final.odb,$(R2S_CHECKS)/clocks/final.slow.spef,$(R2S_CHECKS)/clocks/slow.txt)
	$(call run_clock_report,typical,$(R2S_CHECKS)/clocks/final.odb,$(R2S_CHECKS)/clocks/final.typical.spef,$(R2S_CHECKS)/clocks/typical.txt)
	$(call run_clock_report,fast,$(R2S_CHECKS)/clocks/final.odb,$(R2S_CHECKS)/clocks/final.fast.spef,$(R2S_CHECKS)/clocks/fast.txt)
	$(PYTHON) scripts/check_clocks.py \
	    $(R2S_CHECKS)/clocks/slow.txt $(R2S_CHECKS)/clocks/typical.txt $(R2S_CHECKS)/clocks/fast.txt

# The release 1.0 abstract must describe the spare layout, and the spare base's own abstract must equal it.
check-lef-r2s: $(SPARE_OUT)/final.gds $(VIEW_OUT)/manifest.txt $(R2S_VIEWS)/manifest.txt
	$(PYTHON) scripts/check_lef.py --def $(SPARE_OUT)/final.def --gds $(SPARE_OUT)/final.gds \
	    --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --lyt $(KIT_DIR)/KLayout/asap7.lyt \
	    --specification doc/specification.rst --interface doc/interface.rst --lef $(VIEW_OUT)/veq.lef
	cmp $(VIEW_OUT)/veq.lef $(R2S_VIEWS)/veq.lef && echo "check-lef-r2s: abstract equal to release 1.0's"

scan-shift-r2s: $(SPARE_OUT)/final.odb
	rm -rf $(R2S_CHECKS)/scan && mkdir -p $(R2S_CHECKS)/scan
	cp $(SPARE_OUT)/final.v $(R2S_CHECKS)/scan/veq.v
	cp $(SPARE_OUT)/logs/spares.log $(R2S_CHECKS)/scan/spares.log
	$(call run_scan_shift,$(R2S_CHECKS)/scan/veq.v,$(R2S_CHECKS)/scan/spares.log,$(R2S_CHECKS)/scan)

four-state-r2s: $(R2_SRC)/applied
	$(call run_four_state_bench,$(R2_RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS),core_reset,5,$(R2S_CHECKS)/four_state,$(R2_BENCH),+cases=$(R2_CASES))

four-state-netlist-r2s: $(SPARE_OUT)/final.odb $(R2_SRC)/applied
	rm -rf $(R2S_CHECKS)/four_state_netlist && mkdir -p $(R2S_CHECKS)/four_state_netlist
	cp $(SPARE_OUT)/final.v $(R2S_CHECKS)/four_state_netlist/veq.v
	$(PYTHON) scripts/scan_shift.py --models-only --out $(R2S_CHECKS)/four_state_netlist
	$(call run_four_state_bench,$(R2S_CHECKS)/four_state_netlist/cell_models.v $(MACRO_MODELS) $(R2S_CHECKS)/four_state_netlist/veq.v,core_reset,5,$(R2S_CHECKS)/four_state_netlist,$(R2_BENCH),+cases=$(R2_CASES))

model-timing-r2s: views-r2s
	$(PYTHON) scripts/model_timing.py --views $(R2S_VIEWS) --model-sdc $(SPARE_OUT)/views/veq.model.sdc \
	    --netlist $(R2S_VIEWS)/veq.v --corners "$(VIEW_CORNERS)" --sta "$(STA) -no_init -threads $(THREADS) -exit" \
	    --layout-timer "$(PNR)" --out $(R2S_CHECKS)/models

# ------------------------------------------------------------------------------
# Spare cell rules
# ------------------------------------------------------------------------------

.PHONY: check-spares-r2s check-spares-r2s-bad

SPARE_CHECK := $(PYTHON) scripts/check_spares.py --settings flow/settings_r2s.tcl --lef-dir $(KIT_DIR)/lef

check-spares-r2s: $(SPARE_OUT)/final.odb
	rm -rf $(R2S_CHECKS)/spares && mkdir -p $(R2S_CHECKS)/spares
	cp $(ECO_OUT)/final.def $(R2S_CHECKS)/spares/start.def
	cp $(SPARE_OUT)/final.def $(R2S_CHECKS)/spares/final.def
	$(SPARE_CHECK) --start $(R2S_CHECKS)/spares/start.def --final $(R2S_CHECKS)/spares/final.def

# Each planted copy of the spare DEF must fail the check on the rule of its fault, and on nothing else.
SPARES_BAD := $(R2S_CHECKS)/spares_planted

check-spares-r2s-bad: $(SPARE_OUT)/final.odb
	rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	cp $(ECO_OUT)/final.def $(SPARES_BAD)/start.def
	cp $(SPARE_OUT)/final.def $(SPARES_BAD)/final.def
	$(PYTHON) scripts/plant_spare_faults.py --settings flow/settings_r2s.tcl --lef-dir $(KIT_DIR)/lef \
	    --def $(SPARES_BAD)/final.def --out $(SPARES_BAD)
	@failed=0; \
	for entry in site:sites wire:clearance input:connections clock:connections; do \
	    fault=$${entry%%:*}; rule=$${entry#*:}; \
	    $(SPARE_CHECK) --start $(SPARES_BAD)/start.def --final $(SPARES_BAD)/$$fault.def > $(SPARES_BAD)/$$fault.txt; \
	    status=$$?; \
	    echo "--- $$fault.def"; grep -v '^INFO  scan chain ' $(SPARES_BAD)/$$fault.txt; \
	    if test $$status -eq 1 && grep -q '^1 failed$$' $(SPARES_BAD)/$$fault.txt \
	        && grep -q "^FAIL  $$rule " $(SPARES_BAD)/$$fault.txt; then \
	        echo "$@: $$fault.def fails on $$rule alone, as it must"; \
	    else \
	        echo "$@: $$fault.def did not fail on $$rule alone (exit $$status)"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0
