# ------------------------------------------------------------------------------
# eco_r2.mk : revision 2 as an ECO on the routed release 1.0 database
# ------------------------------------------------------------------------------
# Included after flow/backend.mk and flow/sources.mk, whose revision 2 copy under $(R2_DIR) is synthesized
# by the same script.

R2_SYNTH     := $(R2_DIR)/synth
ECO_OUT      := $(R2_DIR)/eco
R2_VIEW_OUT  := $(R2_DIR)/views
R2_CHECKS    := $(R2_DIR)/checks

.PHONY: r2-synth eco-r2 views-r2 signoff-r2 frozen-r2 layout-checks-r2 equiv-r2
.PHONY: check-floorplan-r2 check-clocks-r2 check-lef-r2 scan-shift-r2 four-state-r2 four-state-netlist-r2 eco-paths-r2 model-timing-r2

r2-synth:   $(R2_SYNTH)/veq.v
eco-r2:     $(ECO_OUT)/final.gds
views-r2:   $(R2_VIEW_OUT)/manifest.txt
views:      $(R2_VIEW_OUT)/manifest.txt
all:        eco-r2

# ------------------------------------------------------------------------------
# Synthesis and equivalence
# ------------------------------------------------------------------------------

$(BUILD)/stamps/r2-synth.sha: $(R2_SRC)/applied FORCE
	@$(PYTHON) scripts/stamp.py $@ $(R2_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk

$(R2_SYNTH)/veq.v: $(BUILD)/stamps/r2-synth.sha
	$(call synthesize_into,$(R2_SYNTH),$(R2_RTL_FILES))

# The ECO netlist carries the scan chains, so its scan outputs are taken off before the proof.
equiv-r2: $(ECO_OUT)/final.odb $(R2_SYNTH)/veq.v
	$(PYTHON) scripts/drop_ports.py $(ECO_OUT)/final.v $(ECO_OUT)/final_noscan.v scan_out
	$(call prove_against_rtl,$(ECO_OUT)/final_noscan.v,scan_out,$(R2_SYNTH),$(R2_RTL_FILES),$(realpath $(BUILD))/r2/equiv)

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

$(BUILD)/stamps/eco-r2.sha: $(FLOW_OUT)/final.odb $(R2_SYNTH)/veq.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_OUT)/final.def $(R2_SYNTH)/veq.v constraints/func.sdc $(BACKEND_COMMON) \
	    flow/scan.tcl flow/eco_r2.tcl tools/eco_patch.tcl tools/tools.mk

# The patch is found in a scratch session and applied to the routed database in a session of its own.
$(ECO_OUT)/final.odb: $(BUILD)/stamps/eco-r2.sha
	rm -rf $(ECO_OUT) && mkdir -p $(ECO_OUT)/logs
	$(call extract_eco_patch,$(FLOW_OUT)/final.odb,$(R2_SYNTH)/veq.v,$(ECO_OUT)/patch.txt)
	ECO_START=$(FLOW_OUT)/final.odb ECO_PATCH=$(ECO_OUT)/patch.txt ECO_DIR=$(ECO_OUT) \
	    $(BACKEND_ENV) FLOW_DIR=$(ECO_OUT) $(PNR) flow/eco_r2.tcl > $(ECO_OUT)/logs/eco.log 2>&1 || { tail -30 $(ECO_OUT)/logs/eco.log; exit 1; }
	grep -E '^(eco: [0-9]|eco: repair|timing eco_r2 )' $(ECO_OUT)/logs/eco.log

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb flow/gds.py
	$(call stream_gds,$(ECO_OUT)/final.def,$@,$(ECO_OUT)/logs/gds.log)

$(ECO_OUT)/final.png: $(ECO_OUT)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_OUT)/final.def PICTURE_PNG=$@ \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(ECO_OUT)/logs/picture.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/logs/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views of the ECO database
# ------------------------------------------------------------------------------

R2_VIEW_ENV = VIEW_DIR=$(R2_VIEW_OUT) VIEW_WORK=$(ECO_OUT)/views $(BACKEND_ENV) FLOW_DIR=$(ECO_OUT)

$(R2_VIEW_OUT)/veq.lef: $(ECO_OUT)/final.odb
	mkdir -p $(R2_VIEW_OUT) $(ECO_OUT)/views $(ECO_OUT)/logs
	find $(R2_VIEW_OUT) -maxdepth 1 -type f $(foreach name,$(VIEW_FILES) manifest.txt,! -name $(name)) -delete
	for corner in $(VIEW_CORNERS); do \
	    VIEW_STEP=model VIEW_CORNER=$$corner $(R2_VIEW_ENV) $(PNR) flow/views.tcl > $(ECO_OUT)/logs/views_$$corner.log 2>&1 \
	        || { tail -30 $(ECO_OUT)/logs/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEW_STEP=mode VIEW_MODE=$$mode $(R2_VIEW_ENV) $(PNR) flow/views.tcl > $(ECO_OUT)/logs/views_$$mode.log 2>&1 \
	        || { tail -30 $(ECO_OUT)/logs/views_$$mode.log; exit 1; }; \
	done
	VIEW_STEP=abstract $(R2_VIEW_ENV) $(PNR) flow/views.tcl > $(ECO_OUT)/logs/views.log 2>&1 \
	    || { tail -30 $(ECO_OUT)/logs/views.log; exit 1; }

$(R2_VIEW_OUT)/veq.gds: $(ECO_OUT)/final.gds
	mkdir -p $(R2_VIEW_OUT)
	cp $< $@

$(R2_VIEW_OUT)/manifest.txt: $(R2_VIEW_OUT)/veq.lef $(R2_VIEW_OUT)/veq.gds FORCE
	$(PYTHON) scripts/manifest.py --views $(R2_VIEW_OUT) --files $(VIEW_FILES) \
	    --signoff $(BUILD)/signoff/veq-r2/report.json --source layout $(ECO_OUT)/final.def \
	    --source gds $(R2_VIEW_OUT)/veq.gds \
	    $(foreach mode,$(VIEW_MODES),--source $(mode)-constraints constraints/$(mode).sdc) --out $@

# ------------------------------------------------------------------------------
# Sign-off and own checks of the ECO database
# ------------------------------------------------------------------------------

# The frozen check in CI; the ECO stage itself fails on router violations or negative slack in the flow's timing
frozen-r2: eco-r2 $(R2_SRC)/applied
	$(SIGNOFF) run signoff/veq_r2.toml --only lock,frozen -j $(THREADS) --out $(BUILD)/signoff/frozen-r2

layout-checks-r2: eco-r2 $(R2_SRC)/applied
	$(SIGNOFF) run signoff/veq_r2.toml --only frozen,placement,macros,grid,routing,constrained,sdc,exceptions,slack \
	    -j $(THREADS) --out $(BUILD)/signoff/layout-r2

signoff-r2: eco-r2 views-r2
	@failed=0; \
	$(SIGNOFF) run signoff/veq_r2.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/veq-r2 || failed=1; \
	$(MAKE) --no-print-directory views-r2 || failed=1; \
	for check in check-floorplan-r2 check-clocks-r2 check-lef-r2 scan-shift-r2 four-state-r2 four-state-netlist-r2; do \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	test $$failed -eq 0

check-floorplan-r2: $(ECO_OUT)/final.odb $(FLOW_OUT)/1_floorplan.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(FLOW_OUT)/1_floorplan.def --placed $(ECO_OUT)/final.def

check-clocks-r2:
	rm -rf $(R2_CHECKS)/clocks && mkdir -p $(R2_CHECKS)/clocks
	cp $(ECO_OUT)/final.odb $(ECO_OUT)/final.slow.spef $(ECO_OUT)/final.typical.spef $(ECO_OUT)/final.fast.spef \
	    $(R2_CHECKS)/clocks/
	$(call run_clock_report,slow,$(R2_CHECKS)/clocks/final.odb,$(R2_CHECKS)/clocks/final.slow.spef,$(R2_CHECKS)/clocks/slow.txt)
	$(call run_clock_report,typical,$(R2_CHECKS)/clocks/final.odb,$(R2_CHECKS)/clocks/final.typical.spef,$(R2_CHECKS)/clocks/typical.txt)
	$(call run_clock_report,fast,$(R2_CHECKS)/clocks/final.odb,$(R2_CHECKS)/clocks/final.fast.spef,$(R2_CHECKS)/clocks/fast.txt)
	$(PYTHON) scripts/check_clocks.py \
	    $(R2_CHECKS)/clocks/slow.txt $(R2_CHECKS)/clocks/typical.txt $(R2_CHECKS)/clocks/fast.txt

# The release 1.0 abstract must still describe the ECO layout: the same pins and every reserved track open.
check-lef-r2: $(ECO_OUT)/final.gds $(VIEW_OUT)/manifest.txt
	$(PYTHON) scripts/check_lef.py --def $(ECO_OUT)/final.def --gds $(ECO_OUT)/final.gds \
	    --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --lyt $(KIT_DIR)/KLayout/asap7.lyt \
	    --specification doc/specification.rst --interface doc/interface.rst --lef $(VIEW_OUT)/veq.lef

scan-shift-r2:
	rm -rf $(R2_CHECKS)/scan && mkdir -p $(R2_CHECKS)/scan
	cp $(ECO_OUT)/final.v $(R2_CHECKS)/scan/veq.v
	cp $(ECO_OUT)/logs/eco.log $(R2_CHECKS)/scan/eco.log
	$(call run_scan_shift,$(R2_CHECKS)/scan/veq.v,$(R2_CHECKS)/scan/eco.log,$(R2_CHECKS)/scan)

four-state-r2: $(R2_SRC)/applied
	$(call run_four_state_bench,$(R2_RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS),core_reset,5,$(R2_CHECKS)/four_state,$(R2_BENCH),+cases=$(R2_CASES))

four-state-netlist-r2: $(R2_SRC)/applied
	rm -rf $(R2_CHECKS)/four_state_netlist && mkdir -p $(R2_CHECKS)/four_state_netlist
	cp $(ECO_OUT)/final.v $(R2_CHECKS)/four_state_netlist/veq.v
	$(PYTHON) scripts/scan_shift.py --models-only --out $(R2_CHECKS)/four_state_netlist
	$(call run_four_state_bench,$(R2_CHECKS)/four_state_netlist/cell_models.v $(MACRO_MODELS) $(R2_CHECKS)/four_state_netlist/veq.v,core_reset,5,$(R2_CHECKS)/four_state_netlist,$(R2_BENCH),+cases=$(R2_CASES))

# Slack of the endpoints that revision 2 adds or changes, on the release 1.0 and the ECO layouts
eco-paths-r2: $(ECO_OUT)/final.odb
	mkdir -p $(R2_CHECKS)/paths
	for layout in $(FLOW_OUT):release $(ECO_OUT):eco; do \
	    PATHS_LAYOUT=$${layout%%:*} PATHS_LABEL=$${layout##*:} $(BACKEND_ENV) FLOW_DIR=$(R2_CHECKS)/paths/work \
	        $(PNR) scripts/eco_paths.tcl > $(R2_CHECKS)/paths/$${layout##*:}.log 2>&1 \
	        || { tail -20 $(R2_CHECKS)/paths/$${layout##*:}.log; exit 1; }; \
	done
	grep -h -A12 '^layout ' $(R2_CHECKS)/paths/release.log | head -12
	grep -h -A12 '^layout ' $(R2_CHECKS)/paths/eco.log | tail -11

# The timing models of the ECO database against flat timing of its routed netlist at the ports
model-timing-r2: views-r2
	$(PYTHON) scripts/model_timing.py --views $(R2_VIEW_OUT) --model-sdc $(ECO_OUT)/views/veq.model.sdc \
	    --netlist $(R2_VIEW_OUT)/veq.v --corners "$(VIEW_CORNERS)" --sta "$(STA) -no_init -threads $(THREADS) -exit" \
	    --layout-timer "$(PNR)" --out $(R2_CHECKS)/models
