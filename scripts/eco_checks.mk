# KIT UPDATE FOR THE ECO
$(if $(value stamp_rule),,$(error eco_checks.mk needs the stamp_rule macro, so include it after that))

ECO_KIT := $(KIT_BUILD)/eco
ECO_KIT_FILES := $(ECO_KIT)/rcx_raised.rules $(ECO_KIT)/layer_rc.tcl
FROZEN_DEF ?= $(FLOW_BUILD)/final/$(TOP).def
ECO_DEF ?= $(BUILD)/eco/$(TOP).def
ECO_LAYOUT_NETLIST ?= $(BUILD)/eco/$(TOP).v
KIT_TABLE_DEF ?= $(FROZEN_DEF)

.PHONY: kit-update kit-update-table kit-update-table-bad banned-count banned-count-bad changed-share \
    changed-share-bad eco-checks eco-checks-bad
eco-checks: kit-update-table banned-count changed-share
eco-checks-bad: kit-update-table-bad banned-count-bad changed-share-bad

$(eval $(call stamp_rule,kit-update,scripts/kit_update.py $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl))

kit-update: $(ECO_KIT_FILES)
$(ECO_KIT_FILES) &: $(STAMPS)/kit-update.sum
	python3 scripts/kit_update.py $(PLATFORM_DIR) $(ECO_KIT)

# RAISED RC TABLE
# Two extractions of one routed layout, with the kit's rules and with the raised ones, and the
# router's layer RC against the flow's own. Three to five minutes and 7 GB for the frozen layout.
# $(call rc_table,KIT_UPDATE_DIR,DEF,LOG)
rc_table = $(call check_input,kit-update-table,$(2)); mkdir -p $(dir $(3)); status=0; \
    FLOW_HOME=$(FLOW_HOME) KIT_UPDATE_DIR=$(1) BASE_LAYER_RC=flow/layer_rc.tcl RC_DEF=$(2) \
        openroad -exit -no_splash -threads 1 scripts/rc_compare.tcl > $(3) 2>&1 || status=$$?; \
    $(call check_verdict,kit-update-table,$(3),$$status)

kit-update-table: $(ECO_KIT_FILES)
	@$(call rc_table,$(ECO_KIT),$(KIT_TABLE_DEF),$(CHECK_BUILD)/kit-update-table/openroad.log)

# The bad update raises M5 to M7 by 10%, as much as M1 to M4.
KIT_TABLE_BAD = $(CHECK_BUILD)/kit-update-table-bad
kit-update-table-bad:
	@mkdir -p $(KIT_TABLE_BAD)
	@python3 scripts/kit_update.py $(PLATFORM_DIR) $(KIT_TABLE_BAD)/eco --factor 5=1.10 --factor 6=1.10 \
	    --factor 7=1.10 > /dev/null
	@! ( $(call rc_table,$(KIT_TABLE_BAD)/eco,$(KIT_TABLE_DEF),$(KIT_TABLE_BAD)/openroad.log) ) \
	    > $(KIT_TABLE_BAD).log 2>&1
	@grep -E '^kit-update-table: (rules: .* M[5-7] |layer RC: -layer M[5-7] |M[5-7](-M[5-7])? (ground|coupling))' \
	    $(KIT_TABLE_BAD).log
	@grep -qE '^kit-update-table: M[5-7] ground capacitance raised by 1\.1' $(KIT_TABLE_BAD).log
	@grep '^kit-update-table: FAIL [0-9]' $(KIT_TABLE_BAD).log

# BANNED COUNT
# $(call banned_count,NETLIST_OR_DEF,DIR)
banned_count = mkdir -p $(2); status=0; python3 scripts/banned_count.py $(1) $(BANNED) > $(2)/count.log 2>&1 \
    || status=$$?; $(call check_verdict,banned-count,$(2)/count.log,$$status)

banned-count:
	@$(call banned_count,$(ECO_LAYOUT_NETLIST),$(CHECK_BUILD)/banned-count)

# The bad netlist has its first legal instance swapped to the first banned master, so it must
# fail with one banned instance more than the netlist itself, which may already fail.
BANNED_BAD = $(CHECK_BUILD)/banned-count-bad
banned-count-bad:
	@mkdir -p $(BANNED_BAD)
	@$(call check_input,banned-count-bad,$(ECO_LAYOUT_NETLIST))
	@$(call check_input,banned-count-bad,$(BANNED))
	@awk 'NR == FNR { if (!first) first = $$1; banned[$$1] = 1; next } \
	    !done && /^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ / && !($$1 in banned) { sub($$1, first); done = 1 } 1' \
	    $(BANNED) $(ECO_LAYOUT_NETLIST) > $(BANNED_BAD)/$(TOP).v
	@! cmp -s $(ECO_LAYOUT_NETLIST) $(BANNED_BAD)/$(TOP).v
	@python3 scripts/banned_count.py $(ECO_LAYOUT_NETLIST) $(BANNED) > $(BANNED_BAD)/own.log 2>&1 || true
	@! ( $(call banned_count,$(BANNED_BAD)/$(TOP).v,$(BANNED_BAD)) ) > $(BANNED_BAD).log 2>&1
	@grep '^banned-count: FAIL [0-9]' $(BANNED_BAD).log
	@own=$$(sed -n 's/^banned-count: [A-Z]* \([0-9]*\) banned .*/\1/p' $(BANNED_BAD)/own.log); \
	    bad=$$(sed -n 's/^banned-count: FAIL \([0-9]*\) banned .*/\1/p' $(BANNED_BAD).log); \
	    test -n "$$own" && test "$$bad" -eq $$((own + 1)) \
	    || { echo "banned-count-bad: FAIL, $$bad banned instances against $$own in the netlist itself"; exit 1; }

# CHANGED SHARE
# $(call changed_share,FROZEN_DEF,ECO_DEF,DIR)
changed_share = mkdir -p $(3); status=0; python3 scripts/changed_share.py $(1) $(2) > $(3)/share.log 2>&1 \
    || status=$$?; $(call check_verdict,changed-share,$(3)/share.log,$$status)

changed-share:
	@$(call changed_share,$(FROZEN_DEF),$(ECO_DEF),$(CHECK_BUILD)/changed-share)

# Two bad layouts from the frozen one: the first macro moved 1 um north, and the first scan flop
# removed with the component count kept true. Each must fail for its own fault.
SHARE_BAD = $(CHECK_BUILD)/changed-share-bad
changed-share-bad:
	@mkdir -p $(SHARE_BAD)
	@$(call check_input,changed-share-bad,$(FROZEN_DEF))
	@awk '!done && $$1 == "-" && $$3 ~ /^fakeram/ && $$5 == "FIXED" { \
	    sub(/\( [0-9]+ [0-9]+ \)/, "( " $$7 " " ($$8 + 1000) " )"); done = 1 } 1' \
	    $(FROZEN_DEF) > $(SHARE_BAD)/moved_macro.def
	@awk '$$1 == "COMPONENTS" { $$2 = $$2 - 1 } !done && $$1 == "-" && $$3 ~ /^SDF/ { done = 1; next } 1' \
	    $(FROZEN_DEF) > $(SHARE_BAD)/removed_flop.def
	@! ( $(call changed_share,$(FROZEN_DEF),$(SHARE_BAD)/moved_macro.def,$(SHARE_BAD)/moved_macro) ) \
	    > $(SHARE_BAD)/moved_macro.log 2>&1
	@grep '^changed-share: macro .* became' $(SHARE_BAD)/moved_macro.log
	@grep '^changed-share: FAIL [0-9]' $(SHARE_BAD)/moved_macro.log
	@! ( $(call changed_share,$(FROZEN_DEF),$(SHARE_BAD)/removed_flop.def,$(SHARE_BAD)/removed_flop) ) \
	    > $(SHARE_BAD)/removed_flop.log 2>&1
	@grep '^changed-share: register .* is missing' $(SHARE_BAD)/removed_flop.log
	@grep '^changed-share: FAIL [0-9]' $(SHARE_BAD)/removed_flop.log
