# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the functional SDC is read again before repair.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
# CTS_REPAIR_ARGS carries the repair's own options, which keep it from padding endpoints that
# already meet the hold margin.
repair_timing_helper {*}$::env(CTS_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
