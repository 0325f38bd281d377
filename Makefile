TOP := kbd_slice
BUILD := build
KIT_BUILD := $(BUILD)/kit
THREADS := 4

# LEVELS
# The frozen layout of release 1.0 builds in build/flow. LEVEL=compact builds the compact
# derivative in build/compact, from synthesis on the updated kit, with stage settings of its own.
LEVEL ?= frozen
LEVEL_SUFFIX := $(if $(filter compact,$(LEVEL)),_compact)
ifeq ($(LEVEL),frozen)
FLOW_BUILD := $(BUILD)/flow
FLOW_CONFIG := flow/config.mk
ROUTE_CONFIG := flow/route.mk
else ifeq ($(LEVEL),compact)
FLOW_BUILD := $(BUILD)/compact
FLOW_CONFIG := flow/compact/config.mk
ROUTE_CONFIG := flow/compact/route.mk
else
$(error LEVEL is frozen or compact, not $(LEVEL))
endif
STAMPS := $(FLOW_BUILD)/stamps

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk

# SOURCES
RTL_PACKAGES := rtl/kbd_pkg.sv $(filter-out rtl/kbd_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/kbd_slice_func.sdc
SIGNOFF_CONFIG := signoff/$(TOP)$(LEVEL_SUFFIX).toml

VT_SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SRAM_LIBS := $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(LIB_DIR)/$(m).lib)
SYNTH_LIBS := $(VT_SLOW_LIBS) $(SRAM_LIBS)

# RESULTS
BANNED := $(KIT_BUILD)/banned.txt
DONT_USE_FAMILIES := $(KIT_BUILD)/dont_use_families.txt
COMPACT_DONT_USE := $(KIT_BUILD)/compact_dont_use.txt
NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
FLOW_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/$(TOP)/base
FLOW_LOGS := $(FLOW_BUILD)/orfs/logs/asap7/$(TOP)/base
FLOORPLAN_DONE := $(FLOW_BUILD)/floorplan/$(TOP)_floorplan.def
PLACE_DONE := $(FLOW_BUILD)/place/$(TOP)_place.def
PICTURE := doc/$(TOP)_place.png

FLOORPLAN_SCRIPTS := flow/config.mk flow/export.tcl flow/floorplan.tcl flow/layer_rc.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/floorplan_checks.tcl
PLACE_SCRIPTS := flow/config.mk flow/export.tcl flow/scan_stitch.tcl flow/pins.tcl flow/place_checks.tcl
CTS_SCRIPTS := flow/config.mk flow/route.mk tools/route.mk flow/cts_setup.tcl flow/cts_repair.tcl $(FUNC_SDC)
ROUTE_SCRIPTS := flow/config.mk flow/route.mk tools/route.mk flow/export.tcl tools/route_repair.tcl flow/clock_balance.tcl $(FUNC_SDC)
SYNTH_DONT_USE := $(DONT_USE_FAMILIES)
FLOORPLAN_SETTINGS :=

# The derivative's files join every stage's inputs, and the raised layer RC and extraction rules
# of the kit update with them. The banned cells are dont-use from synthesis on.
ifeq ($(LEVEL),compact)
RAISED_RC := $(KIT_BUILD)/eco/layer_rc.tcl $(KIT_BUILD)/eco/rcx_raised.rules
COMPACT_SCRIPTS := flow/config.mk flow/compact/config.mk $(RAISED_RC) $(COMPACT_DONT_USE)
MACRO_ARRANGEMENT ?= data_flow
FLOORPLAN_SCRIPTS := $(COMPACT_SCRIPTS) flow/export.tcl flow/compact/floorplan.tcl flow/scan_swap.tcl flow/compact/macros.tcl flow/pdn.tcl flow/floorplan_checks.tcl
PLACE_SCRIPTS := $(COMPACT_SCRIPTS) flow/export.tcl flow/scan_stitch.tcl flow/pins.tcl flow/place_checks.tcl
CTS_SCRIPTS := $(COMPACT_SCRIPTS) flow/compact/route.mk tools/compact_route.mk flow/cts_setup.tcl flow/cts_repair.tcl $(FUNC_SDC)
ROUTE_SCRIPTS := $(COMPACT_SCRIPTS) flow/compact/route.mk tools/compact_route.mk flow/export.tcl tools/compact_route_repair.tcl flow/clock_balance.tcl $(FUNC_SDC)
SYNTH_DONT_USE := $(COMPACT_DONT_USE)
FLOORPLAN_SETTINGS := arrangement $(MACRO_ARRANGEMENT)
export MACRO_ARRANGEMENT
endif

.DELETE_ON_ERROR:
.PHONY: signoff release all kit synth floorplan place cts grt route final clock-report clock-report-final clock-report-eco clock-report-bad cts-report route-report place-report flow-cases picture layout-picture unit-picture early check-floorplan check-floorplan-bad equivalence \
    equivalence-synthesis equivalence-layout equivalence-final layer-k tests ci clean FORCE
all: place

include scripts/checks.mk

# CONTENT STAMPS
# A stage reruns when the checksum of its inputs changes, never for a newer date.
# $(call stamp_rule,NAME,FILES,SETTINGS)
define stamp_rule
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call stamp_rule,kit,scripts/banned_cells.tcl $(VT_SLOW_LIBS)))
$(eval $(call stamp_rule,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(SYNTH_DONT_USE) $(SYNTH_LIBS),$(RTL_FILES)))
$(eval $(call stamp_rule,floorplan,$(NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) $(DONT_USE_FAMILIES),$(FLOORPLAN_SETTINGS)))
$(eval $(call stamp_rule,place,$(FLOORPLAN_DONE) $(FLOW_RESULTS)/2_floorplan.sdc $(PLACE_SCRIPTS)))

$(STAMPS)/synth.sum: $(SYNTH_DONT_USE)
ifeq ($(LEVEL),compact)
$(STAMPS)/floorplan.sum: $(RAISED_RC)
endif
$(STAMPS)/floorplan.sum: $(NETLIST)
$(STAMPS)/place.sum: $(FLOORPLAN_DONE)

# KIT UPDATE
kit: $(BANNED)
$(BANNED) $(DONT_USE_FAMILIES) &: $(STAMPS)/kit.sum
	tclsh scripts/banned_cells.tcl $(LIB_DIR) $(KIT_BUILD)

# The derivative's synthesis and repair take every banned cell as dont-use, and the families that
# the update empties with them.
$(COMPACT_DONT_USE): $(BANNED) $(DONT_USE_FAMILIES)
	cat $(BANNED) $(DONT_USE_FAMILIES) > $@

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(@D)/reports
	printf '%s\n' $(abspath $(RTL_FILES)) > $(@D)/sources.f
	$(call synthesize,$(TOP),$@,$(@D)/reports,$(FUNC_SDC),$(SYNTH_DONT_USE),$(@D)/sources.f,$(SYNTH_LIBS))
	$(call synthesis_summary,$(@D)/reports)

# FLOORPLAN
# Synthesis writes the netlist that the flow would otherwise make, so the flow starts at its
# database step. The router only warns of an SDC name that matches nothing, so its log is read.
# $(call load_netlist,BUILD,NETLIST,SDC..)
load_netlist = results=$(1)/orfs/results/asap7/$(TOP)/base; rm -f $$results/[123]_* && mkdir -p $$results \
    && cp $(2) $$results/1_2_yosys.v && cat $(3) > $$results/1_2_yosys.sdc \
    && $(FLOW_MAKE) FLOW_BUILD=$(abspath $(1)) do-1_synth \
    && $(call unmatched_sdc_names,$(1)/orfs/logs/asap7/$(TOP)/base/1_synth.log)

floorplan: $(FLOORPLAN_DONE)
$(FLOORPLAN_DONE): $(STAMPS)/floorplan.sum
	$(call load_netlist,$(FLOW_BUILD),$(NETLIST),$(FUNC_SDC))
	$(FLOW_MAKE) do-floorplan
	mkdir -p $(@D)
	DATABASE=$(FLOW_RESULTS)/2_floorplan.odb DEF=$@ $(PNR_RUN) flow/export.tcl

# PLACEMENT
place: $(PLACE_DONE)
$(PLACE_DONE): $(STAMPS)/place.sum
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW_MAKE) do-place
	mkdir -p $(@D)
	DATABASE=$(FLOW_RESULTS)/3_place.odb DEF=$@ NETLIST=$(@D)/$(TOP)_place.v \
	    PROOF_NETLIST=$(@D)/$(TOP)_place_proof.v $(PNR_RUN) flow/export.tcl

# CLOCK TREE, ROUTING AND FINISH
# Each stage starts from the DEF that the stage before exported, so a stage reruns only when
# that layout or its own scripts change. A stage clears only its own results: a rerun that
# exports the same layout leaves the later stages' results standing.
ROUTE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(ROUTE_CONFIG)) OPENROAD_EXE=$(PNR_EXE) \
    FLOW_BUILD=$(abspath $(FLOW_BUILD)) KIT_BUILD=$(abspath $(KIT_BUILD))
CTS_DONE := $(FLOW_BUILD)/cts/$(TOP)_cts.def
GRT_DONE := $(FLOW_BUILD)/grt/$(TOP)_grt.def
ROUTE_DONE := $(FLOW_BUILD)/route/$(TOP)_route.def
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_DONE := $(FINAL_DIR)/$(TOP).def

$(eval $(call stamp_rule,cts,$(PLACE_DONE) $(CTS_SCRIPTS)))
$(eval $(call stamp_rule,grt,$(CTS_DONE) $(ROUTE_SCRIPTS)))
$(eval $(call stamp_rule,route,$(GRT_DONE) $(ROUTE_SCRIPTS)))
$(eval $(call stamp_rule,final,$(ROUTE_DONE) $(ROUTE_SCRIPTS)))
$(STAMPS)/cts.sum: $(PLACE_DONE)
$(STAMPS)/grt.sum: $(CTS_DONE)
$(STAMPS)/route.sum: $(GRT_DONE)
$(STAMPS)/final.sum: $(ROUTE_DONE)

# $(call export_stage,DATABASE,DEF)
export_stage = mkdir -p $(dir $(2)) && DATABASE=$(FLOW_RESULTS)/$(1) DEF=$(2) $(PNR_RUN) flow/export.tcl

cts: $(CTS_DONE)
$(CTS_DONE): $(STAMPS)/cts.sum
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_*
	$(ROUTE_MAKE) do-cts
	$(call export_stage,4_cts.odb,$@)

grt: $(GRT_DONE)
$(GRT_DONE): $(STAMPS)/grt.sum
	rm -f $(FLOW_RESULTS)/5_*
	$(ROUTE_MAKE) do-5_1_grt
	$(call export_stage,5_1_grt.odb,$@)

route: $(ROUTE_DONE)
$(ROUTE_DONE): $(STAMPS)/route.sum
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route*
	$(ROUTE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call export_stage,5_route.odb,$@)

final: $(FINAL_DONE)
$(FINAL_DONE): $(STAMPS)/final.sum
	rm -f $(FLOW_RESULTS)/6_*
	$(ROUTE_MAKE) do-finish
	$(ROUTE_MAKE) do-gds
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	DATABASE=$(FLOW_RESULTS)/6_final.odb DEF=$@ NETLIST=$(FINAL_DIR)/$(TOP).v \
	    PROOF_NETLIST=$(FINAL_DIR)/$(TOP)_proof.v $(PNR_RUN) flow/export.tcl

# STAGE TIMING
# Functional timing at both corners of a stage's database, estimated or extracted.
# $(call timing_report,DATABASE,SDC,PARASITICS,DIR)
timing_report = mkdir -p $(4) && $(ROUTE_MAKE) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) \
    RUN_LOG_NAME_STEM=timing_report REPORT_DATABASE=$(1) REPORT_SDC=$(2) REPORT_PARASITICS=$(3) \
    REPORT_DIR=$(abspath $(4)) > $(4)/timing.log 2>&1 || { tail -20 $(4)/timing.log; exit 1; }; cat $(4)/timing.txt

cts-report: $(CTS_DONE) flow/timing_report.tcl
	$(call timing_report,4_cts.odb,4_cts.sdc,placement,$(FLOW_BUILD)/cts/reports)

route-report: $(ROUTE_DONE) flow/timing_report.tcl
	$(call timing_report,5_route.odb,5_route.sdc,extracted,$(FLOW_BUILD)/route/reports)

# CLOCK REPORT
# Skew over every core_clk sink, SRAM clock pins included, against the 80 ps target.
CLOCK_SKEW_LIMIT := 80
# $(call clock_report,DATABASE,SDC,PARASITICS,REPORT[,FLOW_MAKE])
clock_report = mkdir -p $(dir $(4)) && $(or $(5),$(ROUTE_MAKE)) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) \
    RUN_LOG_NAME_STEM=clock_report CLOCK_DATABASE=$(1) CLOCK_SDC=$(2) CLOCK_PARASITICS=$(3) \
    CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_REPORT=$(abspath $(4)) > $(4:.txt=.log) 2>&1; \
    status=$$?; grep '^clock_skew:' $(4:.txt=.log) || tail -5 $(4:.txt=.log); test $$status -eq 0

clock-report: $(CTS_DONE) flow/clock_report.tcl
	$(call clock_report,4_cts.odb,4_cts.sdc,placement,$(FLOW_BUILD)/cts/clock_report.txt)

clock-report-final: $(FINAL_DONE) flow/clock_report.tcl
	$(call clock_report,6_final.odb,6_final.sdc,extracted,$(FINAL_DIR)/clock_report.txt)

# The placed layout has no tree, so its clock nets are bare wires from the port.
clock-report-bad: $(PLACE_DONE) flow/clock_report.tcl
	! ( $(call clock_report,3_place.odb,3_place.sdc,placement,$(FLOW_BUILD)/place/clock_report_bad.txt) )

# PLACEMENT REPORT
# Functional timing at both corners and a trial global route, from the placed database.
PLACE_REPORT := $(FLOW_BUILD)/place/reports/summary.txt
place-report: $(PLACE_REPORT)
$(PLACE_REPORT): $(PLACE_DONE) flow/place_report.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_report \
	    PLACE_REPORT_DIR=$(abspath $(@D)) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	grep -E 'GRT-0096|Total' $(@D).log | tail -2
	head -2 $@

# FLOW CASES
# Each case spoils a copy of the design in one way, and the flow must stop with its own message.
CASES := $(FLOW_BUILD)/cases
CASE_RUN = $(FLOW_MAKE) FLOW_BUILD=$(abspath $(CASES)/$(1)) run RUN_SCRIPT=$(abspath tests/cases/$(1).tcl) \
    CASE_DATABASE=$(abspath $(2)) > $(CASES)/$(1).log 2>&1
# $(call expect_stop,NAME,MESSAGE)
expect_stop = grep -q '$(2)' $(CASES)/$(1).log && echo "$(1): stopped by $(2)"

flow-cases: $(PLACE_DONE)
	rm -rf $(CASES)
	mkdir -p $(CASES)
	! { $(call load_netlist,$(CASES)/unmatched_name,$(NETLIST),$(FUNC_SDC) tests/cases/unmatched_name.sdc); } \
	    > $(CASES)/unmatched_name.log 2>&1
	$(call expect_stop,unmatched_name,STA-0366)
	! $(call CASE_RUN,unconstrained_endpoint,$(FLOW_RESULTS)/3_place.odb)
	$(call expect_stop,unconstrained_endpoint,FLW-0130)
	! $(call CASE_RUN,illegal_macro,$(FLOW_RESULTS)/2_floorplan.odb)
	$(call expect_stop,illegal_macro,FLW-0120)
	! $(call CASE_RUN,unconnected_supply,$(FLOW_RESULTS)/2_floorplan.odb)
	$(call expect_stop,unconnected_supply,PSM-0069)

# PICTURE
picture: $(PICTURE)
$(PICTURE): $(PLACE_DONE) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DONE) PICTURE=$@ FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash flow/picture.tcl 2>&1 | tail -3
	test -s $@

LAYOUT_PICTURE := doc/$(TOP)$(LEVEL_SUFFIX)_layout.png
layout-picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(FINAL_DONE) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DONE) PICTURE=$@ SHOW_ROUTING=1 FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash flow/picture.tcl 2>&1 | tail -3
	test -s $@

# The README's picture: the routed layout's cells coloured by unit, with the macros named.
UNIT_PICTURE := doc/$(TOP)$(LEVEL_SUFFIX)_units.png
unit-picture: $(UNIT_PICTURE)
$(UNIT_PICTURE): $(FINAL_DONE) flow/unit_picture.py
	DEF=$(FINAL_DONE) PICTURE=$@ FLOW_HOME=$(FLOW_HOME) python3 flow/unit_picture.py
	test -s $@

# CHECKS
CHECK_FLOORPLAN_DEF ?= $(FLOORPLAN_DONE)
CHECK_PLACED_DEF ?= $(PLACE_DONE)
check-floorplan: $(CHECK_PLACED_DEF)
	FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) PLACED_DEF=$(CHECK_PLACED_DEF) FLOW_CONFIG=flow/config.mk \
	    FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash scripts/check_floorplan.tcl

# The check must fail on the committed bad layout, on every verdict but the routing layers,
# which come from the flow's settings alone.
BAD_LOG := $(FLOW_BUILD)/check_floorplan_bad.log
check-floorplan-bad:
	mkdir -p $(FLOW_BUILD)
	! $(MAKE) --no-print-directory check-floorplan CHECK_FLOORPLAN_DEF=tests/cases/check_floorplan_bad.def \
	    CHECK_PLACED_DEF=tests/cases/check_floorplan_bad.def > $(BAD_LOG) 2>&1
	grep '^check_floorplan: [0-9]* failed' $(BAD_LOG)
	! grep '^PASS' $(BAD_LOG) | grep -v signal_layers

early: $(PLACE_DONE)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DONE)

# EQUIVALENCE
# Two proofs: the RTL against the synthesized netlist, then that netlist against the placed one,
# scan stitched and held in functional mode.
EQ_BUILD := $(FLOW_BUILD)/equivalence
equivalence: equivalence-synthesis equivalence-layout

equivalence-synthesis: $(NETLIST)
	$(call prove_synthesis,$(TOP),$(EQ_BUILD)/synthesis,$(NETLIST),$(FLOW_BUILD)/synth/reports/hints,$(SYNTH_LIBS),$(abspath $(RTL_FILES)))

equivalence-layout: $(PLACE_DONE)
	$(call prove_layout,$(TOP),$(EQ_BUILD)/layout,$(NETLIST),$(PLACE_DONE:.def=_proof.v),$(SYNTH_LIBS))

# The routed netlist against the synthesized one, with the same pairing of registers.
equivalence-final: $(FINAL_DONE)
	$(call prove_layout,$(TOP),$(EQ_BUILD)/final,$(NETLIST),$(FINAL_DIR)/$(TOP)_proof.v,$(SYNTH_LIBS))

# K EXPLORATION
# One search layer alone at the slow corner for each candidate K, with its cell count and the
# slack of the frontier loop (the frontier distances, through the selector, back to themselves).
LAYER_K := 6 7 8 9
LAYER_LOOP := current*
LAYER_BUILD := $(FLOW_BUILD)/layer
# The layer's own files follow its name, whatever they are split into, with every package ahead.
LAYER_SOURCES = $(RTL_PACKAGES) $(sort $(wildcard rtl/kbd_layer*.sv))

layer-k: $(DONT_USE_FAMILIES)
	mkdir -p $(LAYER_BUILD)
	printf '%s\n' 'create_clock -name core_clk -period 1176 [get_ports clk]' \
	    'set_clock_uncertainty -setup 35 [all_clocks]' \
	    'set_timing_derate -early 0.95' 'set_timing_derate -late 1.05' \
	    'set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]' \
	    'set_output_delay 0 -clock core_clk [all_outputs]' > $(LAYER_BUILD)/layer.sdc
	printf '%s\n' $(abspath $(LAYER_SOURCES)) > $(LAYER_BUILD)/sources.f
	for k in $(LAYER_K); do \
	    mkdir -p $(LAYER_BUILD)/k$$k; \
	    SYNTH_PARAMETERS="K=$$k" SYNTH_LOOP='$(LAYER_LOOP)' $(call synthesize,kbd_layer,$(LAYER_BUILD)/k$$k/kbd_layer.v,$(LAYER_BUILD)/k$$k,$(LAYER_BUILD)/layer.sdc,$(DONT_USE_FAMILIES),$(LAYER_BUILD)/sources.f,$(SYNTH_LIBS)); \
	done
	for k in $(LAYER_K); do \
	    printf 'K=%s  loop slack %s ps  ' $$k "$$(awk '/slack \(/ {print $$1}' $(LAYER_BUILD)/k$$k/loop.txt)"; \
	    $(call synthesis_summary,$(LAYER_BUILD)/k$$k) | sed 's/;.*//'; \
	done | tee $(LAYER_BUILD)/summary.txt

# CONTINUOUS INTEGRATION
# The function checks, the layout through placement with its stop cases, both proofs, the early
# sign-off of the placed layout and the floorplan check, one after the other.
FUNCTION_OUT := build/signoff/ci_function
ci_step = echo "ci: $(1) from $$(date +%T)"

# UNIT AND MODEL TESTBENCHES
# Each testbench builds in its own folder and must end with its PASS line.
TEST_BUILD := $(BUILD)/tests
RTL_FOR_TESTS := $(filter-out rtl/kbd_slice.sv,$(RTL_FILES))
MODEL_PACKAGES := model/kbd_model_reduce_pkg.sv model/kbd_model_search_pkg.sv model/kbd_model_llr_pkg.sv
UNIT_PLAIN := ingress_fifo parser staging context_store clock_ctrl

# $(call testbench,NAME,TOP,FILES,PASS_WORD)
testbench = mkdir -p $(TEST_BUILD)/$(1) && \
    verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(2) -Mdir $(TEST_BUILD)/$(1) $(3) \
        > $(TEST_BUILD)/$(1)/build.log 2>&1 || { tail -20 $(TEST_BUILD)/$(1)/build.log; exit 1; }; \
    $(TEST_BUILD)/$(1)/V$(2) > $(TEST_BUILD)/$(1)/run.log 2>&1; \
    grep -q '$(4)' $(TEST_BUILD)/$(1)/run.log || { tail -20 $(TEST_BUILD)/$(1)/run.log; exit 1; }; \
    grep '$(4)' $(TEST_BUILD)/$(1)/run.log | tail -1

tests:
	for unit in $(UNIT_PLAIN); do BUILD_DIR=$(abspath $(TEST_BUILD)) sh tests/unit/run.sh kbd_$$unit 1 > $(TEST_BUILD).$$unit.log 2>&1 \
	    && grep -q '^PASS' $(TEST_BUILD).$$unit.log || { tail -20 $(TEST_BUILD).$$unit.log; exit 1; }; echo "PASS kbd_$$unit"; done
	@$(call testbench,reduce,kbd_reduce_tb,$(RTL_FOR_TESTS) model/kbd_model_reduce_pkg.sv tests/unit/kbd_reduce_tb.sv,^PASS kbd_reduce_tb)
	@$(call testbench,search,kbd_search_tb,$(RTL_FOR_TESTS) model/kbd_model_search_pkg.sv tests/unit/kbd_search_tb.sv,^PASS kbd_search_tb)
	@$(call testbench,llr,kbd_llr_tb,$(RTL_FOR_TESTS) model/kbd_model_llr_pkg.sv tests/unit/kbd_llr_tb.sv,^kbd_llr_tb: PASS)
	@$(call testbench,reduce_model,reduce_model_tb,rtl/kbd_pkg.sv model/kbd_model_reduce_pkg.sv tests/model/reduce_model_tb.sv,^PASS reduce_model_tb)
	@$(call testbench,slice_model,slice_model_tb,rtl/kbd_pkg.sv $(MODEL_PACKAGES) model/kbd_model_pkg.sv tb/kbd_slice_tb_stimulus_pkg.sv tests/model/slice_model_tb.sv,^PASS slice_model_tb)
	@$(MAKE) --no-print-directory stream-check

# LLR STREAM CHECK
# The top-level bench's reset tests with a checker bound into the slice, which needs m_axis_tuser
# and m_axis_tlast low whenever m_axis_tvalid is low. It must fail on a slice whose egress
# register drives those ports directly.
STREAM_BUILD := $(TEST_BUILD)/stream
STREAM_TESTS := reset_core reset_ingress
BENCH_FILES := $(MODEL_PACKAGES) model/kbd_model_pkg.sv tb/kbd_slice_tb_stimulus_pkg.sv tb/kbd_slice_tb.sv
STREAM_RTL ?= $(RTL_FILES)
.PHONY: stream-check stream-check-bad
stream-check:
	mkdir -p $(STREAM_BUILD)
	verilator --binary --timing --assert -Wno-fatal -j $(THREADS) --timescale 1ns/1ps --top-module kbd_slice_tb \
	    -Mdir $(STREAM_BUILD) $(STREAM_RTL) tests/models/*.sv $(BENCH_FILES) tests/unit/kbd_slice_stream_check.sv \
	    > $(STREAM_BUILD)/build.log 2>&1 || { tail -20 $(STREAM_BUILD)/build.log; exit 1; }
	for test in $(STREAM_TESTS); do \
	    $(STREAM_BUILD)/Vkbd_slice_tb +test=$$test > $(STREAM_BUILD)/$$test.log 2>&1; \
	    grep -q '^stream check: PASS' $(STREAM_BUILD)/$$test.log && grep -q '^BENCH PASS' $(STREAM_BUILD)/$$test.log \
	        || { grep -E '^ERROR|^stream check|^BENCH' $(STREAM_BUILD)/$$test.log | head -5; exit 1; }; \
	    echo "$$test: $$(grep '^stream check' $(STREAM_BUILD)/$$test.log)"; done

# The bad slice is the RTL with the three port assignments taken from the egress register alone.
STREAM_BAD := $(TEST_BUILD)/stream_bad
stream-check-bad:
	rm -rf $(STREAM_BAD) && mkdir -p $(STREAM_BAD)
	sed -e 's/^  assign m_axis_tuser = .*/  assign m_axis_tuser = egress_tuser;/' \
	    -e 's/^  assign m_axis_tlast = .*/  assign m_axis_tlast = egress_tlast;/' rtl/kbd_slice.sv > $(STREAM_BAD)/kbd_slice.sv
	! grep -q 'llr_stream_on}}' $(STREAM_BAD)/kbd_slice.sv
	! $(MAKE) --no-print-directory stream-check STREAM_BUILD=$(abspath $(STREAM_BAD))/build \
	    STREAM_RTL="$(filter-out rtl/kbd_slice.sv,$(RTL_FILES)) $(STREAM_BAD)/kbd_slice.sv" > $(STREAM_BAD)/run.log 2>&1
	grep '^ERROR.*stream check' $(STREAM_BAD)/run.log | head -2


ci:
	@$(call ci_step,function checks)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT)
	@$(call ci_step,unit and model testbenches)
	$(MAKE) --no-print-directory tests
	$(MAKE) --no-print-directory stream-check-bad
	@$(call ci_step,synthesis)
	$(MAKE) --no-print-directory synth
	@$(call ci_step,floorplan and placement)
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory flow-cases
	@$(call ci_step,equivalence)
	$(MAKE) --no-print-directory equivalence
	@$(call ci_step,early sign-off)
	$(MAKE) --no-print-directory early
	@$(call ci_step,floorplan check)
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad
	@$(call ci_step,project checks on the placed layout)
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory checks-bad
	@$(call ci_step,done)

# KIT UPDATE, ECO AND HAND-OFF VIEWS
include scripts/eco_checks.mk
include eco/eco.mk
kit: kit-update

# The ECO layout's clock report, on the raised extraction rules.
clock-report-eco: $(ECO_DONE) flow/clock_report.tcl
	$(call clock_report,6_final.odb,6_1_fill.sdc,extracted,$(ECO_BUILD)/clock_report.txt,$(ECO_MAKE))

# SIGN-OFF
# Both levels from a clean checkout to GDS: the frozen layout and the kit update's ECO on it. Each
# gets the project's own checks and the sign-off command with its figures recorded. Every step
# runs, and any failure fails the target.
SIGNOFF_JOBS := 4
SIGNOFF_FLAGS := --record
ROUTED_CHECKS := LAYOUT_NETLIST=$(FINAL_DIR)/$(TOP).v LAYOUT_DEF=$(FINAL_DONE) VT_LAYOUT=$(FINAL_DONE) \
    RESET_NETLIST=$(FINAL_DIR)/$(TOP).v
ECO_CHECKS := LAYOUT_NETLIST=$(ECO_BUILD)/$(TOP).v LAYOUT_DEF=$(ECO_DONE) VT_LAYOUT=$(ECO_DONE) \
    RESET_NETLIST=$(ECO_BUILD)/$(TOP).v CHECK_BUILD=$(BUILD)/checks/eco
ECO_POWER := SIGNOFF_CONFIG=signoff/$(TOP)_eco.toml POWER_RUNS=$(BUILD)/signoff/power_eco
signoff: $(FINAL_DONE)
	status=0; \
	for step in unit-picture layout-picture clock-report-final equivalence-final idle-power; do \
	    $(MAKE) --no-print-directory $$step || status=1; done; \
	$(MAKE) --no-print-directory checks $(ROUTED_CHECKS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco || exit 1; \
	for step in eco-checks clock-report-eco equivalence-eco; do \
	    $(MAKE) --no-print-directory $$step || status=1; done; \
	$(MAKE) --no-print-directory idle-power $(ECO_POWER) || status=1; \
	$(MAKE) --no-print-directory checks $(ECO_CHECKS) || status=1; \
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# RELEASE
# Release runs of every level, which allow nothing open and compare their figures with the ones
# that make signoff and make signoff-compact recorded, so they run after those on the same build.
# One whole sign-off took up to 28 GiB of the machine's 47 GiB while its heavy checks
# (RELEASE_HEAVY) ran, and 11 to 12 GiB from then on, while only drc, mutants and rtl were left;
# one run's tail beside the next one's head took up to 36 GiB (run record "Release runs of
# release 1.1"). Two heads do not fit side by side, a head beside a tail does, and one level
# after another takes about eight and a half hours here. So the levels start in
# order, each once the run before it has a result for every heavy check and the run before that
# has ended, so at most two runs overlap. Each run has SIGNOFF_JOBS threads and its own output folder.
RELEASE_LEVELS := $(TOP) $(TOP)_eco $(TOP)_compact
RELEASE_HEAVY := lvs equiv bench coverage power ir macros routing gatesim exceptions slack
RELEASE_LOGS := $(BUILD)/signoff/release
RELEASE_POLL_S := 30
.PHONY: $(addprefix release-,$(RELEASE_LEVELS))
release:
	mkdir -p $(RELEASE_LOGS)
	@status=0; prev=; before=; \
	for level in $(RELEASE_LEVELS); do \
	    log=$(RELEASE_LOGS)/$$level.log; rm -f $$log; \
	    if [ -n "$$before" ]; then wait $$before; fi; \
	    echo "$$level: release run started at $$(date +%T)"; \
	    ( start=$$(date +%s); rc=0; \
	      signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --release > $$log 2>&1 || rc=$$?; \
	      echo "$$level: exit $$rc after $$(( $$(date +%s) - start )) s" >> $$log ) & \
	    before=$$prev; prev=$$!; \
	    until grep -q "^$$level: exit" $$log 2>/dev/null || { missing=0; \
	        for check in $(RELEASE_HEAVY); do \
	            grep -qE "^(PASS|FAIL|N/A) +$$check " $$log 2>/dev/null || missing=1; done; \
	        [ $$missing = 0 ]; }; do sleep $(RELEASE_POLL_S); done; \
	done; \
	wait; \
	for level in $(RELEASE_LEVELS); do log=$(RELEASE_LOGS)/$$level.log; \
	    grep -q "^$$level: exit 0 " $$log || status=1; \
	    echo "$$level: $$(grep -E "^(SIGNOFF|$$level: exit)" $$log | tr '\n' ' ')"; done; \
	exit $$status

# One level's release run alone.
$(addprefix release-,$(RELEASE_LEVELS)): release-%:
	mkdir -p $(RELEASE_LOGS)
	start=$$(date +%s); status=0; \
	    signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --release > $(RELEASE_LOGS)/$*.log 2>&1 || status=$$?; \
	    echo "$*: exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(RELEASE_LOGS)/$*.log; \
	    exit $$status

include flow/views.mk

# COMPACT DERIVATIVE
# The macro arrangements are compared at placement and at global routing: the worst reads of
# the context word, overall slack and where each unit's cells sit. STUDY_STAGE is 3_place or 5_1_grt.
STUDY_STAGE ?= 3_place
.PHONY: study-report
study-report:
	$(ROUTE_MAKE) run RUN_SCRIPT=$(abspath flow/compact/study_report.tcl) RUN_LOG_NAME_STEM=study_$(STUDY_STAGE) \
	    STUDY_STAGE=$(STUDY_STAGE) STUDY_REPORT=$(abspath $(FLOW_BUILD)/study/$(STUDY_STAGE).txt) \
	    > $(FLOW_BUILD)/study_$(STUDY_STAGE).log 2>&1 || { tail -20 $(FLOW_BUILD)/study_$(STUDY_STAGE).log; exit 1; }
	grep -E 'GRT-0018|Total  ' $(FLOW_BUILD)/study_$(STUDY_STAGE).log | tail -2
	cat $(FLOW_BUILD)/study/$(STUDY_STAGE).txt

# The floorplan must stop on an outline of 626 rows, whose die exceeds 48,000 um2. Run with
# LEVEL=compact, whose settings hold the rows and the limit.
OUTLINE_BAD := $(FLOW_BUILD)/cases/outline
.PHONY: outline-bad routed-checks router-drc router-drc-bad banned-count-final signoff-compact
outline-bad:
	rm -rf $(OUTLINE_BAD)
	mkdir -p $(OUTLINE_BAD)
	! $(FLOW_MAKE) FLOW_BUILD=$(abspath $(OUTLINE_BAD)) CORE_ROWS=626 run \
	    RUN_SCRIPT=$(abspath flow/compact/outline.tcl) > $(OUTLINE_BAD)/run.log 2>&1
	grep 'FLW-0150' $(OUTLINE_BAD)/run.log

# The project's own checks on the routed layout of the level that make is given.
COMPACT_UTILIZATION := 65.4
routed-checks:
	$(MAKE) --no-print-directory checks LAYOUT_NETLIST=$(FINAL_DIR)/$(TOP).v LAYOUT_DEF=$(FINAL_DONE) \
	    VT_LAYOUT=$(FINAL_DONE) RESET_NETLIST=$(FINAL_DIR)/$(TOP).v CHECK_BUILD=$(BUILD)/checks/$(LEVEL) \
	    $(if $(filter compact,$(LEVEL)),UTILIZATION_TARGET=$(COMPACT_UTILIZATION))

# The router's rule check on the finished database. The frozen layout, whose staging macros abut,
# is the bad case: it must fail with its one marker between their supply pins.
ROUTER_DRC = $(BUILD)/checks/$(LEVEL)/router-drc
router-drc:
	@$(call check_input,router-drc,$(FLOW_RESULTS)/6_final.odb); mkdir -p $(ROUTER_DRC); status=0; \
	    DATABASE=$(FLOW_RESULTS)/6_final.odb REPORT=$(ROUTER_DRC)/markers.rpt THREADS=$(THREADS) \
	    $(PNR_RUN) flow/router_drc.tcl > $(ROUTER_DRC)/run.log 2>&1 || status=$$?; \
	    $(call check_verdict,router-drc,$(ROUTER_DRC)/run.log,$$status)

router-drc-bad:
	! $(MAKE) --no-print-directory LEVEL=frozen router-drc > $(BUILD)/checks/router-drc-bad.log 2>&1
	grep '^router-drc: Metal Spacing on M4' $(BUILD)/checks/router-drc-bad.log
	grep '^router-drc: FAIL 1 markers' $(BUILD)/checks/router-drc-bad.log

banned-count-final:
	$(MAKE) --no-print-directory banned-count ECO_LAYOUT_NETLIST=$(FINAL_DIR)/$(TOP).v CHECK_BUILD=$(BUILD)/checks/$(LEVEL)

# The derivative from a clean checkout to GDS, its own checks and the sign-off command with its
# figures recorded. Every step runs, and any failure fails the target.
signoff-compact:
	$(MAKE) --no-print-directory LEVEL=compact final
	status=0; \
	for step in outline-bad unit-picture layout-picture clock-report-final equivalence-final \
	    router-drc banned-count-final routed-checks; do \
	    $(MAKE) --no-print-directory LEVEL=compact $$step || status=1; done; \
	$(MAKE) --no-print-directory LEVEL=compact idle-power POWER_RUNS=$(BUILD)/signoff/power_compact || status=1; \
	signoff run signoff/$(TOP)_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_BUILD) $(KIT_BUILD) $(ECO_BUILD) $(VIEWS_BUILD)
