# PROJECT CHECKS
include tools/sim.mk

CHECK_BUILD = $(BUILD)/checks
LAYOUT_NETLIST ?= $(FLOW_BUILD)/place/$(TOP)_place.v
LAYOUT_DEF ?= $(FLOW_BUILD)/place/$(TOP)_place.def
START_DEF ?= $(FLOW_BUILD)/floorplan/$(TOP)_floorplan.def
RESET_NETLIST ?= $(FLOW_BUILD)/synth/$(TOP).v
VT_LAYOUT ?= $(LAYOUT_NETLIST)
SCAN_CHAINS := 36
SLVT_LIMIT := 32

CELL_MODELS = $(CHECK_BUILD)/cells/asap7_cells.v
MACRO_MODELS := tests/models/fakeram_256x128.sv tests/models/fakeram_256x64.sv tests/models/fakeram7_256x32.sv

.PHONY: checks checks-bad scan-shift scan-shift-bad reset-sim reset-sim-bad utilization utilization-bad \
    slvt-share slvt-share-bad
checks: scan-shift reset-sim utilization slvt-share
checks-bad: scan-shift-bad reset-sim-bad utilization-bad slvt-share-bad

# A missing input fails the check and is never rebuilt from here.
# $(call check_input,NAME,FILE)
check_input = test -s $(2) || { echo "$(1): FAIL, $(2) is missing"; exit 1; }

# The check's own lines from its log, then its verdict. A run that ends without a verdict line,
# or with a PASS line and an error status, fails.
# $(call check_verdict,NAME,LOG,STATUS)
check_verdict = grep '^$(1): ' $(2) | grep -v '^$(1): \(PASS\|FAIL\)'; \
    if grep -q '^$(1): FAIL' $(2); then grep '^$(1): FAIL' $(2); exit 1; fi; \
    if [ $(3) -ne 0 ] || ! grep -q '^$(1): PASS' $(2); then \
        tail -20 $(2); echo "$(1): FAIL, no verdict (exit $(3), log $(2))"; exit 1; fi; \
    grep '^$(1): PASS' $(2)

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# SCAN SHIFT
# $(call scan_shift,NETLIST,DIR)
scan_shift = $(call check_input,scan-shift,$(1)); mkdir -p $(2); \
    python3 scripts/scan_chains.py $(1) $(SCAN_CHAINS) $(2) > $(2)/trace.log 2>&1 \
        || { cat $(2)/trace.log; echo "scan-shift: FAIL, no chains traced in $(1)"; exit 1; }; \
    status=0; $(call sim_netlist,$(2)/sim.log,scan_shift_tb,$(2),$(CELL_MODELS) $(MACRO_MODELS) $(1) \
        tests/netlist/scan_shift_tb.sv) || status=$$?; \
    $(call check_verdict,scan-shift,$(2)/sim.log,$$status)

scan-shift: $(CELL_MODELS)
	@$(call scan_shift,$(LAYOUT_NETLIST),$(CHECK_BUILD)/scan-shift)

# The bad netlist swaps the first two scan inputs and ties the egress clock gate's test pin low.
# Chains 0 and 1 and every chain through the egress must then fail in simulation.
SCAN_BAD = $(CHECK_BUILD)/scan-shift-bad
scan-shift-bad: $(CELL_MODELS)
	@mkdir -p $(SCAN_BAD)
	@$(call check_input,scan-shift-bad,$(LAYOUT_NETLIST))
	@sed -e 's/(scan_in\[0\])/(scan_in_swap)/' -e 's/(scan_in\[1\])/(scan_in[0])/' \
	    -e 's/(scan_in_swap)/(scan_in[1])/' -e "/u_egress_gate\.u_cell /,/;/s/\.SE([^)]*)/.SE(1'b0)/" \
	    $(LAYOUT_NETLIST) > $(SCAN_BAD)/$(TOP).v
	@! cmp -s $(LAYOUT_NETLIST) $(SCAN_BAD)/$(TOP).v
	@! ( $(call scan_shift,$(SCAN_BAD)/$(TOP).v,$(SCAN_BAD)) ) > $(SCAN_BAD).log 2>&1
	@grep -E '^scan-shift: chain [01] .*bits wrong' $(SCAN_BAD).log
	@grep -E '^scan-shift: chain ([2-9]|[1-9][0-9]) .*bits wrong' $(SCAN_BAD).log
	@grep '^scan-shift: FAIL [0-9]' $(SCAN_BAD).log

# RESET
# $(call reset_sim,NETLIST,DIR,PLUSARGS)
reset_sim = $(call check_input,reset-sim,$(1)); mkdir -p $(2); \
    status=0; $(call sim_netlist,$(2)/sim.log,reset_tb,,$(CELL_MODELS) $(MACRO_MODELS) $(1) \
        tests/netlist/reset_tb.sv,$(3)) || status=$$?; \
    $(call check_verdict,reset-sim,$(2)/sim.log,$$status)

reset-sim: $(CELL_MODELS)
	@$(call reset_sim,$(RESET_NETLIST),$(CHECK_BUILD)/reset-sim)

# Without a reset, m_axis_tvalid must be seen unknown.
RESET_BAD = $(CHECK_BUILD)/reset-sim-bad
reset-sim-bad: $(CELL_MODELS)
	@mkdir -p $(RESET_BAD)
	@! ( $(call reset_sim,$(RESET_NETLIST),$(RESET_BAD),+no_reset) ) > $(RESET_BAD).log 2>&1
	@grep '^reset-sim: m_axis_tvalid unknown' $(RESET_BAD).log
	@grep '^reset-sim: FAIL [0-9]' $(RESET_BAD).log

# UTILIZATION
# $(call utilization_check,START_DEF,LAYOUT_DEF,DIR)
utilization_check = $(call check_input,utilization,$(1)); $(call check_input,utilization,$(2)); mkdir -p $(3); \
    status=0; START_DEF=$(1) LAYOUT_DEF=$(2) FLOW_HOME=$(FLOW_HOME) \
        openroad -exit -no_splash scripts/utilization.tcl > $(3)/openroad.log 2>&1 || status=$$?; \
    $(call check_verdict,utilization,$(3)/openroad.log,$$status)

utilization:
	@$(call utilization_check,$(START_DEF),$(LAYOUT_DEF),$(CHECK_BUILD)/utilization)

# The bad floorplan loses its northern tenth of rows, which shrinks the core by as much.
UTILIZATION_BAD = $(CHECK_BUILD)/utilization-bad
utilization-bad:
	@mkdir -p $(UTILIZATION_BAD)
	@$(call check_input,utilization-bad,$(START_DEF))
	@awk 'NR == FNR { if ($$1 == "ROW" && $$5 > top) top = $$5; next } !($$1 == "ROW" && $$5 > 0.9 * top)' \
	    $(START_DEF) $(START_DEF) > $(UTILIZATION_BAD)/shrunk.def
	@! ( $(call utilization_check,$(UTILIZATION_BAD)/shrunk.def,$(LAYOUT_DEF),$(UTILIZATION_BAD)) ) \
	    > $(UTILIZATION_BAD).log 2>&1
	@grep '^utilization: FAIL [0-9]' $(UTILIZATION_BAD).log

# SLVT SHARE
# $(call slvt_share,NETLIST_OR_DEF,DIR)
slvt_share = mkdir -p $(2); status=0; python3 scripts/vt_share.py $(1) $(SLVT_LIMIT) > $(2)/share.log 2>&1 || status=$$?; \
    $(call check_verdict,slvt-share,$(2)/share.log,$$status)

slvt-share:
	@$(call slvt_share,$(VT_LAYOUT),$(CHECK_BUILD)/slvt-share)

# The bad netlist has every other RVT instance renamed to its SLVT twin.
SLVT_BAD = $(CHECK_BUILD)/slvt-share-bad
slvt-share-bad:
	@mkdir -p $(SLVT_BAD)
	@$(call check_input,slvt-share-bad,$(LAYOUT_NETLIST))
	@awk '/^ *[A-Za-z0-9]+_ASAP7_75t_R / && ++count % 2 { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } 1' \
	    $(LAYOUT_NETLIST) > $(SLVT_BAD)/$(TOP).v
	@! ( $(call slvt_share,$(SLVT_BAD)/$(TOP).v,$(SLVT_BAD)) ) > $(SLVT_BAD).log 2>&1
	@grep '^slvt-share: FAIL [0-9]' $(SLVT_BAD).log

# IDLE POWER
# Sign-off's own power analysis on the routed layout, once for the sustained workload and once
# for the idle window of the idle run, each in its own folder.
IDLE_LIMIT := 15
POWER_RUNS = $(BUILD)/signoff/power
.PHONY: idle-power idle-power-bad
idle-power:
	@mkdir -p $(POWER_RUNS)
	@signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only power --out $(POWER_RUNS)/workload \
	    > $(POWER_RUNS)/workload.log 2>&1; tail -3 $(POWER_RUNS)/workload.log
	@signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only power -D power=idle --out $(POWER_RUNS)/idle \
	    > $(POWER_RUNS)/idle.log 2>&1; tail -3 $(POWER_RUNS)/idle.log
	@python3 scripts/idle_power.py $(POWER_RUNS)/idle/report.json $(POWER_RUNS)/workload/report.json $(IDLE_LIMIT)

# The workload's own report stands for the idle one, which gives a ratio of 100%.
idle-power-bad:
	@! python3 scripts/idle_power.py $(POWER_RUNS)/workload/report.json $(POWER_RUNS)/workload/report.json \
	    $(IDLE_LIMIT) > $(POWER_RUNS)/bad.log 2>&1
	@grep '^idle-power: FAIL [0-9]' $(POWER_RUNS)/bad.log
