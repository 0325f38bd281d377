# KIT UPDATE ECO
# The flow's finish writes the GDS for a variant of its own, in a work folder of its own, so
# the frozen layout's results stay as they are.
include tools/eco.mk

ECO_BUILD := $(BUILD)/eco
ECO_KIT := $(KIT_BUILD)/eco
ECO_LAYER_RC := $(ECO_KIT)/layer_rc.tcl
ECO_RCX_RULES := $(ECO_KIT)/rcx_raised.rules
ECO_START_DB := $(FLOW_RESULTS)/6_final.odb
ECO_RESULTS = $(ECO_BUILD)/orfs/results/asap7/$(TOP)/eco
ECO_LOGS = $(ECO_BUILD)/orfs/logs/asap7/$(TOP)/eco
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_DONE = $(ECO_BUILD)/$(TOP).def
ECO_STAMP = $(ECO_BUILD)/stamps/eco.sum
ECO_INPUTS = $(ECO_START_DB) $(BANNED) $(DONT_USE_FAMILIES) $(ECO_LAYER_RC) $(ECO_RCX_RULES) $(FUNC_SDC) \
    eco/eco.mk eco/eco.tcl tools/eco.mk $(ECO_REPAIR_TCL) flow/config.mk flow/route.mk flow/export.tcl

# The raised layer RC and extraction rules stand in for the platform's in every step, the
# final report's extraction included.
ECO_MAKE = $(ROUTE_MAKE) WORK_HOME=$(abspath $(ECO_BUILD))/orfs FLOW_VARIANT=eco NUM_CORES=$(THREADS) \
    LAYER_PARASITICS_FILE=$(abspath $(ECO_LAYER_RC)) RCX_RULES=$(abspath $(ECO_RCX_RULES))

.PHONY: eco equivalence-eco
eco: $(ECO_DONE)

# The stamp follows the content of the inputs, as the flow's stage stamps do.
$(ECO_STAMP): $(FINAL_DONE) $(BANNED) $(ECO_LAYER_RC) $(ECO_RCX_RULES) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(ECO_INPUTS) > $$new || { rm -f $$new; exit 1; }; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_DONE): $(ECO_STAMP)
	rm -rf $(ECO_BUILD)/orfs $(ECO_REPORTS)
	$(ECO_MAKE) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	    ECO_START_DB=$(abspath $(ECO_START_DB)) ECO_BANNED=$(abspath $(BANNED)) \
	    ECO_REPAIR_TCL=$(abspath $(ECO_REPAIR_TCL)) ECO_REPORT_DIR=$(abspath $(ECO_REPORTS)) \
	    > /dev/null 2>&1 || { tail -20 $(ECO_LOGS)/6_eco.log; exit 1; }
	$(ECO_MAKE) do-6_report
	$(ECO_MAKE) do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/$(TOP).odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/$(TOP).gds
	DATABASE=$(ECO_RESULTS)/6_final.odb DEF=$@ NETLIST=$(ECO_BUILD)/$(TOP).v \
	    PROOF_NETLIST=$(ECO_BUILD)/$(TOP)_proof.v $(PNR_RUN) flow/export.tcl
	cat $(ECO_REPORTS)/summary.txt

# The ECO's netlist against the synthesized one, register by register, as for the frozen layout.
equivalence-eco: $(ECO_DONE)
	$(call prove_layout,$(TOP),$(ECO_BUILD)/equivalence,$(NETLIST),$(ECO_BUILD)/$(TOP)_proof.v,$(SYNTH_LIBS))
