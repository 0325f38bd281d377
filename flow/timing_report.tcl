# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DATABASE) $::env(REPORT_SDC)

# Functional mode: scan_en is held low here, where the layout flow leaves it free.
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
if {$::env(REPORT_PARASITICS) eq "extracted"} {
    # Extraction fills the database, and the timer takes its result from the SPEF file.
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(REPORT_DIR)/extracted.spef
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# The committed SDC is read again so that port budgets count from this layout's mean arrival.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# SUMMARY
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set summary [open $report_dir/timing.txt w]
foreach corner {slow fast} {
    puts $summary [format "%-5s setup WNS %8.1f ps  TNS %12.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
set cells 0
set area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts $summary [format "standard cells %d (taps and fill left out), area %.1f um2" $cells [expr {$area / $dbu / $dbu}]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
