# HAND-OFF VIEWS
include tools/views.mk

VIEWS_BUILD ?= $(BUILD)/views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_JOBS := 3
VIEWS_THREADS := 1
VIEWS_STA = sta -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The platform's rules hold one model, which serves all three corners.
VIEWS_RC_MODELS ?= SS 0 TT 0 FF 0

# LAYOUTS
VIEWS_FINAL_LAYOUT ?= $(FINAL_DIR)
VIEWS_FINAL_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_FINAL_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_FINAL_SIGNOFF ?= $(BUILD)/signoff/$(TOP)/report.json
VIEWS_ECO_LAYOUT ?= $(BUILD)/eco
VIEWS_ECO_DATABASE ?= $(VIEWS_ECO_LAYOUT)/$(TOP).odb
VIEWS_ECO_RULES ?= $(KIT_BUILD)/eco/rcx_raised.rules
VIEWS_ECO_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_eco/report.json
VIEWS_COMPACT_LAYOUT ?= $(BUILD)/compact/final
VIEWS_COMPACT_DATABASE ?= $(BUILD)/compact/orfs/results/asap7/$(TOP)/base/6_final.odb
VIEWS_COMPACT_RULES ?= $(KIT_BUILD)/eco/rcx_raised.rules
VIEWS_COMPACT_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_compact/report.json

# LIBRARIES
# $(call views_libs,CORNER): the platform's cells in all three Vt at one corner, and the SRAMs
views_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
    INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
    SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(SRAM_LIBS)
VIEWS_PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(patsubst $(LIB_DIR)/%.lib,$(PLATFORM_DIR)/lef/%.lef,$(SRAM_LIBS))

# OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1, so in shift mode every
# register behind a clock gate would be left untimed (51172 endpoints at TT). The timer reads
# copies of the sequential libraries without that arc condition, as sign-off does.
VIEWS_LIBERTY = $(VIEWS_BUILD)/liberty
VIEWS_TIMER_SEQ := $(foreach corner,$(VIEWS_CORNERS),$(foreach vt,RVT LVT SLVT,\
    $(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
# $(call views_timer_libs,CORNER)
views_timer_libs = $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_%,$(call views_libs,$(1)))

$(VIEWS_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed 's/^ *when : "(ENA) + (!ENA \* SE)";$$//' $< > $@
	@! cmp -s $< $@ || { echo "views: $< has no ICG arc condition to take off"; exit 1; }

# SESSIONS
# $(call views_run,LOG,COMMAND): one session into LOG.log, with its wall time in LOG.time
views_run = mkdir -p $(dir $(1)); start=$$(date +%s); status=0; $(2) > $(1).log 2>&1 || status=$$?; \
    echo "$(notdir $(1)) $$(( $$(date +%s) - start )) s" > $(1).time; \
    if [ $$status -ne 0 ]; then tail -20 $(1).log; echo "views: $(notdir $(1)) failed (exit $$status)"; exit 1; fi

# The timer's log must hold no warning. Liberty's own are suppressed, so any other is a name of
# the SDC that matches nothing, a SPEF net that the netlist lacks or a cell without a view.
# $(call views_timer_check,LOG,NETLIST,SPEF,SDC,SLACKS,MODE,CORNER)
views_timer_check = $(call views_run,$(strip $(1)),VIEW_LIBS='$(call views_timer_libs,$(strip $(7)))' \
        VIEW_NETLIST=$(strip $(2)) VIEW_TOP=$(TOP) VIEW_SPEF=$(strip $(3)) VIEW_SDC=$(strip $(4)) \
        VIEW_SLACKS=$(strip $(5)) VIEW_MODE=$(strip $(6)) VIEW_CORNER=$(strip $(7)) VIEW_REPORT=$(strip $(1)).rpt \
        $(VIEWS_STA) flow/views_check.tcl); \
    ! grep -E '^(Warning|Error)' $(strip $(1)).log || { echo "views: $(notdir $(1)) has warnings"; exit 1; }

# $(call views_wrapper_check,LOG,LEF,LIB,CORNER)
views_wrapper_check = $(call views_run,$(strip $(1)),VIEW_TOP=$(TOP) VIEW_PLATFORM_LEFS='$(VIEWS_PLATFORM_LEFS)' \
        VIEW_LEF=$(strip $(2)) VIEW_LIB=$(strip $(3)) VIEW_LIBS='$(call views_libs,$(strip $(4)))' \
        VIEW_WRAPPER=tests/views/$(TOP)_wrapper.v VIEW_WRAPPER_SDC=tests/views/$(TOP)_wrapper.sdc \
        VIEW_REPORT=$(strip $(1)).rpt $(VIEWS_PNR) flow/views_wrapper.tcl); \
    $(call unmatched_sdc_names,$(strip $(1)).log) || { echo "views: $(notdir $(1)) has SDC names that match nothing"; exit 1; }

# A plain SDC sources nothing and counts no delay from a reference pin.
# $(call views_plain_sdc,FILE)
views_plain_sdc = ! grep -nE '^\s*source\b|reference_pin|at_mean_arrival' $(1) || { echo "views: $(1) is not plain"; exit 1; }

.PHONY: views views-final views-eco views-compact views-database views-bad

# The ECO and compact views are left out while their database does not exist. Once it does, any
# missing input of that layout fails the target.
views: views-final
	@if [ -f $(VIEWS_ECO_DATABASE) ]; then $(VIEWS_MAKE) views-eco; else \
	    echo; echo "********************************************************************"; \
	    echo "*** views: ECO VIEWS SKIPPED, there is no $(VIEWS_ECO_DATABASE) yet"; \
	    echo "********************************************************************"; fi
	@if [ -f $(VIEWS_COMPACT_DATABASE) ]; then $(VIEWS_MAKE) views-compact; else \
	    echo; echo "********************************************************************"; \
	    echo "*** views: COMPACT VIEWS SKIPPED, there is no $(VIEWS_COMPACT_DATABASE) yet"; \
	    echo "********************************************************************"; fi

# $(call views_of,NAME,LAYOUT,DATABASE,RULES,SIGNOFF)
views_of = $(VIEWS_MAKE) -j $(VIEWS_JOBS) views-database VIEWS_NAME=$(1) VIEWS_LAYOUT=$(2) \
    VIEWS_DATABASE=$(3) VIEWS_RULES=$(4) VIEWS_SIGNOFF=$(5)

views-final:
	@$(call views_of,final,$(VIEWS_FINAL_LAYOUT),$(VIEWS_FINAL_DATABASE),$(VIEWS_FINAL_RULES),$(VIEWS_FINAL_SIGNOFF))

views-eco:
	@test -f $(VIEWS_ECO_DATABASE) || { echo "views: there is no ECO database $(VIEWS_ECO_DATABASE)"; exit 1; }
	@$(call views_of,eco,$(VIEWS_ECO_LAYOUT),$(VIEWS_ECO_DATABASE),$(VIEWS_ECO_RULES),$(VIEWS_ECO_SIGNOFF))

views-compact:
	@test -f $(VIEWS_COMPACT_DATABASE) || { echo "views: there is no compact database $(VIEWS_COMPACT_DATABASE)"; exit 1; }
	@$(call views_of,compact,$(VIEWS_COMPACT_LAYOUT),$(VIEWS_COMPACT_DATABASE),$(VIEWS_COMPACT_RULES),$(VIEWS_COMPACT_SIGNOFF))

# ONE DATABASE
# These rules serve views-final, views-eco and views-compact, which set VIEWS_NAME and the
# layout's files.
VIEWS_DIR = $(VIEWS_BUILD)/$(VIEWS_NAME)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_LEF = $(VIEWS_DIR)/$(TOP).lef
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_CASES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_SDCS = $(foreach case,$(VIEWS_CASES),$(VIEWS_DIR)/$(TOP)_$(case).sdc)
VIEWS_WRAPPER_CHECKS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/wrapper_$(corner).ok)
VIEWS_TIMER_CHECKS = $(foreach case,$(VIEWS_CASES),$(VIEWS_WORK)/check_$(case).ok)

ifneq ($(filter views-database,$(MAKECMDGOALS)),)
ifeq ($(VIEWS_NAME),)
$(error views-database is run by views-final, views-eco and views-compact)
endif
endif

views-database: $(VIEWS_DIR)/timing.txt
	@cat $(VIEWS_DIR)/timing.txt $(VIEWS_DIR)/ir.txt $(VIEWS_DIR)/power.txt
	@echo "Run times of the $(VIEWS_NAME) views (wall time of each session, $(VIEWS_JOBS) at a time)"; \
	    cat $(VIEWS_WORK)/*.time | tee $(VIEWS_DIR)/times.txt

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_LAYOUT)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_LAYOUT)/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@

# Abstract and parasitics
$(VIEWS_LEF) $(VIEWS_SPEFS) &: $(VIEWS_DATABASE) $(VIEWS_RULES) flow/views.tcl tools/views.mk
	@$(call views_run,$(VIEWS_WORK)/layout,VIEW_DATABASE=$(VIEWS_DATABASE) VIEW_DIR=$(VIEWS_DIR) \
	    VIEW_TOP=$(TOP) VIEW_LEF=$(VIEWS_LEF) VIEW_LEF_OPTIONS='$(VIEWS_LEF_OPTIONS)' VIEW_RULES=$(VIEWS_RULES) \
	    VIEW_RC_MODELS='$(VIEWS_RC_MODELS)' $(VIEWS_PNR) flow/views.tcl)
	@grep -h '^views:' $(VIEWS_WORK)/layout.log

# Timing models, each corner in a session of its own with that corner's libraries alone.
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_SPEFS) $(FUNC_SDC) flow/views_model.tcl
	@$(call views_run,$(VIEWS_WORK)/lib_$*,VIEW_LIBS='$(call views_libs,$*)' VIEW_DATABASE=$(VIEWS_DATABASE) \
	    VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef VIEW_SDC=$(FUNC_SDC) VIEW_MODEL_SDC=$(VIEWS_WORK)/model_$*.sdc \
	    VIEW_LIBRARY=$(TOP)_$* VIEW_LIB=$@ VIEW_CORNER=$* $(VIEWS_PNR) flow/views_model.tcl)
	@grep -h '^views:' $(VIEWS_WORK)/lib_$*.log

# Plain SDC of each mode and corner, written by the timer from the project's SDC. The worst
# slacks that the project's SDC gives are kept for the read-back.
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/$(TOP).v $(VIEWS_SPEFS) $(VIEWS_TIMER_SEQ) constraints/$(TOP)_func.sdc \
        constraints/$(TOP)_shift.sdc flow/views_sdc.tcl
	@mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	    sdc=constraints/$(TOP)_$$mode.sdc; commit=$$(git rev-parse --short HEAD); \
	    git diff --quiet HEAD -- $$sdc || commit="$$commit with uncommitted changes to the SDC"; \
	    origin="$(TOP) $$mode mode at $$corner, from $$sdc of commit $$commit, on $(VIEWS_DATABASE)"; \
	    $(call views_run,$(VIEWS_WORK)/sdc_$*,VIEW_LIBS='$(call views_timer_libs,$(lastword $(subst _, ,$*)))' \
	        VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v VIEW_TOP=$(TOP) VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef \
	        VIEW_SDC=$$sdc VIEW_SLACKS=$(VIEWS_WORK)/$*.slacks VIEW_OUT=$@ VIEW_ORIGIN="$$origin" \
	        $(VIEWS_STA) flow/views_sdc.tcl); \
	    ! grep -E '^(Warning|Error)' $(VIEWS_WORK)/sdc_$*.log || { echo "views: sdc_$* has warnings"; exit 1; }
	@$(call views_plain_sdc,$@)

# READ-BACKS
# The abstract and each model by the router, in a wrapper that registers the LLR handshake.
$(VIEWS_WORK)/wrapper_%.ok: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_LEF) tests/views/$(TOP)_wrapper.v \
        tests/views/$(TOP)_wrapper.sdc flow/views_wrapper.tcl
	@$(call views_wrapper_check,$(VIEWS_WORK)/wrapper_$*,$(VIEWS_LEF),$<,$*)
	@grep '^views: ' $(VIEWS_WORK)/wrapper_$*.log > $@.new && mv $@.new $@
	@sed 's/^views:/wrapper $*:/' $@

# The netlist, SPEF and plain SDC of each mode and corner by the timer.
$(VIEWS_WORK)/check_%.ok: $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_DIR)/$(TOP).v $(VIEWS_SPEFS) $(VIEWS_TIMER_SEQ) \
        flow/views_check.tcl
	@$(call views_timer_check,$(VIEWS_WORK)/check_$*,$(VIEWS_DIR)/$(TOP).v, \
	    $(VIEWS_DIR)/$(TOP)_$(lastword $(subst _, ,$*)).spef,$<,$(VIEWS_WORK)/$*.slacks, \
	    $(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)))
	@grep '^views: result' $(VIEWS_WORK)/check_$*.log > $@.new && mv $@.new $@
	@cat $@

# SUMMARIES
$(VIEWS_DIR)/timing.txt: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_LEF) $(VIEWS_SPEFS) $(VIEWS_LIBS) \
        $(VIEWS_SDCS) $(VIEWS_WRAPPER_CHECKS) $(VIEWS_TIMER_CHECKS) flow/views_summary.tcl FORCE
	@hash=$$(sha256sum $(VIEWS_LAYOUT)/$(TOP).def 2>/dev/null | cut -d' ' -f1); \
	    tclsh flow/views_summary.tcl $(VIEWS_DIR) $(VIEWS_LAYOUT) $(VIEWS_SIGNOFF) "$$hash" $(VIEWS_TIMER_CHECKS)

# BAD VIEWS
# Each case spoils one view of the final database at TT, and its read-back must fail with the
# message of its own check.
VIEWS_GOOD = $(VIEWS_BUILD)/final
VIEWS_BAD = $(VIEWS_BUILD)/bad
# $(call views_spoiled,CASE,COMMAND)
views_spoiled = { echo "views-bad: $(1)"; ( $(2) ) > $(VIEWS_BAD)/$(1).out 2>&1; echo $$? > $(VIEWS_BAD)/$(1).status; }
# $(call views_expect,CASE,MESSAGE)
views_expect = test "$$(cat $(VIEWS_BAD)/$(1).status)" -ne 0 && grep -q '$(2)' $(VIEWS_BAD)/$(1).out \
    && echo "views-bad: $(1) failed on '$(2)'"

views-bad: $(VIEWS_TIMER_SEQ)
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD)
	@{ cat $(VIEWS_GOOD)/$(TOP)_func_TT.sdc; echo 'set_false_path -to [get_pins no_such_cell/D]'; } \
	    > $(VIEWS_BAD)/unmatched_name.sdc
	@awk '$$1 == "set_output_delay" && / -max / { $$2 += 50 } 1' $(VIEWS_GOOD)/$(TOP)_func_TT.sdc \
	    > $(VIEWS_BAD)/output_delay.sdc
	@awk '/^\*D_NET/ && !done { skip = 1 } !skip; skip && /^\*END/ { skip = 0; done = 1 }' \
	    $(VIEWS_GOOD)/$(TOP)_TT.spef > $(VIEWS_BAD)/missing_net.spef
	@awk '/pin\("m_axis_tlast"\)/ { skip = 1; depth = 0 } \
	    skip { depth += gsub(/[{]/, "{") - gsub(/[}]/, "}"); if (depth == 0) skip = 0; next } 1' \
	    $(VIEWS_GOOD)/$(TOP)_TT.lib > $(VIEWS_BAD)/missing_pin.lib
	@$(call views_spoiled,unmatched_name,$(call views_timer_check,$(VIEWS_BAD)/unmatched_name,$(VIEWS_GOOD)/$(TOP).v,\
	    $(VIEWS_GOOD)/$(TOP)_TT.spef,$(VIEWS_BAD)/unmatched_name.sdc,$(VIEWS_GOOD)/work/func_TT.slacks,func,TT)) & \
	$(call views_spoiled,output_delay,$(call views_timer_check,$(VIEWS_BAD)/output_delay,$(VIEWS_GOOD)/$(TOP).v,\
	    $(VIEWS_GOOD)/$(TOP)_TT.spef,$(VIEWS_BAD)/output_delay.sdc,$(VIEWS_GOOD)/work/func_TT.slacks,func,TT)) & \
	$(call views_spoiled,missing_net,$(call views_timer_check,$(VIEWS_BAD)/missing_net,$(VIEWS_GOOD)/$(TOP).v,\
	    $(VIEWS_BAD)/missing_net.spef,$(VIEWS_GOOD)/$(TOP)_func_TT.sdc,$(VIEWS_GOOD)/work/func_TT.slacks,func,TT)) & \
	wait
	@$(call views_spoiled,missing_pin,$(call views_wrapper_check,$(VIEWS_BAD)/missing_pin,$(VIEWS_GOOD)/$(TOP).lef,\
	    $(VIEWS_BAD)/missing_pin.lib,TT))
	@$(call views_spoiled,not_plain,$(call views_plain_sdc,$(FUNC_SDC)))
	@$(call views_expect,unmatched_name,has warnings)
	@$(call views_expect,output_delay,slacks differ)
	@$(call views_expect,missing_net,have no parasitics)
	@$(call views_expect,missing_pin,without a model pin)
	@$(call views_expect,not_plain,is not plain)
