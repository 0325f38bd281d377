# CONSTRAINTS ON ROUTED WIRES
# The flow's SDC keeps the reference pins that the mean clock arrival gave at the tree, so the
# functional SDC is read again once the routed wires are extracted. Without -for_timing the
# extraction stays in the database and the timer keeps pin loads alone.
# The kit update's raised rules, where the frozen layout reads the kit's own.
set rules $::env(RCX_RULES)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rules
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# CLOCK TREE
# The flops that the routed tree leaves early are delayed by hand. This runs ahead of the
# router's own repairs, which leave the timer on estimated wires.
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
extract_parasitics -for_timing -ext_model_file $rules
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING
# The flow's routing step sets no dont-use list, and without one the repair took 2,277 hold cells
# of families that the kit update empties.
set_dont_use $::env(DONT_USE_CELLS)

# At FF this reading of hold was up to 7.4 ps better than sign-off's on the 2,647 endpoints that
# sign-off put within 20 ps of the limit (4.4 ps for 99% of them, most at SRAM data pins), so
# the margin is 10 ps.
# Endpoints that already meet the margin get no padding: without -hold_missed_only, 18 failing
# endpoints took 2,410 buffers.
repair_routed_timing -hold_margin 10 -hold_args -hold_missed_only -extract_args [list -ext_model_file $rules]

# Extraction drops the router's metal patches, so the route is completed once more before the
# database is written.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
