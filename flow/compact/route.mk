# The compact derivative's settings from the clock tree on. Those of synthesis, floorplan and
# placement stand in config.mk beside this file, which this file reads first.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_repair.tcl
export FUNC_SDC_FILE = $(SDC_FILE)

# HOLD
export HOLD_SLACK_MARGIN = 5

# GLOBAL ROUTING
export SKIP_INCREMENTAL_REPAIR = 1

# ROUTING
include $(PROJECT_ROOT)/tools/compact_route.mk
