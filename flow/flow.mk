# ------------------------------------------------------------------------------
# flow.mk : layout stages from floorplan to placement
# ------------------------------------------------------------------------------
# Included by the top Makefile after tools/tools.mk, which gives the layout command as PNR.

ifeq ($(strip $(PNR)),)
$(error PNR is not set: include tools/tools.mk before flow/flow.mk)
endif

FLOW_OUT    ?= $(BUILD)/flow
FLOW_COMMON := flow/settings.tcl flow/common.tcl
FLOW_ENV    := FLOW_DIR=$(FLOW_OUT) FLOW_NETLIST=$(BUILD)/synth/veq.v FLOW_SDC=constraints/func.sdc

.PHONY: floorplan pdn place picture congestion check-floorplan

floorplan: $(FLOW_OUT)/1_floorplan.odb
pdn:       $(FLOW_OUT)/2_pdn.odb
place:     $(FLOW_OUT)/3_place.odb
picture:   $(FLOW_OUT)/3_place.png

# Run one stage: $(1) = script, $(2) = log name
define run_stage
	mkdir -p $(FLOW_OUT)/logs
	$(FLOW_ENV) $(PNR) $(1) > $(FLOW_OUT)/logs/$(2).log 2>&1 || { tail -30 $(FLOW_OUT)/logs/$(2).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

$(BUILD)/stamps/floorplan.sha: $(BUILD)/synth/veq.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/synth/veq.v constraints/func.sdc $(FLOW_COMMON) \
	    flow/scan.tcl flow/floorplan.tcl

$(BUILD)/stamps/pdn.sha: $(FLOW_OUT)/1_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_OUT)/1_floorplan.def $(FLOW_COMMON) flow/pdn.tcl

$(BUILD)/stamps/place.sha: $(FLOW_OUT)/2_pdn.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_OUT)/2_pdn.def constraints/func.sdc $(FLOW_COMMON) \
	    flow/scan.tcl flow/place.tcl

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(FLOW_OUT)/1_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(FLOW_OUT)/2_pdn.odb: $(BUILD)/stamps/pdn.sha
	$(call run_stage,flow/pdn.tcl,2_pdn)

$(FLOW_OUT)/3_place.odb: $(BUILD)/stamps/place.sha
	$(call run_stage,flow/place.tcl,3_place)

# Global route of the placed design, for its congestion report alone
congestion: $(FLOW_OUT)/3_place.odb
	$(call run_stage,flow/congestion.tcl,congestion)

# ------------------------------------------------------------------------------
# Picture and checks
# ------------------------------------------------------------------------------

$(FLOW_OUT)/3_place.png: $(FLOW_OUT)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/3_place.def PICTURE_PNG=$@ \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(FLOW_OUT)/logs/picture.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/logs/picture.log; exit 1; }

check-floorplan: $(FLOW_OUT)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(FLOW_OUT)/1_floorplan.def --placed $(FLOW_OUT)/3_place.def
