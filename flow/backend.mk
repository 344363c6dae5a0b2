# ------------------------------------------------------------------------------
# backend.mk : clock tree, routing, fill, GDS, views and ECO stages
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/flow.mk, whose FLOW_OUT, FLOW_ENV and run_stage it uses.

ifeq ($(strip $(FLOW_OUT)),)
$(error FLOW_OUT is not set: include flow/flow.mk before flow/backend.mk)
endif

VIEW_OUT          ?= $(BUILD)/views
BACKEND_COMMON    := $(FLOW_COMMON) flow/backend_settings.tcl flow/backend.tcl
BACKEND_ENV       := $(FLOW_ENV) FLOW_TOOL_OPTIONS=$(FLOW_TOOL_OPTIONS)

.PHONY: cts route finish gds views eco

cts:    $(FLOW_OUT)/4_cts.odb
route:  $(FLOW_OUT)/5_route.odb
finish: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.png
gds:    $(FLOW_OUT)/final.gds
views:  $(VIEW_OUT)/manifest.txt
eco:    $(FLOW_OUT)/eco/final.odb $(FLOW_OUT)/eco/final.gds

# Run one back-end stage: $(1) = script, $(2) = log name
define run_backend
	mkdir -p $(FLOW_OUT)/logs
	$(BACKEND_ENV) $(PNR) $(1) > $(FLOW_OUT)/logs/$(2).log 2>&1 || { tail -30 $(FLOW_OUT)/logs/$(2).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

$(BUILD)/stamps/cts.sha: $(FLOW_OUT)/3_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_OUT)/3_place.def constraints/func.sdc $(BACKEND_COMMON) flow/cts.tcl \
	    $(wildcard $(FLOW_TOOL_OPTIONS))

$(BUILD)/stamps/route.sha: $(FLOW_OUT)/4_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_OUT)/4_cts.def constraints/func.sdc $(BACKEND_COMMON) flow/route.tcl \
	    $(wildcard $(FLOW_TOOL_OPTIONS))

$(BUILD)/stamps/finish.sha: $(FLOW_OUT)/5_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_OUT)/5_route.def constraints/func.sdc $(BACKEND_COMMON) flow/finish.tcl \
	    $(wildcard $(FLOW_TOOL_OPTIONS))

$(BUILD)/stamps/gds.sha: $(FLOW_OUT)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_OUT)/final.def flow/gds.py

$(BUILD)/stamps/views.sha: $(FLOW_OUT)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_OUT)/final.def constraints/func.sdc constraints/shift.sdc \
	    $(BACKEND_COMMON) flow/views.tcl

$(BUILD)/stamps/eco.sha: $(FLOW_OUT)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_OUT)/final.def constraints/func.sdc $(BACKEND_COMMON) flow/eco.tcl \
	    $(wildcard $(FLOW_TOOL_OPTIONS))

# ------------------------------------------------------------------------------
# Clock tree, routing and fill
# ------------------------------------------------------------------------------

$(FLOW_OUT)/4_cts.odb: $(BUILD)/stamps/cts.sha
	$(call run_backend,flow/cts.tcl,4_cts)

$(FLOW_OUT)/5_route.odb: $(BUILD)/stamps/route.sha
	$(call run_backend,flow/route.tcl,5_route)

$(FLOW_OUT)/final.odb: $(BUILD)/stamps/finish.sha
	$(call run_backend,flow/finish.tcl,6_finish)

$(FLOW_OUT)/final.png: $(FLOW_OUT)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/final.def PICTURE_PNG=$@ \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(FLOW_OUT)/logs/final_picture.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/logs/final_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

$(FLOW_OUT)/final.gds: $(BUILD)/stamps/gds.sha
	$(call stream_gds,$(FLOW_OUT)/final.def,$@,$(FLOW_OUT)/logs/gds.log)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEW_WORK      := $(FLOW_OUT)/views
SIGNOFF_REPORT ?= $(BUILD)/signoff/veq/report.json

.PHONY: check-lef check-lef-blocked model-timing

VIEW_ENV = VIEW_DIR=$(VIEW_OUT) VIEW_WORK=$(VIEW_WORK) $(BACKEND_ENV)

# Each timing model is written in a session of its own corner, and each mode's constraints in one of their own.
$(VIEW_OUT)/veq.lef: $(BUILD)/stamps/views.sha
	mkdir -p $(VIEW_OUT) $(VIEW_WORK) $(FLOW_OUT)/logs
	find $(VIEW_OUT) -maxdepth 1 -type f $(foreach name,$(VIEW_FILES) manifest.txt,! -name $(name)) -delete
	for corner in $(VIEW_CORNERS); do \
	    VIEW_STEP=model VIEW_CORNER=$$corner $(VIEW_ENV) $(PNR) flow/views.tcl > $(FLOW_OUT)/logs/views_$$corner.log 2>&1 \
	        || { tail -30 $(FLOW_OUT)/logs/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEW_STEP=mode VIEW_MODE=$$mode $(VIEW_ENV) $(PNR) flow/views.tcl > $(FLOW_OUT)/logs/views_$$mode.log 2>&1 \
	        || { tail -30 $(FLOW_OUT)/logs/views_$$mode.log; exit 1; }; \
	done
	VIEW_STEP=abstract $(VIEW_ENV) $(PNR) flow/views.tcl > $(FLOW_OUT)/logs/views.log 2>&1 \
	    || { tail -30 $(FLOW_OUT)/logs/views.log; exit 1; }

$(VIEW_OUT)/veq.gds: $(FLOW_OUT)/final.gds
	mkdir -p $(VIEW_OUT)
	cp $< $@

# The manifest is written afresh on every call, so that it names the present commit and sign-off run.
$(VIEW_OUT)/manifest.txt: $(VIEW_OUT)/veq.lef $(VIEW_OUT)/veq.gds FORCE
	$(PYTHON) scripts/manifest.py --views $(VIEW_OUT) --files $(VIEW_FILES) --signoff $(SIGNOFF_REPORT) \
	    --source layout $(FLOW_OUT)/final.def --source gds $(VIEW_OUT)/veq.gds \
	    $(foreach mode,$(VIEW_MODES),--source $(mode)-constraints constraints/$(mode).sdc) --out $@

# ------------------------------------------------------------------------------
# Abstract check and model comparison
# ------------------------------------------------------------------------------

LEF_CHECK   = $(PYTHON) scripts/check_lef.py --def $(FLOW_OUT)/final.def --gds $(VIEW_OUT)/veq.gds \
                  --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --lyt $(KIT_DIR)/KLayout/asap7.lyt \
                  --specification doc/specification.rst --interface doc/interface.rst
LEF_BAD_OUT = $(BUILD)/checks/lef
MODEL_OUT   = $(BUILD)/checks/models

check-lef: $(VIEW_OUT)/manifest.txt
	$(LEF_CHECK) --lef $(VIEW_OUT)/veq.lef

# A copy of the built abstract with reserved M7 track 1410 (x = 90.256 um) obstructed must fail the check
# on that track.
check-lef-blocked: $(VIEW_OUT)/manifest.txt
	mkdir -p $(LEF_BAD_OUT)
	awk '{ print } /^    LAYER M7 ;$$/ && !done { print "     RECT  90.24 0 90.272 119.88 ;"; done = 1 }' \
	    $(VIEW_OUT)/veq.lef > $(LEF_BAD_OUT)/blocked.lef
	$(LEF_CHECK) --lef $(LEF_BAD_OUT)/blocked.lef > $(LEF_BAD_OUT)/blocked.txt; status=$$?; \
	    cat $(LEF_BAD_OUT)/blocked.txt; \
	    test $$status -eq 1 && grep -q '^      track 1410 at x = 90.256 um' $(LEF_BAD_OUT)/blocked.txt \
	    && echo "check-lef-blocked: the check fails on the blocked track, as it must"

model-timing: $(VIEW_OUT)/manifest.txt
	$(PYTHON) scripts/model_timing.py --views $(VIEW_OUT) --model-sdc $(VIEW_WORK)/veq.model.sdc \
	    --netlist $(VIEW_OUT)/veq.v --corners "$(VIEW_CORNERS)" --sta "$(STA) -no_init -threads $(THREADS) -exit" \
	    --layout-timer "$(PNR)" --out $(MODEL_OUT)

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

$(FLOW_OUT)/eco/final.odb: $(BUILD)/stamps/eco.sha
	$(call run_backend,flow/eco.tcl,eco)

$(FLOW_OUT)/eco/final.gds: $(FLOW_OUT)/eco/final.odb flow/gds.py
	$(call stream_gds,$(FLOW_OUT)/eco/final.def,$@,$(FLOW_OUT)/logs/eco_gds.log)
