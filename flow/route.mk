# Settings from the clock tree on; those of synthesis, floorplan and placement stand in
# config.mk, which this file reads first.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The tree is bounded in skew and in the slew at register pins. Timing is repaired in
# cts_repair.tcl once the functional SDC has been read again against the built tree.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_repair.tcl
export FUNC_SDC_FILE = $(SDC_FILE)

# HOLD
# Repair after the tree works on estimated wires. It keeps only 5 ps in hand, because the repair
# on extracted wires after detailed routing sets the final hold margin.
export HOLD_SLACK_MARGIN = 5

# GLOBAL ROUTING
# Setup is met at global routing before any repair, and hold read on global routes is still an
# estimate, so both are left to the repair on extracted wires after detailed routing.
export SKIP_INCREMENTAL_REPAIR = 1

# ROUTING
# After detailed routing the tree is evened out and timing repaired once more on extracted
# wires, ahead of fill.
include $(PROJECT_ROOT)/tools/route.mk
