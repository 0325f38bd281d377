# TIMING AND LIMITS
# The repair sizes and buffers but rebuilds no logic, which the ECO keeps as frozen. The hold
# margin is the frozen layout's, set from its measured difference to sign-off's reading, and the
# 5 ps of setup margin covers the same difference on the late side.
repair_routed_timing -setup_margin 5 -hold_margin 10 -hold_args -hold_missed_only -repair_args [list -skip_remap] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt]
