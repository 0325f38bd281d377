TOP := kbd_slice
BUILD := build
KIT_BUILD := $(BUILD)/kit
FLOW_BUILD := $(BUILD)/flow
STAMPS := $(FLOW_BUILD)/stamps
THREADS := 4

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk

# SOURCES
RTL_PACKAGES := rtl/kbd_pkg.sv $(filter-out rtl/kbd_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/kbd_slice_func.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

VT_SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SRAM_LIBS := $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(LIB_DIR)/$(m).lib)
SYNTH_LIBS := $(VT_SLOW_LIBS) $(SRAM_LIBS)

# RESULTS
BANNED := $(KIT_BUILD)/banned.txt
DONT_USE_FAMILIES := $(KIT_BUILD)/dont_use_families.txt
NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
FLOW_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/$(TOP)/base
FLOW_LOGS := $(FLOW_BUILD)/orfs/logs/asap7/$(TOP)/base
FLOORPLAN_DONE := $(FLOW_BUILD)/floorplan/$(TOP)_floorplan.def
PLACE_DONE := $(FLOW_BUILD)/place/$(TOP)_place.def
PICTURE := doc/$(TOP)_place.png

FLOORPLAN_SCRIPTS := flow/config.mk flow/export.tcl flow/floorplan.tcl flow/layer_rc.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/floorplan_checks.tcl
PLACE_SCRIPTS := flow/config.mk flow/export.tcl flow/scan_stitch.tcl flow/pins.tcl flow/place_checks.tcl

.DELETE_ON_ERROR:
.PHONY: all kit synth floorplan place picture early check-floorplan check-floorplan-bad equivalence layer-k clean FORCE
all: place

# CONTENT STAMPS
# A stage reruns when the checksum of its inputs changes, never for a newer date.
# $(call stamp_rule,NAME,FILES,SETTINGS)
define stamp_rule
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp_rule,kit,scripts/banned_cells.tcl $(VT_SLOW_LIBS)))
$(eval $(call stamp_rule,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(DONT_USE_FAMILIES) $(SYNTH_LIBS),$(RTL_FILES)))
$(eval $(call stamp_rule,floorplan,$(NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) $(DONT_USE_FAMILIES)))
$(eval $(call stamp_rule,place,$(FLOORPLAN_DONE) $(FLOW_RESULTS)/2_floorplan.sdc $(PLACE_SCRIPTS)))

$(STAMPS)/synth.sum: $(DONT_USE_FAMILIES)
$(STAMPS)/floorplan.sum: $(NETLIST)
$(STAMPS)/place.sum: $(FLOORPLAN_DONE)

# KIT UPDATE
kit: $(BANNED)
$(BANNED) $(DONT_USE_FAMILIES) &: $(STAMPS)/kit.sum
	tclsh scripts/banned_cells.tcl $(LIB_DIR) $(KIT_BUILD)

# SYNTHESIS
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(@D)/reports
	printf '%s\n' $(abspath $(RTL_FILES)) > $(@D)/sources.f
	$(call synthesize,$(TOP),$@,$(@D)/reports,$(FUNC_SDC),$(DONT_USE_FAMILIES),$(@D)/sources.f,$(SYNTH_LIBS))
	$(call synthesis_summary,$(@D)/reports)

# FLOORPLAN
# Synthesis writes the netlist that the flow would otherwise make, so the flow starts at its database step.
floorplan: $(FLOORPLAN_DONE)
$(FLOORPLAN_DONE): $(STAMPS)/floorplan.sum
	rm -f $(FLOW_RESULTS)/[123]_*
	mkdir -p $(FLOW_RESULTS) $(@D)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth
	$(call unmatched_sdc_names,$(FLOW_LOGS)/1_synth.log)
	$(FLOW_MAKE) do-floorplan
	DATABASE=$(FLOW_RESULTS)/2_floorplan.odb DEF=$@ $(PNR_RUN) flow/export.tcl

# PLACEMENT
place: $(PLACE_DONE)
$(PLACE_DONE): $(STAMPS)/place.sum
	rm -f $(FLOW_RESULTS)/3_*
	$(FLOW_MAKE) do-place
	mkdir -p $(@D)
	DATABASE=$(FLOW_RESULTS)/3_place.odb DEF=$@ NETLIST=$(@D)/$(TOP)_place.v \
	    PROOF_NETLIST=$(@D)/$(TOP)_place_proof.v $(PNR_RUN) flow/export.tcl

# PICTURE
picture: $(PICTURE)
$(PICTURE): $(PLACE_DONE) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DONE) PICTURE=$@ FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash flow/picture.tcl 2>&1 | tail -3
	test -s $@

# CHECKS
CHECK_FLOORPLAN_DEF ?= $(FLOORPLAN_DONE)
CHECK_PLACED_DEF ?= $(PLACE_DONE)
check-floorplan: $(CHECK_PLACED_DEF)
	FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) PLACED_DEF=$(CHECK_PLACED_DEF) FLOW_CONFIG=flow/config.mk \
	    FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash scripts/check_floorplan.tcl

# The check must fail on the committed bad layout.
check-floorplan-bad:
	! $(MAKE) --no-print-directory check-floorplan CHECK_FLOORPLAN_DEF=tests/cases/check_floorplan_bad.def \
	    CHECK_PLACED_DEF=tests/cases/check_floorplan_bad.def

early: $(PLACE_DONE)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DONE)

# EQUIVALENCE
# The placed netlist, scan stitched and held in functional mode, against the RTL.
equivalence: $(PLACE_DONE)
	$(call prove_equal,$(TOP),$(FLOW_BUILD)/eqcheck,$(PLACE_DONE:.def=_proof.v),$(FLOW_BUILD)/synth/reports/stages,$(SYNTH_LIBS),$(abspath $(RTL_FILES)))

# K EXPLORATION
# One search layer alone at the slow corner for each candidate K, with its cell count and the
# slack of the frontier loop (the frontier distances, through the selector, back to themselves).
LAYER_K := 6 7 8 9
LAYER_LOOP := current*
LAYER_BUILD := $(FLOW_BUILD)/layer
LAYER_SOURCES := rtl/kbd_pkg.sv $(wildcard rtl/kbd_layer*.sv)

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

clean:
	rm -rf $(FLOW_BUILD) $(KIT_BUILD)
