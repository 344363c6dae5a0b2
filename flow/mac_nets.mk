# ------------------------------------------------------------------------------
# mac_nets.mk : nets and places of the RLS multiply-accumulate
# ------------------------------------------------------------------------------

.PHONY: mac-nets mac-nets-bad

MAC_NETS_OUT := $(BUILD)/checks/mac_nets
MAC_NETS     := $(PYTHON) scripts/mac_nets.py $(addprefix --lef ,$(filter-out %_tech_1x_201209.lef,$(GDS_LEFS)))

# Each level's netlist with the routed DEF of its own layout
mac-nets: $(V1_FLOW)/final.odb $(VF_FLOW)/final.odb $(LP_SPARES)/final.odb
	rm -rf $(MAC_NETS_OUT) && mkdir -p $(MAC_NETS_OUT)
	cp $(V1_SYNTH)/veq1.v $(MAC_NETS_OUT)/veq1.v
	cp $(V1_FLOW)/final.def $(MAC_NETS_OUT)/veq1.def
	cp $(VF_SYNTH)/veqf.v $(MAC_NETS_OUT)/veqf.v
	cp $(VF_FLOW)/final.def $(MAC_NETS_OUT)/veqf.def
	cp $(LP_SYNTH)/veq.v $(MAC_NETS_OUT)/veq-lp.v
	cp $(LP_SPARES)/final.def $(MAC_NETS_OUT)/veq-lp.def
	for level in veq1 veqf veq-lp; do \
	    $(MAC_NETS) $(MAC_NETS_OUT)/$$level.v --def $(MAC_NETS_OUT)/$$level.def > $(MAC_NETS_OUT)/$$level.txt || exit 1; \
	done
	@for level in veq1 veqf veq-lp; do echo; cat $(MAC_NETS_OUT)/$$level.txt; done

# A netlist with a register of every unit but the MAC must fail the count on the MAC, and on nothing else.
MAC_NETS_BAD := $(BUILD)/checks/mac_nets_planted

mac-nets-bad:
	rm -rf $(MAC_NETS_BAD) && mkdir -p $(MAC_NETS_BAD)
	$(MAC_NETS) tests/cases/mac_nets_no_mac.v > $(MAC_NETS_BAD)/count.txt 2>&1; status=$$?; \
	    cat $(MAC_NETS_BAD)/count.txt; \
	    test $$status -eq 2 \
	    && grep -qx 'mac_nets.py: no cell of the RLS multiply-accumulate' $(MAC_NETS_BAD)/count.txt \
	    && echo "mac-nets-bad: the count fails on the missing MAC, as it must"
