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
# Via enclosure
# ------------------------------------------------------------------------------

# The enclosure of every via cut by its metals on two opposite sides, measured over the whole GDS, where the
# kit's deck in the sign-off reads only windows of the die.
# $(1) = GDS, $(2) = folder of the copy, $(3) = extra options
VIA_LAYERS := V2,V3,V4,V5,V6,V7,V8

define check_via_enclosure
	rm -rf $(2) && mkdir -p $(2)
	cp $(1) $(2)/final.gds
	$(PYTHON) scripts/check_via_enclosure.py --gds $(2)/final.gds --expect $(VIA_LAYERS) $(3)
endef

# The same check on a copy whose first V7 cut has its M7 cut back to the cut's edges must fail on V7.M7.EN.1
# alone. $(1) = GDS, $(2) = folder of the copy, $(3) = target name
define check_via_enclosure_planted
	rm -rf $(2) && mkdir -p $(2)
	cp $(1) $(2)/final.gds
	$(PYTHON) scripts/check_via_enclosure.py --gds $(2)/final.gds --expect $(VIA_LAYERS) --plant V7 \
	    > $(2)/check.txt; status=$$?; \
	    cat $(2)/check.txt; \
	    test $$status -eq 1 && grep -q '^1 failed$$' $(2)/check.txt \
	    && grep -q '^FAIL  V7.M7.EN.1  1 of ' $(2)/check.txt \
	    && echo "$(3): the check fails on the planted V7 cut, as it must"
endef

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
VIEW_FILES   := veq.lef veq.gds veq.v veq_physical.v $(foreach mode,$(VIEW_MODES),veq_$(mode).sdc) \
                $(foreach corner,$(VIEW_CORNERS),veq_$(corner).lib veq_$(corner).spef)
