# Settings of the clock tree and routing stages that use the router's own options and commands.

# CLOCK TREE
export CTS_ARGS = -max_skew 50 -max_slew 60 -repair_clock_nets

# REPAIR AFTER THE TREE
# Without -hold_missed_only the repair pads every endpoint that meets the margin narrowly: 1,455
# failing endpoints took 2,676 buffers.
export CTS_REPAIR_ARGS = -hold_missed_only

# ROUTING
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl
