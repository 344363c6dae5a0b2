# ------------------------------------------------------------------------------
# veq_lp_r3.mk : figures of veq-lp derived from release 1.5
# ------------------------------------------------------------------------------
# Included after flow/metal_r3.mk and flow/veq_lp_checks.mk. Both targets read the routed release 1.5 database.

# ------------------------------------------------------------------------------
# Derived gate-enable slack
# ------------------------------------------------------------------------------

# The setup paths of release 1.5 to the 13 SRAM enable pins at SS, and the slack that each clock gate's
# enable would have beside its macro. The release 1.5 database is read, never rebuilt here.
.PHONY: gate-slack-lp

LP_SLACK := $(LP_CHECKS)/gate_slack

gate-slack-lp: $(R3_OUT)/final.odb
	rm -rf $(LP_SLACK) && mkdir -p $(LP_SLACK)
	GATE_SLACK_DB=$(R3_OUT)/final.odb GATE_SLACK_SPEF=$(R3_OUT)/final.slow.spef \
	    GATE_SLACK_REPORT=$(LP_SLACK)/report.txt GATE_SLACK_PATHS=$(LP_SLACK)/paths.rpt FLOW_DIR=$(LP_SLACK)/stage \
	    $(PNR) scripts/gate_enable_slack.tcl > $(LP_SLACK)/run.log 2>&1 || { tail -20 $(LP_SLACK)/run.log; exit 1; }
	$(PYTHON) scripts/gate_enable_slack.py --report $(LP_SLACK)/report.txt \
	    --gate-liberty $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    --macro-liberty $(SRAM_VIEWS) --out $(LP_SLACK)

# ------------------------------------------------------------------------------
# Leakage at SS
# ------------------------------------------------------------------------------

# Power by group at SS, of which only the leakage is used, and the cells by threshold, for release 1.5 and
# for veq-lp
.PHONY: leakage-lp

leakage-lp: $(R3_OUT)/final.odb $(LP_SPARES)/final.odb
	rm -rf $(LP_CHECKS)/leakage && mkdir -p $(LP_CHECKS)/leakage
	for level in r3:$(R3_OUT) lp:$(LP_SPARES); do \
	    name=$${level%%:*}; dir=$${level#*:}; \
	    LEAKAGE_DB=$$dir/final.odb LEAKAGE_SPEF=$$dir/final.slow.spef FLOW_DIR=$(LP_CHECKS)/leakage/$$name \
	        $(PNR) scripts/leakage_report.tcl > $(LP_CHECKS)/leakage/$$name.log 2>&1 \
	        || { tail -20 $(LP_CHECKS)/leakage/$$name.log; exit 1; }; \
	    echo "--- $$name"; grep -E '^(Sequential|Combinational|Clock|Macro|Total|cells) ' $(LP_CHECKS)/leakage/$$name.log; \
	done
