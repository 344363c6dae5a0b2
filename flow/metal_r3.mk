# ------------------------------------------------------------------------------
# metal_r3.mk : revision 3 wired in metal on the spare base
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/eco_r3.mk. The start is the routed spare base of release 1.4.

.PHONY: metal-r3 metal-plan-r3 views-r3 signoff-r3 frozen-r3 layout-checks-r3 equiv-r3
.PHONY: check-floorplan-r3 check-clocks-r3 check-lef-r3 scan-shift-r3 four-state-r3 four-state-netlist-r3
.PHONY: model-timing-r3

metal-r3:      $(R3_OUT)/final.gds
metal-plan-r3: $(R3_OUT)/plan.txt
views-r3:      $(R3_VIEWS)/manifest.txt
views:         $(R3_VIEWS)/manifest.txt
all:           metal-r3

# ------------------------------------------------------------------------------
# Metal stage
# ------------------------------------------------------------------------------

$(BUILD)/stamps/metal-r3.sha: $(SPARE_OUT)/final.odb FORCE
	@mkdir -p $(BUILD)/stamps
	@$(PYTHON) scripts/stamp.py $@ $(SPARE_OUT)/final.def $(SPARE_OUT)/final.v constraints/func.sdc $(BACKEND_COMMON) \
	    scripts/metal_eco_r3.py flow/metal_r3.tcl $(wildcard $(FLOW_TOOL_OPTIONS))

# The plan finds the signals of the change by their function in the routed netlist and picks the spares.
$(R3_OUT)/plan.txt: $(BUILD)/stamps/metal-r3.sha
	rm -rf $(R3_OUT) && mkdir -p $(R3_OUT)/logs $(R3_OUT)/reports
	$(PYTHON) scripts/metal_eco_r3.py --netlist $(SPARE_OUT)/final.v --def $(SPARE_OUT)/final.def \
	    --liberty-dir $(KIT_DIR)/lib/NLDM --plan $@.tmp --report $(R3_OUT)/plan_report.txt \
	    --registers $(R3_OUT)/registers.txt
	mv $@.tmp $@

$(R3_OUT)/final.odb: $(R3_OUT)/plan.txt
	METAL_START=$(SPARE_OUT)/final.odb METAL_PLAN=$< METAL_DIR=$(R3_OUT) $(BACKEND_ENV) FLOW_DIR=$(R3_OUT) \
	    $(PNR) flow/metal_r3.tcl > $(R3_OUT)/logs/metal.log 2>&1 || { tail -30 $(R3_OUT)/logs/metal.log; exit 1; }
	grep -E '^(metal: [0-9]|timing metal_r3 )' $(R3_OUT)/logs/metal.log

$(R3_OUT)/final.gds: $(R3_OUT)/final.odb flow/gds.py
	$(call stream_gds,$(R3_OUT)/final.def,$@,$(R3_OUT)/logs/gds.log)

# The spare cells in use are marked
$(R3_OUT)/final.png: $(R3_OUT)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R3_OUT)/final.def PICTURE_PNG=$@ PICTURE_MARGIN=1.5 \
	    PICTURE_MARK="$$(awk '/^spare_/ {print $$1}' $(R3_OUT)/plan.txt | sort -u | tr '\n' ' ')" \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(R3_OUT)/logs/picture.log 2>&1 \
	    || { tail -20 $(R3_OUT)/logs/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

R3_VIEW_ENV = VIEW_DIR=$(R3_VIEWS) VIEW_WORK=$(R3_OUT)/views $(BACKEND_ENV) FLOW_DIR=$(R3_OUT)

$(R3_VIEWS)/veq.lef: $(R3_OUT)/final.odb
	mkdir -p $(R3_VIEWS) $(R3_OUT)/views $(R3_OUT)/logs
	find $(R3_VIEWS) -maxdepth 1 -type f $(foreach name,$(VIEW_FILES) manifest.txt,! -name $(name)) -delete
	for corner in $(VIEW_CORNERS); do \
	    VIEW_STEP=model VIEW_CORNER=$$corner $(R3_VIEW_ENV) $(PNR) flow/views.tcl > $(R3_OUT)/logs/views_$$corner.log 2>&1 \
	        || { tail -30 $(R3_OUT)/logs/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEW_STEP=mode VIEW_MODE=$$mode $(R3_VIEW_ENV) $(PNR) flow/views.tcl > $(R3_OUT)/logs/views_$$mode.log 2>&1 \
	        || { tail -30 $(R3_OUT)/logs/views_$$mode.log; exit 1; }; \
	done
	VIEW_STEP=abstract $(R3_VIEW_ENV) $(PNR) flow/views.tcl > $(R3_OUT)/logs/views.log 2>&1 \
	    || { tail -30 $(R3_OUT)/logs/views.log; exit 1; }

$(R3_VIEWS)/veq.gds: $(R3_OUT)/final.gds
	mkdir -p $(R3_VIEWS)
	cp $< $@

$(R3_VIEWS)/manifest.txt: $(R3_VIEWS)/veq.lef $(R3_VIEWS)/veq.gds FORCE
	$(PYTHON) scripts/manifest.py --views $(R3_VIEWS) --files $(VIEW_FILES) \
	    --signoff $(BUILD)/signoff/veq-r3/report.json --source layout $(R3_OUT)/final.def \
	    --source gds $(R3_VIEWS)/veq.gds \
	    $(foreach mode,$(VIEW_MODES),--source $(mode)-constraints constraints/$(mode).sdc) --out $@

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------

R3_CHECK_LIST := check-floorplan-r3 check-base-r3 check-clocks-r3 check-lef-r3 scan-shift-r3 four-state-r3 \
                 four-state-netlist-r3

frozen-r3: metal-r3 $(R3_SRC)/applied
	$(SIGNOFF) run signoff/veq_r3.toml --only lock,frozen -j $(THREADS) --out $(BUILD)/signoff/frozen-r3

layout-checks-r3: metal-r3 $(R3_SRC)/applied $(R3_SYNTH)/veq.v
	$(SIGNOFF) run signoff/veq_r3.toml --only frozen,placement,macros,grid,routing,constrained,sdc,exceptions,slack \
	    -j $(THREADS) --out $(BUILD)/signoff/layout-r3

signoff-r3: metal-r3 views-r3 $(R3_SRC)/applied $(R3_SYNTH)/veq.v
	@failed=0; \
	$(SIGNOFF) run signoff/veq_r3.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/veq-r3 || failed=1; \
	$(MAKE) --no-print-directory views-r3 || failed=1; \
	for check in $(R3_CHECK_LIST); do \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	test $$failed -eq 0

# The ECO netlist carries the scan chains, so its scan outputs are taken off before the proof. The proof pairs
# registers by name first, so its copy gives the two spare flops in use the names of the registers they build.
equiv-r3: $(R3_OUT)/final.odb $(R3_SYNTH)/veq.v
	$(PYTHON) scripts/drop_ports.py $(R3_OUT)/final.v $(R3_OUT)/final_scan_off.v scan_out
	$(PYTHON) scripts/name_registers.py $(R3_OUT)/registers.txt $(R3_OUT)/final_scan_off.v $(R3_OUT)/final_noscan.v
	$(call prove_against_rtl,$(R3_OUT)/final_noscan.v,scan_out,$(R3_SYNTH),$(R3_RTL_FILES),$(realpath $(BUILD))/r3/equiv)

check-floorplan-r3: $(R3_OUT)/final.odb $(FLOW_OUT)/1_floorplan.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(FLOW_OUT)/1_floorplan.def --placed $(R3_OUT)/final.def

check-clocks-r3: $(R3_OUT)/final.odb
	rm -rf $(R3_CHECKS)/clocks && mkdir -p $(R3_CHECKS)/clocks
	cp $(R3_OUT)/final.odb $(R3_OUT)/final.slow.spef $(R3_OUT)/final.typical.spef \
	    $(R3_OUT)/final.fast.spef $(R3_CHECKS)/clocks/
	$(call run_clock_report,slow,$(R3_CHECKS)/clocks/final.odb,$(R3_CHECKS)/clocks/final.slow.spef,$(R3_CHECKS)/clocks/slow.txt)
	$(call run_clock_report,typical,$(R3_CHECKS)/clocks/final.odb,$(R3_CHECKS)/clocks/final.typical.spef,$(R3_CHECKS)/clocks/typical.txt)
	$(call run_clock_report,fast,$(R3_CHECKS)/clocks/final.odb,$(R3_CHECKS)/clocks/final.fast.spef,$(R3_CHECKS)/clocks/fast.txt)
	$(PYTHON) scripts/check_clocks.py \
	    $(R3_CHECKS)/clocks/slow.txt $(R3_CHECKS)/clocks/typical.txt $(R3_CHECKS)/clocks/fast.txt

# The release 1.0 abstract must describe the revision 3 layout, and its own abstract must equal it.
check-lef-r3: $(R3_OUT)/final.gds $(VIEW_OUT)/manifest.txt $(R3_VIEWS)/manifest.txt
	$(PYTHON) scripts/check_lef.py --def $(R3_OUT)/final.def --gds $(R3_OUT)/final.gds \
	    --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --lyt $(KIT_DIR)/KLayout/asap7.lyt \
	    --specification doc/specification.rst --interface doc/interface.rst --lef $(VIEW_OUT)/veq.lef
	cmp $(VIEW_OUT)/veq.lef $(R3_VIEWS)/veq.lef && echo "check-lef-r3: abstract equal to release 1.0's"

scan-shift-r3: $(R3_OUT)/final.odb
	rm -rf $(R3_CHECKS)/scan && mkdir -p $(R3_CHECKS)/scan
	cp $(R3_OUT)/final.v $(R3_CHECKS)/scan/veq.v
	cp $(SPARE_OUT)/logs/spares.log $(R3_CHECKS)/scan/spares.log
	$(call run_scan_shift,$(R3_CHECKS)/scan/veq.v,$(R3_CHECKS)/scan/spares.log,$(R3_CHECKS)/scan)

four-state-r3: $(R3_SRC)/applied
	$(call run_four_state_bench,$(R3_RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS),core_reset,5,$(R3_CHECKS)/four_state,$(R3_BENCH),+then=gamma_clamp +cases=$(R3_CASES))

four-state-netlist-r3: $(R3_OUT)/final.odb $(R3_SRC)/applied
	rm -rf $(R3_CHECKS)/four_state_netlist && mkdir -p $(R3_CHECKS)/four_state_netlist
	cp $(R3_OUT)/final.v $(R3_CHECKS)/four_state_netlist/veq.v
	$(PYTHON) scripts/scan_shift.py --models-only --out $(R3_CHECKS)/four_state_netlist
	$(call run_four_state_bench,$(R3_CHECKS)/four_state_netlist/cell_models.v $(MACRO_MODELS) $(R3_CHECKS)/four_state_netlist/veq.v,core_reset,5,$(R3_CHECKS)/four_state_netlist,$(R3_BENCH),+then=gamma_clamp +cases=$(R3_CASES))

model-timing-r3: views-r3
	$(PYTHON) scripts/model_timing.py --views $(R3_VIEWS) --model-sdc $(R3_OUT)/views/veq.model.sdc \
	    --netlist $(R3_VIEWS)/veq.v --corners "$(VIEW_CORNERS)" --sta "$(STA) -no_init -threads $(THREADS) -exit" \
	    --layout-timer "$(PNR)" --out $(R3_CHECKS)/models

# ------------------------------------------------------------------------------
# Base layers against the release 1.4 stream
# ------------------------------------------------------------------------------

.PHONY: check-base-r3 check-base-r3-bad

# GDS layers of M1 to M9 and V1 to V8 in the kit's layer map; every other layer is a base layer.
METAL_GDS_LAYERS := 19,20,21,25,30,35,40,45,50,55,60,65,70,75,80,85,90
BASE_CHECK := $(PYTHON) scripts/check_base_layers.py --start $(SPARE_OUT)/final.gds --final $(R3_OUT)/final.gds \
              --metal-layers $(METAL_GDS_LAYERS)

check-base-r3: $(R3_OUT)/final.gds $(SPARE_OUT)/final.gds
	$(BASE_CHECK)

# One filler cell of the final stream moved by 54 nm must fail the check.
check-base-r3-bad: $(R3_OUT)/final.gds $(SPARE_OUT)/final.gds
	@mkdir -p $(R3_CHECKS); $(BASE_CHECK) --plant move > $(R3_CHECKS)/base_planted.txt; status=$$?; cat $(R3_CHECKS)/base_planted.txt; \
	if test $$status -eq 1 && grep -q '^FAIL  cell placements' $(R3_CHECKS)/base_planted.txt; then \
	    echo "$@: the moved cell fails the check, as it must"; \
	else \
	    echo "$@: the moved cell did not fail the check (exit $$status)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Plan check on a planted signal
# ------------------------------------------------------------------------------

.PHONY: metal-plan-r3-bad

# A clamp net that equals the clamp in every random state but is gated by the saturated counter must be
# refused by the plan's check over every state.
metal-plan-r3-bad: $(SPARE_OUT)/final.odb
	@mkdir -p $(R3_CHECKS)/plan_planted
	@$(PYTHON) scripts/metal_eco_r3.py --plant clamp --netlist $(SPARE_OUT)/final.v --def $(SPARE_OUT)/final.def \
	    --liberty-dir $(KIT_DIR)/lib/NLDM --plan $(R3_CHECKS)/plan_planted/plan.txt \
	    --report $(R3_CHECKS)/plan_planted/report.txt --registers $(R3_CHECKS)/plan_planted/registers.txt \
	    > $(R3_CHECKS)/plan_planted/log.txt; status=$$?; \
	grep -E '^(signal clamp|check)' $(R3_CHECKS)/plan_planted/log.txt; \
	if test $$status -eq 1 && grep -q '^check failed: flag_d reads' $(R3_CHECKS)/plan_planted/log.txt; then \
	    echo "$@: the planted clamp net fails the check, as it must"; \
	else \
	    echo "$@: the planted clamp net did not fail the check (exit $$status)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Proof on a planted fault
# ------------------------------------------------------------------------------

.PHONY: equiv-r3-bad

# The clamp input of the flag's gate tied to 0 in the proof's copy: GCLAMP never sets, and the proof must
# not pass.
R3_CLAMP_PIN = $(shell awk '$$4 == "clamp" {print $$1 "/" $$2}' $(R3_OUT)/plan.txt)

equiv-r3-bad: $(R3_OUT)/final.odb $(R3_SYNTH)/veq.v
	test -n "$(R3_CLAMP_PIN)" || { echo "$@: no clamp pin in the plan"; exit 1; }
	$(PYTHON) scripts/drop_ports.py $(R3_OUT)/final.v $(R3_OUT)/final_scan_off.v scan_out
	$(PYTHON) scripts/name_registers.py $(R3_OUT)/registers.txt $(R3_OUT)/final_scan_off.v \
	    $(R3_OUT)/final_planted.v $(R3_CLAMP_PIN)
	@status=0; \
	$(MAKE) --no-print-directory equiv-r3-planted-proof || status=$$?; \
	if test $$status -ne 0; then echo "$@: the planted clamp fault is not proved equal, as it must be"; \
	else echo "$@: the planted clamp fault passed the proof"; exit 1; fi

.PHONY: equiv-r3-planted-proof
equiv-r3-planted-proof:
	$(call prove_against_rtl,$(R3_OUT)/final_planted.v,scan_out,$(R3_SYNTH),$(R3_RTL_FILES),$(realpath $(BUILD))/r3/equiv_planted)
