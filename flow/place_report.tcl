# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Functional mode: scan_en is held low here, where the layout flow leaves it free.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set report_dir $::env(PLACE_REPORT_DIR)
file mkdir $report_dir

# The unit of a pin is the first level of its instance name, and the second as well where that
# is an instance of its own (u_search.u_layer2). Cells that synthesis adds at the top count as top.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set parts [split [string map {\\ {}} [regsub {/[^/]+$} $name ""]] .]
    if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
        return [join [lrange $parts 0 1] .]
    }
    if {[llength $parts] > 1} {
        return [lindex $parts 0]
    }
    return top
}

# SUMMARY
set summary [open $report_dir/summary.txt w]
foreach corner {slow fast} {
    puts $summary [format "%-5s setup WNS %8.1f ps  TNS %12.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# WORST PATHS
# One path per endpoint, the worst twenty of all path groups at the slow corner.
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1]
set rows [lmap path $paths {
    list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]
}]
puts $summary "\nworst setup paths at the slow corner (slack ps, start unit, end unit, startpoint, endpoint)"
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    lassign $row slack start end
    puts $summary [format "%8.1f  %-20s %-20s %s -> %s" $slack [unit_of $start] [unit_of $end] \
        [get_full_name $start] [get_full_name $end]]
}

# VIOLATIONS BY UNIT
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set units {}
foreach path $paths {
    set unit [unit_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0.0 0.0]
    }
    lassign [dict get $units $unit] count worst total
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
puts $summary "\nsetup violations by endpoint unit at the slow corner (endpoints, worst ps, total ps)"
if {[dict size $units] == 0} {
    puts $summary "none"
}
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count worst total
    puts $summary [format "%-26s %6d %8.1f %12.1f" $unit $count $worst $total]
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report_dir/hold_fast.rpt

# CONGESTION
# A trial global route in this session only; nothing is written back.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $report_dir/congestion.rpt -verbose
