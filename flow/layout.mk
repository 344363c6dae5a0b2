# ------------------------------------------------------------------------------
# layout.mk : kit, GDS stream and view set of the layouts
# ------------------------------------------------------------------------------
# Included by the top Makefile after tools/tools.mk, which gives the layout command as PNR.

ifeq ($(strip $(PNR)),)
$(error PNR is not set: include tools/tools.mk before flow/layout.mk)
endif

OPENROAD          ?= openroad
STA               ?= sta
FLOW_TOOL_OPTIONS ?= tools/layout_options.tcl
KIT_DIR           := $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The memories have no layout in the kit and stay black boxes.
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(foreach macro,fakeram7_256x32 fakeregfile_128x64 fakeram7_64x28,$(KIT_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach flavour,L SL R,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# Stream one DEF: $(1) = DEF, $(2) = GDS, $(3) = log, $(4) = top, veq if empty
define stream_gds
	$(PYTHON) flow/gds.py --def $(1) --top $(or $(4),veq) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --black-box 'fake(ram|regfile).*' \
	    --out $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
VIEW_FILES   := veq.lef veq.gds veq.v veq_physical.v $(foreach mode,$(VIEW_MODES),veq_$(mode).sdc) \
                $(foreach corner,$(VIEW_CORNERS),veq_$(corner).lib veq_$(corner).spef)
