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
# The flops that the routed tree leaves early are delayed by hand. This runs ahead of the
# router's own repairs, which leave the timer on estimated wires.
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
extract_parasitics -ext_model_file $rules
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING
repair_routed_timing -hold_margin 10 -extract_args [list -ext_model_file $rules]

# Extraction drops the router's metal patches, so the route is completed once more before the
# database is written.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
