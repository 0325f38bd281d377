# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the functional SDC is read again before repair.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
