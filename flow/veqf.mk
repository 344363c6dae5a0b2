# ------------------------------------------------------------------------------
# veqf.mk : the fast grade veqf, revision 2 at 1.5 GHz as a new base
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/veq1_checks.mk. The RTL of veqf is the revision 2 copy with the
# speed patches of veqf/ applied to a copy of its own under $(VF_DIR), and the top veqf/rtl/veqf.sv, so
# rtl/, eco/r2 and the sources of veq1 stay as they are.

VF_DIR       := $(BUILD)/veqf
VF_SRC       := $(VF_DIR)/src
VF_SYNTH     := $(VF_DIR)/synth
VF_PATCHES   := $(sort $(wildcard veqf/*.patch))
VF_RTL_FILES := $(addprefix $(VF_SRC)/,$(RTL_FILES)) veqf/rtl/veqf.sv
VF_SDC       := constraints/func_veqf.sdc

.PHONY: veqf-sources synth-veqf function-veqf unit-test-veqf unit-fault-veqf endpoints-veqf

veqf-sources: $(VF_SRC)/applied
synth-veqf:   $(VF_SYNTH)/veqf.v

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(BUILD)/stamps/veqf-sources.sha: $(R2_SRC)/applied FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VF_PATCHES) $(addprefix $(R2_SRC)/,$(RTL_FILES))

$(VF_SRC)/applied: $(BUILD)/stamps/veqf-sources.sha
	rm -rf $(VF_SRC) && mkdir -p $(VF_SRC)
	cp -r $(R2_SRC)/rtl $(VF_SRC)/
	for patch in $(VF_PATCHES); do \
	    patch -d $(VF_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD)/stamps/veqf-synth.sha: $(VF_SRC)/applied FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VF_RTL_FILES) $(VF_SDC) tools/synth.tcl tools/tools.mk

$(VF_SYNTH)/veqf.v: $(BUILD)/stamps/veqf-synth.sha
	$(call synthesize_into,$(VF_SYNTH),$(VF_RTL_FILES),,veqf,$(VF_SDC))

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# The locked bench of revision 2 on veqf, through its top and lane defines, with its vector files
function-veqf: $(VF_SRC)/applied
	$(SIGNOFF) run signoff/veqf.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	    --out $(BUILD)/signoff/function-veqf

# The RLS engine under sustained traffic against its idle assertion, the slicer at every sector boundary
# and the block cases that catch two survivors of the mutant draw; each has planted faults that must fail it
unit-test-veqf: $(VF_SRC)/applied
	sh tests/unit/rls_sustained/run.sh
	sh tests/unit/slicer_boundary/run.sh
	sh tests/unit/block_cases/run.sh

unit-fault-veqf: $(VF_SRC)/applied
	sh tests/unit/rls_sustained/run.sh fault
	sh tests/unit/slicer_boundary/run.sh fault
	sh tests/unit/block_cases/run.sh fault

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The stage scripts of veq serve, with the settings of flow/settings_veqf.tcl and the bands, macros and
# pins of flow/floorplan_veqf.tcl.
VF_FLOW     := $(VF_DIR)/flow
VF_SETTINGS := flow/settings_veqf.tcl flow/common.tcl
VF_BACKEND  := $(VF_SETTINGS) flow/backend.tcl
VF_ENV      := FLOW_LEVEL=veqf FLOW_DIR=$(VF_FLOW) FLOW_NETLIST=$(VF_SYNTH)/veqf.v FLOW_SDC=$(VF_SDC) \
               FLOW_TOOL_OPTIONS=$(FLOW_TOOL_OPTIONS)
VF_OPTIONS  := $(wildcard $(FLOW_TOOL_OPTIONS))

.PHONY: floorplan-veqf place-veqf cts-veqf route-veqf finish-veqf gds-veqf congestion-veqf picture-veqf

floorplan-veqf: $(VF_FLOW)/1_floorplan.odb
place-veqf:     $(VF_FLOW)/3_place.odb
cts-veqf:       $(VF_FLOW)/4_cts.odb
route-veqf:     $(VF_FLOW)/5_route.odb
finish-veqf:    $(VF_FLOW)/final.odb $(VF_FLOW)/final.png
gds-veqf:       $(VF_FLOW)/final.gds
picture-veqf:   $(VF_FLOW)/3_place.png
all:            gds-veqf

# Run one stage of veqf: $(1) = script, $(2) = log name, $(3) = further environment
define run_veqf_stage
	mkdir -p $(VF_FLOW)/logs
	$(3) $(VF_ENV) $(PNR) $(1) > $(VF_FLOW)/logs/$(2).log 2>&1 || { tail -30 $(VF_FLOW)/logs/$(2).log; exit 1; }
endef

$(BUILD)/stamps/veqf-floorplan.sha: $(VF_SYNTH)/veqf.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VF_SYNTH)/veqf.v $(VF_SDC) $(VF_SETTINGS) flow/scan.tcl \
	    flow/floorplan.tcl flow/floorplan_veq.tcl flow/floorplan_veqf.tcl

$(BUILD)/stamps/veqf-pdn.sha: $(VF_FLOW)/1_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VF_FLOW)/1_floorplan.def $(VF_SETTINGS) flow/pdn.tcl

$(BUILD)/stamps/veqf-place.sha: $(VF_FLOW)/2_pdn.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VF_FLOW)/2_pdn.def $(VF_SDC) $(VF_SETTINGS) flow/scan.tcl flow/place.tcl

$(BUILD)/stamps/veqf-cts.sha: $(VF_FLOW)/3_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VF_FLOW)/3_place.def $(VF_SDC) $(VF_BACKEND) flow/cts.tcl $(VF_OPTIONS)

$(BUILD)/stamps/veqf-route.sha: $(VF_FLOW)/4_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VF_FLOW)/4_cts.def $(VF_SDC) $(VF_BACKEND) flow/route.tcl $(VF_OPTIONS)

$(BUILD)/stamps/veqf-vt.sha: $(VF_FLOW)/5_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VF_FLOW)/5_route.def $(VF_SDC) $(VF_BACKEND) flow/vt_cap.tcl $(VF_OPTIONS)

$(BUILD)/stamps/veqf-finish.sha: $(VF_FLOW)/5_2_vt.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VF_FLOW)/5_2_vt.def $(VF_SDC) $(VF_BACKEND) flow/finish.tcl \
	    $(VF_OPTIONS)

$(BUILD)/stamps/veqf-gds.sha: $(VF_FLOW)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VF_FLOW)/final.def flow/gds.py

$(VF_FLOW)/1_floorplan.odb: $(BUILD)/stamps/veqf-floorplan.sha
	$(call run_veqf_stage,flow/floorplan.tcl,1_floorplan)

$(VF_FLOW)/2_pdn.odb: $(BUILD)/stamps/veqf-pdn.sha
	$(call run_veqf_stage,flow/pdn.tcl,2_pdn)

$(VF_FLOW)/3_place.odb: $(BUILD)/stamps/veqf-place.sha
	$(call run_veqf_stage,flow/place.tcl,3_place)

$(VF_FLOW)/4_cts.odb: $(BUILD)/stamps/veqf-cts.sha
	$(call run_veqf_stage,flow/cts.tcl,4_cts)

$(VF_FLOW)/5_route.odb: $(BUILD)/stamps/veqf-route.sha
	$(call run_veqf_stage,flow/route.tcl,5_route)

# Repair after the tree and on the global routes overruns the SLVT cap, which a stage of its own restores.
$(VF_FLOW)/5_2_vt.odb: $(BUILD)/stamps/veqf-vt.sha
	$(call run_veqf_stage,flow/vt_cap.tcl,5_2_vt)

$(VF_FLOW)/final.odb: $(BUILD)/stamps/veqf-finish.sha
	$(call run_veqf_stage,flow/finish.tcl,6_finish,FINISH_STAGE=5_2_vt)

$(VF_FLOW)/final.gds: $(BUILD)/stamps/veqf-gds.sha
	$(call stream_gds,$(VF_FLOW)/final.def,$@,$(VF_FLOW)/logs/gds.log,veqf)

# Setup endpoints within 30 ps of zero at SS on the placed and the globally routed database, grouped by unit
# and stage
endpoints-veqf: $(VF_FLOW)/5_route.odb
	for stage in 3_place 5_1_grt; do \
	    ENDPOINT_STAGE=$$stage ENDPOINT_SLACK=30 $(VF_ENV) $(PNR) flow/endpoints.tcl > $(VF_FLOW)/logs/endpoints_$$stage.log 2>&1 \
	        || { tail -20 $(VF_FLOW)/logs/endpoints_$$stage.log; exit 1; }; \
	    $(PYTHON) scripts/endpoint_groups.py $(VF_FLOW)/reports/endpoints.$$stage.tsv \
	        --title "Setup endpoints within 30 ps at SS, $$stage" > $(VF_FLOW)/reports/endpoints.$$stage.rst || exit 1; \
	done

congestion-veqf: $(VF_FLOW)/3_place.odb
	$(call run_veqf_stage,flow/congestion.tcl,congestion)

# Pictures of the placed and the routed design
$(VF_FLOW)/%.png: $(VF_FLOW)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(VF_FLOW)/$*.def PICTURE_PNG=$@ \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(VF_FLOW)/logs/$*_picture.log 2>&1 \
	    || { tail -20 $(VF_FLOW)/logs/$*_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VF_VIEW_OUT   := $(VF_DIR)/views
VF_VIEW_FILES := veqf.lef veqf.gds veqf.v veqf_physical.v $(foreach mode,$(VIEW_MODES),veqf_$(mode).sdc) \
                 $(foreach corner,$(VIEW_CORNERS),veqf_$(corner).lib veqf_$(corner).spef)
VF_VIEW_ENV    = VIEW_DIR=$(VF_VIEW_OUT) VIEW_WORK=$(VF_FLOW)/views $(VF_ENV)

.PHONY: views-veqf

views-veqf: $(VF_VIEW_OUT)/manifest.txt
views:      $(VF_VIEW_OUT)/manifest.txt

$(BUILD)/stamps/veqf-views.sha: $(VF_FLOW)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VF_FLOW)/final.def $(VF_SDC) constraints/shift.sdc $(VF_BACKEND) \
	    flow/views.tcl

# Each timing model is written in a session of its own corner, and each mode's constraints in one of their own.
$(VF_VIEW_OUT)/veqf.lef: $(BUILD)/stamps/veqf-views.sha
	mkdir -p $(VF_VIEW_OUT) $(VF_FLOW)/views $(VF_FLOW)/logs
	find $(VF_VIEW_OUT) -maxdepth 1 -type f $(foreach name,$(VF_VIEW_FILES) manifest.txt,! -name $(name)) -delete
	for corner in $(VIEW_CORNERS); do \
	    VIEW_STEP=model VIEW_CORNER=$$corner $(VF_VIEW_ENV) $(PNR) flow/views.tcl > $(VF_FLOW)/logs/views_$$corner.log 2>&1 \
	        || { tail -30 $(VF_FLOW)/logs/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEW_STEP=mode VIEW_MODE=$$mode $(VF_VIEW_ENV) $(PNR) flow/views.tcl > $(VF_FLOW)/logs/views_$$mode.log 2>&1 \
	        || { tail -30 $(VF_FLOW)/logs/views_$$mode.log; exit 1; }; \
	done
	VIEW_STEP=abstract $(VF_VIEW_ENV) $(PNR) flow/views.tcl > $(VF_FLOW)/logs/views.log 2>&1 \
	    || { tail -30 $(VF_FLOW)/logs/views.log; exit 1; }

$(VF_VIEW_OUT)/veqf.gds: $(VF_FLOW)/final.gds
	mkdir -p $(VF_VIEW_OUT)
	cp $< $@

# The manifest is written afresh on every call, so that it names the present commit and sign-off run.
$(VF_VIEW_OUT)/manifest.txt: $(VF_VIEW_OUT)/veqf.lef $(VF_VIEW_OUT)/veqf.gds FORCE
	$(PYTHON) scripts/manifest.py --views $(VF_VIEW_OUT) --files $(VF_VIEW_FILES) \
	    --signoff $(BUILD)/signoff/veqf/report.json --source layout $(VF_FLOW)/final.def \
	    --source gds $(VF_VIEW_OUT)/veqf.gds \
	    --source func-constraints $(VF_SDC) --source shift-constraints constraints/shift.sdc --out $@

# ------------------------------------------------------------------------------
# Equivalence and sign-off
# ------------------------------------------------------------------------------

.PHONY: equiv-veqf early-veqf layout-checks-veqf signoff-veqf

# The routed netlist carries the scan chains, so its scan outputs are taken off before the proof.
equiv-veqf: $(VF_FLOW)/final.odb $(VF_SYNTH)/veqf.v
	$(PYTHON) scripts/drop_ports.py $(VF_FLOW)/final.v $(VF_FLOW)/final_noscan.v scan_out
	$(call prove_against_rtl,$(VF_FLOW)/final_noscan.v,scan_out,$(VF_SYNTH),$(VF_RTL_FILES),$(realpath $(BUILD))/veqf/equiv,veqf)

early-veqf: $(VF_FLOW)/3_place.odb $(VF_SRC)/applied
	$(SIGNOFF) run signoff/veqf.toml --early $(VF_FLOW)/3_place.def --out $(BUILD)/signoff/early-veqf

# Legal placement, the routing rules and the routed slack at every corner, which CI holds at every landing.
# The early check judges the constraints, and the whole sign-off the rest.
layout-checks-veqf: $(VF_FLOW)/final.gds $(VF_SRC)/applied
	$(SIGNOFF) run signoff/veqf.toml --only placement,routing,slack -j $(THREADS) --out $(BUILD)/signoff/layout-veqf

# The whole sign-off of veqf and the project's own checks on its layout; every step runs, and any failure
# fails the target.
VF_CHECKS := check-floorplan-veqf check-floorplan-final-veqf check-clocks-veqf check-lef-veqf scan-shift-veqf \
             four-state-veqf four-state-netlist-veqf check-vias-veqf check-vias-veqf-planted

signoff-veqf: gds-veqf views-veqf $(VF_SRC)/applied
	@failed=0; \
	$(SIGNOFF) run signoff/veqf.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/veqf || failed=1; \
	$(MAKE) --no-print-directory views-veqf || failed=1; \
	for check in $(VF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	test $$failed -eq 0
