# CONSTRAINTS ON ROUTED WIRES
# The flow's SDC keeps the reference pins that the mean clock arrival gave at the tree, so the
# functional SDC is read again once the routed wires are extracted.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rules
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# CLOCK TREE
# Routing moves the arrivals that the tree was balanced on, most near the root, so the tree is
# evened out again on extracted wires.
repair_clock_tree -max_skew 50 -no_timing -judge_by skew -extract_args [list -ext_model_file $rules]
extract_parasitics -ext_model_file $rules
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING
repair_routed_timing -hold_margin 10 -extract_args [list -ext_model_file $rules]

# Extraction drops the router's metal patches, so the route is completed once more before the
# database is written.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
