# ------------------------------------------------------------------------------
# veq_lp.mk : low-power build of revision 3
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/eco_r3.mk. The patches of eco/lp are applied to a copy of the
# revision 3 sources, so that the shared sources stay as they are.

LP_DIR       := $(BUILD)/lp
LP_SRC       := $(LP_DIR)/src
LP_SYNTH     := $(LP_DIR)/synth
LP_CHECKS    := $(LP_DIR)/checks
LP_PATCHES   := $(sort $(wildcard eco/lp/*.patch))
LP_RTL_FILES := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_BENCH     := $(LP_SRC)/tb/veq_tb.sv
LP_CASES     := $(LP_SRC)/tests/cases

.PHONY: lp-sources lp-synth function-lp unit-test-lp unit-fault-lp

lp-sources: $(LP_SRC)/applied
lp-synth:   $(LP_SYNTH)/veq.v

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The revision 3 copy is taken with its generated vectors, which the clock gates leave unchanged.
$(BUILD)/stamps/lp-sources.sha: $(R3_SRC)/applied FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_PATCHES) $(R3_SRC)/applied $(BUILD)/stamps/r3-sources.sha

$(LP_SRC)/applied: $(BUILD)/stamps/lp-sources.sha
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(addprefix $(R3_SRC)/,$(R2_COPIED)) $(LP_SRC)/
	find $(LP_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(LP_PATCHES); do \
	    patch -d $(LP_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD)/stamps/lp-synth.sha: $(LP_SRC)/applied FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk

$(LP_SYNTH)/veq.v: $(BUILD)/stamps/lp-synth.sha
	$(call synthesize_into,$(LP_SYNTH),$(LP_RTL_FILES),,,,$(SYNTH_GOAL_AREA))

# ------------------------------------------------------------------------------
# Bench and function
# ------------------------------------------------------------------------------

function-lp: $(LP_SRC)/applied
	$(SIGNOFF) run signoff/veq_lp.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(BUILD)/signoff/function-lp

# The gated SRAM wrappers with their gates open by test_enable: the macros' own enables keep the contents
# (tests/unit/sram_gates), and the planted write enable stuck at 1 (mutant 26 of the draw) must fail it.
unit-test-lp: $(LP_SRC)/applied
	sh tests/unit/sram_gates/run.sh

unit-fault-lp: $(LP_SRC)/applied
	sh tests/unit/sram_gates/run.sh fault

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The stage scripts of veq serve, with the settings of flow/settings_lp.tcl, the floorplan of release 1.0
# and the memory clock gates beside their pins. After routing, a recovery stage raises thresholds where
# slack allows; the spare stage of release 1.4 then runs on the filled database.
LP_FLOW     := $(LP_DIR)/flow
LP_SPARES   := $(LP_DIR)/spares
LP_SETTINGS := flow/settings_lp.tcl flow/common.tcl
LP_BACKEND  := $(LP_SETTINGS) flow/backend.tcl
LP_ENV      := FLOW_LEVEL=lp FLOW_DIR=$(LP_FLOW) FLOW_NETLIST=$(LP_SYNTH)/veq.v FLOW_SDC=constraints/func.sdc \
               FLOW_TOOL_OPTIONS=$(FLOW_TOOL_OPTIONS)
LP_OPTIONS  := $(wildcard $(FLOW_TOOL_OPTIONS))

.PHONY: floorplan-lp place-lp cts-lp route-lp recover-lp finish-lp spares-lp gds-lp picture-lp congestion-lp

floorplan-lp: $(LP_FLOW)/1_floorplan.odb
place-lp:     $(LP_FLOW)/3_place.odb
cts-lp:       $(LP_FLOW)/4_cts.odb
route-lp:     $(LP_FLOW)/5_route.odb
recover-lp:   $(LP_FLOW)/5_2_recover.odb
finish-lp:    $(LP_FLOW)/final.odb
spares-lp:    $(LP_SPARES)/final.odb
gds-lp:       $(LP_SPARES)/final.gds
picture-lp:   $(LP_FLOW)/3_place.png
all:          gds-lp

# Run one stage of veq-lp: $(1) = script, $(2) = log name, $(3) = further environment
define run_lp_stage
	mkdir -p $(LP_FLOW)/logs
	$(3) $(LP_ENV) $(PNR) $(1) > $(LP_FLOW)/logs/$(2).log 2>&1 || { tail -30 $(LP_FLOW)/logs/$(2).log; exit 1; }
endef

$(BUILD)/stamps/lp-floorplan.sha: $(LP_SYNTH)/veq.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_SYNTH)/veq.v constraints/func.sdc $(LP_SETTINGS) flow/scan.tcl \
	    flow/floorplan.tcl flow/floorplan_veq.tcl

$(BUILD)/stamps/lp-pdn.sha: $(LP_FLOW)/1_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_FLOW)/1_floorplan.def $(LP_SETTINGS) flow/pdn.tcl

$(BUILD)/stamps/lp-place.sha: $(LP_FLOW)/2_pdn.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_FLOW)/2_pdn.def constraints/func.sdc $(LP_SETTINGS) flow/scan.tcl \
	    flow/place.tcl

$(BUILD)/stamps/lp-cts.sha: $(LP_FLOW)/3_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_FLOW)/3_place.def constraints/func.sdc $(LP_BACKEND) flow/cts.tcl \
	    tests/cases/reference/veq-r3-clock-means.txt $(LP_OPTIONS)

$(BUILD)/stamps/lp-route.sha: $(LP_FLOW)/4_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_FLOW)/4_cts.def constraints/func.sdc $(LP_BACKEND) flow/route.tcl \
	    $(LP_OPTIONS)

$(BUILD)/stamps/lp-recover.sha: $(LP_FLOW)/5_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_FLOW)/5_route.def constraints/func.sdc $(LP_BACKEND) flow/recover.tcl \
	    $(LP_OPTIONS)

$(BUILD)/stamps/lp-finish.sha: $(LP_FLOW)/5_2_recover.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_FLOW)/5_2_recover.def constraints/func.sdc $(LP_BACKEND) flow/finish.tcl \
	    $(LP_OPTIONS)

$(BUILD)/stamps/lp-spares.sha: $(LP_FLOW)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_FLOW)/final.def constraints/func.sdc $(LP_BACKEND) flow/scan.tcl \
	    flow/settings_r2s.tcl flow/spares_r2s.tcl $(LP_OPTIONS)

$(BUILD)/stamps/lp-gds.sha: $(LP_SPARES)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_SPARES)/final.def flow/gds.py

$(LP_FLOW)/1_floorplan.odb: $(BUILD)/stamps/lp-floorplan.sha
	$(call run_lp_stage,flow/floorplan.tcl,1_floorplan)

$(LP_FLOW)/2_pdn.odb: $(BUILD)/stamps/lp-pdn.sha
	$(call run_lp_stage,flow/pdn.tcl,2_pdn)

$(LP_FLOW)/3_place.odb: $(BUILD)/stamps/lp-place.sha
	$(call run_lp_stage,flow/place.tcl,3_place)

$(LP_FLOW)/4_cts.odb: $(BUILD)/stamps/lp-cts.sha
	$(call run_lp_stage,flow/cts.tcl,4_cts)

$(LP_FLOW)/5_route.odb: $(BUILD)/stamps/lp-route.sha
	$(call run_lp_stage,flow/route.tcl,5_route)

$(LP_FLOW)/5_2_recover.odb: $(BUILD)/stamps/lp-recover.sha
	$(call run_lp_stage,flow/recover.tcl,5_2_recover)

$(LP_FLOW)/final.odb: $(BUILD)/stamps/lp-finish.sha
	$(call run_lp_stage,flow/finish.tcl,6_finish,FINISH_STAGE=5_2_recover)

# The spare clusters go into the fill of the routed database, by the rule and cell set of release 1.4.
$(LP_SPARES)/final.odb: $(BUILD)/stamps/lp-spares.sha
	rm -rf $(LP_SPARES) && mkdir -p $(LP_SPARES)/logs $(LP_SPARES)/reports
	SPARE_START=$(LP_FLOW)/final.odb SPARE_DIR=$(LP_SPARES) $(LP_ENV) FLOW_DIR=$(LP_SPARES) \
	    $(PNR) flow/spares_r2s.tcl > $(LP_SPARES)/logs/spares.log 2>&1 || { tail -30 $(LP_SPARES)/logs/spares.log; exit 1; }
	grep -E '^(spare: [0-9]|spare: register|spare: refused|timing spares_r2s )' $(LP_SPARES)/logs/spares.log

$(LP_SPARES)/final.gds: $(BUILD)/stamps/lp-gds.sha
	$(call stream_gds,$(LP_SPARES)/final.def,$@,$(LP_SPARES)/logs/gds.log)

congestion-lp: $(LP_FLOW)/3_place.odb
	$(call run_lp_stage,flow/congestion.tcl,congestion)

$(LP_FLOW)/%.png: $(LP_FLOW)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LP_FLOW)/$*.def PICTURE_PNG=$@ \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(LP_FLOW)/logs/$*_picture.log 2>&1 \
	    || { tail -20 $(LP_FLOW)/logs/$*_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

LP_VIEWS    := $(LP_DIR)/views
LP_VIEW_ENV  = VIEW_DIR=$(LP_VIEWS) VIEW_WORK=$(LP_SPARES)/views $(LP_ENV) FLOW_DIR=$(LP_SPARES)

.PHONY: views-lp

views-lp: $(LP_VIEWS)/manifest.txt
views:    $(LP_VIEWS)/manifest.txt

$(BUILD)/stamps/lp-views.sha: $(LP_SPARES)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_SPARES)/final.def constraints/func.sdc constraints/shift.sdc $(LP_BACKEND) \
	    flow/views.tcl

# Each timing model is written in a session of its own corner, and each mode's constraints in one of their own.
$(LP_VIEWS)/veq.lef: $(BUILD)/stamps/lp-views.sha
	mkdir -p $(LP_VIEWS) $(LP_SPARES)/views $(LP_SPARES)/logs
	find $(LP_VIEWS) -maxdepth 1 -type f $(foreach name,$(VIEW_FILES) manifest.txt,! -name $(name)) -delete
	for corner in $(VIEW_CORNERS); do \
	    VIEW_STEP=model VIEW_CORNER=$$corner $(LP_VIEW_ENV) $(PNR) flow/views.tcl > $(LP_SPARES)/logs/views_$$corner.log 2>&1 \
	        || { tail -30 $(LP_SPARES)/logs/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEW_STEP=mode VIEW_MODE=$$mode $(LP_VIEW_ENV) $(PNR) flow/views.tcl > $(LP_SPARES)/logs/views_$$mode.log 2>&1 \
	        || { tail -30 $(LP_SPARES)/logs/views_$$mode.log; exit 1; }; \
	done
	VIEW_STEP=abstract $(LP_VIEW_ENV) $(PNR) flow/views.tcl > $(LP_SPARES)/logs/views.log 2>&1 \
	    || { tail -30 $(LP_SPARES)/logs/views.log; exit 1; }

$(LP_VIEWS)/veq.gds: $(LP_SPARES)/final.gds
	mkdir -p $(LP_VIEWS)
	cp $< $@

$(LP_VIEWS)/manifest.txt: $(LP_VIEWS)/veq.lef $(LP_VIEWS)/veq.gds FORCE
	$(PYTHON) scripts/manifest.py --views $(LP_VIEWS) --files $(VIEW_FILES) \
	    --signoff $(BUILD)/signoff/veq-lp/report.json --source layout $(LP_SPARES)/final.def \
	    --source gds $(LP_VIEWS)/veq.gds \
	    $(foreach mode,$(VIEW_MODES),--source $(mode)-constraints constraints/$(mode).sdc) --out $@

# ------------------------------------------------------------------------------
# Equivalence and sign-off
# ------------------------------------------------------------------------------

.PHONY: equiv-lp early-lp layout-checks-lp frozen-lp signoff-lp

# The routed netlist carries the scan chains, so its scan outputs are taken off before the proof.
equiv-lp: $(LP_SPARES)/final.odb $(LP_SYNTH)/veq.v
	$(PYTHON) scripts/drop_ports.py $(LP_SPARES)/final.v $(LP_SPARES)/final_noscan.v scan_out
	$(call prove_against_rtl,$(LP_SPARES)/final_noscan.v,scan_out,$(LP_SYNTH),$(LP_RTL_FILES),$(realpath $(BUILD))/lp/equiv)

early-lp: $(LP_FLOW)/3_place.odb $(LP_SRC)/applied
	$(SIGNOFF) run signoff/veq_lp.toml --early $(LP_FLOW)/3_place.def --out $(BUILD)/signoff/early-lp

frozen-lp: gds-lp $(LP_SRC)/applied
	$(SIGNOFF) run signoff/veq_lp.toml --only lock,frozen -j $(THREADS) --out $(BUILD)/signoff/frozen-lp

# Legal placement, the routing rules and the routed slack at every corner, which CI holds at every landing.
# The early check judges the constraints, and the whole sign-off the rest.
layout-checks-lp: gds-lp $(LP_SRC)/applied $(LP_SYNTH)/veq.v
	$(SIGNOFF) run signoff/veq_lp.toml --only placement,routing,slack -j $(THREADS) --out $(BUILD)/signoff/layout-lp

# The whole sign-off of veq-lp and the project's own checks on its layout; every step runs, and any failure
# fails the target.
signoff-lp: gds-lp views-lp $(LP_SRC)/applied $(LP_SYNTH)/veq.v
	@failed=0; \
	$(SIGNOFF) run signoff/veq_lp.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/veq-lp || failed=1; \
	$(MAKE) --no-print-directory views-lp || failed=1; \
	for check in $(LP_CHECK_LIST); do \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	test $$failed -eq 0
