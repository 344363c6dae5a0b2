# ------------------------------------------------------------------------------
# veq1.mk : the one-lane derivative veq1, a new base from its own synthesis
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/sources.mk. veq1 is revision 2 at LANES = 1: its RTL is the patched
# revision 2 copy with the top veq1/rtl/veq1.sv, so rtl/ and eco/r2 stay as they are.

V1_DIR       := $(BUILD)/veq1
V1_SYNTH     := $(V1_DIR)/synth
V1_RTL_FILES := $(R2_RTL_FILES) veq1/rtl/veq1.sv
V1_CASES     := $(V1_DIR)/cases

.PHONY: synth-veq1 cases-veq1 function-veq1

synth-veq1: $(V1_SYNTH)/veq1.v
cases-veq1: $(V1_CASES)/written

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD)/stamps/veq1-synth.sha: $(R2_SRC)/applied FORCE
	@$(PYTHON) scripts/stamp.py $@ $(V1_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk

$(V1_SYNTH)/veq1.v: $(BUILD)/stamps/veq1-synth.sha
	$(call synthesize_into,$(V1_SYNTH),$(V1_RTL_FILES),,veq1,,$(SYNTH_GOAL_AREA))

# ------------------------------------------------------------------------------
# Vectors and bench
# ------------------------------------------------------------------------------

# The one-lane vector files are written by the generator and model of the revision 2 copy.
$(V1_CASES)/written: $(R2_SRC)/applied
	rm -rf $(V1_CASES) && mkdir -p $(V1_CASES)
	$(PYTHON) $(R2_SRC)/tests/cases/generate.py --lanes 1 --out $(V1_CASES) > $(V1_DIR)/generate.log 2>&1 \
	    || { tail -20 $(V1_DIR)/generate.log; exit 1; }
	$(PYTHON) $(R2_SRC)/tests/cases/generate_fade.py --lanes 1 --out $(V1_CASES) >> $(V1_DIR)/generate.log 2>&1 \
	    || { tail -20 $(V1_DIR)/generate.log; exit 1; }
	touch $@

function-veq1: $(V1_CASES)/written
	$(SIGNOFF) run signoff/veq1.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(BUILD)/signoff/function-veq1

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The stage scripts of veq serve, with the settings of flow/settings_veq1.tcl and the bands, macros and
# pins of flow/floorplan_veq1.tcl.
V1_FLOW     := $(V1_DIR)/flow
V1_SETTINGS := flow/settings_veq1.tcl flow/common.tcl
V1_BACKEND  := $(V1_SETTINGS) flow/backend.tcl
V1_ENV      := FLOW_LEVEL=veq1 FLOW_DIR=$(V1_FLOW) FLOW_NETLIST=$(V1_SYNTH)/veq1.v FLOW_SDC=constraints/func.sdc \
               FLOW_TOOL_OPTIONS=$(FLOW_TOOL_OPTIONS)
V1_OPTIONS  := $(wildcard $(FLOW_TOOL_OPTIONS))

.PHONY: floorplan-veq1 place-veq1 cts-veq1 route-veq1 finish-veq1 gds-veq1 congestion-veq1 picture-veq1

floorplan-veq1: $(V1_FLOW)/1_floorplan.odb
place-veq1:     $(V1_FLOW)/3_place.odb
cts-veq1:       $(V1_FLOW)/4_cts.odb
route-veq1:     $(V1_FLOW)/5_route.odb
finish-veq1:    $(V1_FLOW)/final.odb $(V1_FLOW)/final.png
gds-veq1:       $(V1_FLOW)/final.gds
picture-veq1:   $(V1_FLOW)/3_place.png
all:            gds-veq1

# Run one stage of veq1: $(1) = script, $(2) = log name
define run_veq1_stage
	mkdir -p $(V1_FLOW)/logs
	$(V1_ENV) $(PNR) $(1) > $(V1_FLOW)/logs/$(2).log 2>&1 || { tail -30 $(V1_FLOW)/logs/$(2).log; exit 1; }
endef

$(BUILD)/stamps/veq1-floorplan.sha: $(V1_SYNTH)/veq1.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $(V1_SYNTH)/veq1.v constraints/func.sdc $(V1_SETTINGS) flow/scan.tcl \
	    flow/floorplan.tcl flow/floorplan_veq1.tcl

$(BUILD)/stamps/veq1-pdn.sha: $(V1_FLOW)/1_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(V1_FLOW)/1_floorplan.def $(V1_SETTINGS) flow/pdn.tcl

$(BUILD)/stamps/veq1-place.sha: $(V1_FLOW)/2_pdn.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(V1_FLOW)/2_pdn.def constraints/func.sdc $(V1_SETTINGS) flow/scan.tcl flow/place.tcl

$(BUILD)/stamps/veq1-cts.sha: $(V1_FLOW)/3_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(V1_FLOW)/3_place.def constraints/func.sdc $(V1_BACKEND) flow/cts.tcl $(V1_OPTIONS)

$(BUILD)/stamps/veq1-route.sha: $(V1_FLOW)/4_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(V1_FLOW)/4_cts.def constraints/func.sdc $(V1_BACKEND) flow/route.tcl $(V1_OPTIONS)

$(BUILD)/stamps/veq1-finish.sha: $(V1_FLOW)/5_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(V1_FLOW)/5_route.def constraints/func.sdc $(V1_BACKEND) flow/finish.tcl \
	    $(V1_OPTIONS)

$(BUILD)/stamps/veq1-gds.sha: $(V1_FLOW)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(V1_FLOW)/final.def flow/gds.py

$(V1_FLOW)/1_floorplan.odb: $(BUILD)/stamps/veq1-floorplan.sha
	$(call run_veq1_stage,flow/floorplan.tcl,1_floorplan)

$(V1_FLOW)/2_pdn.odb: $(BUILD)/stamps/veq1-pdn.sha
	$(call run_veq1_stage,flow/pdn.tcl,2_pdn)

$(V1_FLOW)/3_place.odb: $(BUILD)/stamps/veq1-place.sha
	$(call run_veq1_stage,flow/place.tcl,3_place)

$(V1_FLOW)/4_cts.odb: $(BUILD)/stamps/veq1-cts.sha
	$(call run_veq1_stage,flow/cts.tcl,4_cts)

$(V1_FLOW)/5_route.odb: $(BUILD)/stamps/veq1-route.sha
	$(call run_veq1_stage,flow/route.tcl,5_route)

$(V1_FLOW)/final.odb: $(BUILD)/stamps/veq1-finish.sha
	$(call run_veq1_stage,flow/finish.tcl,6_finish)

$(V1_FLOW)/final.gds: $(BUILD)/stamps/veq1-gds.sha
	$(call stream_gds,$(V1_FLOW)/final.def,$@,$(V1_FLOW)/logs/gds.log,veq1)

congestion-veq1: $(V1_FLOW)/3_place.odb
	$(call run_veq1_stage,flow/congestion.tcl,congestion)

# Pictures of the placed and the routed design
$(V1_FLOW)/%.png: $(V1_FLOW)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(V1_FLOW)/$*.def PICTURE_PNG=$@ \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(V1_FLOW)/logs/$*_picture.log 2>&1 \
	    || { tail -20 $(V1_FLOW)/logs/$*_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

V1_VIEW_OUT   := $(V1_DIR)/views
V1_VIEW_FILES := veq1.lef veq1.gds veq1.v veq1_physical.v $(foreach mode,$(VIEW_MODES),veq1_$(mode).sdc) \
                 $(foreach corner,$(VIEW_CORNERS),veq1_$(corner).lib veq1_$(corner).spef)
V1_VIEW_ENV    = VIEW_DIR=$(V1_VIEW_OUT) VIEW_WORK=$(V1_FLOW)/views $(V1_ENV)

.PHONY: views-veq1

views-veq1: $(V1_VIEW_OUT)/manifest.txt
views:      $(V1_VIEW_OUT)/manifest.txt

$(BUILD)/stamps/veq1-views.sha: $(V1_FLOW)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(V1_FLOW)/final.def constraints/func.sdc constraints/shift.sdc $(V1_BACKEND) \
	    flow/views.tcl

# Each timing model is written in a session of its own corner, and each mode's constraints in one of their own.
$(V1_VIEW_OUT)/veq1.lef: $(BUILD)/stamps/veq1-views.sha
	mkdir -p $(V1_VIEW_OUT) $(V1_FLOW)/views $(V1_FLOW)/logs
	find $(V1_VIEW_OUT) -maxdepth 1 -type f $(foreach name,$(V1_VIEW_FILES) manifest.txt,! -name $(name)) -delete
	for corner in $(VIEW_CORNERS); do \
	    VIEW_STEP=model VIEW_CORNER=$$corner $(V1_VIEW_ENV) $(PNR) flow/views.tcl > $(V1_FLOW)/logs/views_$$corner.log 2>&1 \
	        || { tail -30 $(V1_FLOW)/logs/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEW_STEP=mode VIEW_MODE=$$mode $(V1_VIEW_ENV) $(PNR) flow/views.tcl > $(V1_FLOW)/logs/views_$$mode.log 2>&1 \
	        || { tail -30 $(V1_FLOW)/logs/views_$$mode.log; exit 1; }; \
	done
	VIEW_STEP=abstract $(V1_VIEW_ENV) $(PNR) flow/views.tcl > $(V1_FLOW)/logs/views.log 2>&1 \
	    || { tail -30 $(V1_FLOW)/logs/views.log; exit 1; }

$(V1_VIEW_OUT)/veq1.gds: $(V1_FLOW)/final.gds
	mkdir -p $(V1_VIEW_OUT)
	cp $< $@

# The manifest is written afresh on every call, so that it names the present commit and sign-off run.
$(V1_VIEW_OUT)/manifest.txt: $(V1_VIEW_OUT)/veq1.lef $(V1_VIEW_OUT)/veq1.gds FORCE
	$(PYTHON) scripts/manifest.py --views $(V1_VIEW_OUT) --files $(V1_VIEW_FILES) \
	    --signoff $(BUILD)/signoff/veq1/report.json --source layout $(V1_FLOW)/final.def \
	    --source gds $(V1_VIEW_OUT)/veq1.gds \
	    $(foreach mode,$(VIEW_MODES),--source $(mode)-constraints constraints/$(mode).sdc) --out $@

# ------------------------------------------------------------------------------
# Equivalence and sign-off
# ------------------------------------------------------------------------------

.PHONY: equiv-veq1 early-veq1 layout-checks-veq1 signoff-veq1

# The routed netlist carries the scan chains, so its scan outputs are taken off before the proof.
equiv-veq1: $(V1_FLOW)/final.odb $(V1_SYNTH)/veq1.v
	$(PYTHON) scripts/drop_ports.py $(V1_FLOW)/final.v $(V1_FLOW)/final_noscan.v scan_out
	$(call prove_against_rtl,$(V1_FLOW)/final_noscan.v,scan_out,$(V1_SYNTH),$(V1_RTL_FILES),$(realpath $(BUILD))/veq1/equiv,veq1)

early-veq1: $(V1_FLOW)/3_place.odb $(V1_CASES)/written
	$(SIGNOFF) run signoff/veq1.toml --early $(V1_FLOW)/3_place.def --out $(BUILD)/signoff/early-veq1

# Legal placement, the routing rules and the routed slack at every corner, which CI holds at every landing.
# The early check judges the constraints, and the whole sign-off the rest.
layout-checks-veq1: $(V1_FLOW)/final.gds $(V1_CASES)/written
	$(SIGNOFF) run signoff/veq1.toml --only placement,routing,slack -j $(THREADS) --out $(BUILD)/signoff/layout-veq1

# The whole sign-off of veq1 and the project's own checks on its layout; every step runs, and any failure
# fails the target.
V1_CHECKS := check-floorplan-veq1 check-floorplan-final-veq1 check-clocks-veq1 check-lef-veq1 scan-shift-veq1 \
             four-state-veq1 four-state-netlist-veq1 check-vias-veq1 check-vias-veq1-planted

signoff-veq1: gds-veq1 views-veq1 $(V1_CASES)/written
	@failed=0; \
	$(SIGNOFF) run signoff/veq1.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/veq1 || failed=1; \
	$(MAKE) --no-print-directory views-veq1 || failed=1; \
	for check in $(V1_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	test $$failed -eq 0
