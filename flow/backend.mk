# ------------------------------------------------------------------------------
# backend.mk : clock tree, routing, fill, GDS, views and ECO stages
# ------------------------------------------------------------------------------
# Included by the top Makefile after flow/flow.mk, whose FLOW_OUT, FLOW_ENV and run_stage it uses.

ifeq ($(strip $(FLOW_OUT)),)
$(error FLOW_OUT is not set: include flow/flow.mk before flow/backend.mk)
endif

VIEW_OUT          ?= $(BUILD)/views
FLOW_TOOL_OPTIONS ?= tools/layout_options.tcl
BACKEND_COMMON    := $(FLOW_COMMON) flow/backend_settings.tcl flow/backend.tcl
BACKEND_ENV       := $(FLOW_ENV) FLOW_TOOL_OPTIONS=$(FLOW_TOOL_OPTIONS)
KIT_DIR           := $(FLOW_HOME)/platforms/asap7
VIEW_CORNERS      := slow typical fast

.PHONY: cts route finish gds views eco

cts:    $(FLOW_OUT)/4_cts.odb
route:  $(FLOW_OUT)/5_route.odb
finish: $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.png
gds:    $(FLOW_OUT)/final.gds
views:  $(VIEW_OUT)/veq.lef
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
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_OUT)/final.def constraints/func.sdc $(BACKEND_COMMON) flow/views.tcl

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

# The memories have no layout in the kit and stay black boxes.
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(foreach macro,fakeram7_256x32 fakeregfile_128x64 fakeram7_64x28,$(KIT_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach flavour,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# Stream one DEF: $(1) = DEF, $(2) = GDS, $(3) = log
define stream_gds
	$(PYTHON) flow/gds.py --def $(1) --top veq --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --black-box 'fake(ram|regfile).*' \
	    --out $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

$(FLOW_OUT)/final.gds: $(BUILD)/stamps/gds.sha
	$(call stream_gds,$(FLOW_OUT)/final.def,$@,$(FLOW_OUT)/logs/gds.log)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each timing model is written in a session of its own corner.
$(VIEW_OUT)/veq.lef: $(BUILD)/stamps/views.sha
	mkdir -p $(VIEW_OUT)
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_OUT) $(BACKEND_ENV) $(PNR) flow/views.tcl \
	        > $(FLOW_OUT)/logs/views_$$corner.log 2>&1 || { tail -30 $(FLOW_OUT)/logs/views_$$corner.log; exit 1; }; \
	done
	VIEW_DIR=$(VIEW_OUT) $(BACKEND_ENV) $(PNR) flow/views.tcl > $(FLOW_OUT)/logs/views.log 2>&1 \
	    || { tail -30 $(FLOW_OUT)/logs/views.log; exit 1; }

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

$(FLOW_OUT)/eco/final.odb: $(BUILD)/stamps/eco.sha
	$(call run_backend,flow/eco.tcl,eco)

$(FLOW_OUT)/eco/final.gds: $(FLOW_OUT)/eco/final.odb flow/gds.py
	$(call stream_gds,$(FLOW_OUT)/eco/final.def,$@,$(FLOW_OUT)/logs/eco_gds.log)
