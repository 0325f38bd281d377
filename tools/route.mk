# Settings of the clock tree and routing stages that use the router's own options and commands.

# CLOCK TREE
export CTS_ARGS = -max_skew 50 -max_slew 60 -repair_clock_nets

# ROUTING
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl
