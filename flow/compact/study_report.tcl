# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STUDY_STAGE).odb $::env(STUDY_STAGE).sdc
set_case_analysis 0 [get_ports scan_en]

# A global routing stage is timed on its own routes, which are made again in this session.
if {[string match 5_* $::env(STUDY_STAGE)]} {
    source $::env(PLATFORM_DIR)/fastroute.tcl
    global_route -congestion_iterations 30 -verbose
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(STUDY_REPORT) w]

proc worst {args} {
    set paths [find_timing_paths -path_delay max -corner slow {*}$args]
    if {[llength $paths] == 0} {
        return "     -"
    }
    return [format "%6.1f" [get_property [lindex $paths 0] slack]]
}

proc instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp $pattern $name]} {
            lappend found $name
        }
    }
    return $found
}

# READS OF THE CONTEXT WORD
# Each macro's read into its capture register, and from the capture register into the reader.
set readers {0 u_search 1 u_search 2 u_search 3 u_search 4 u_search 5 u_llr}
puts $out "macro  x um  y um  orient  read ps  write ps  capture to reader ps"
foreach {macro reader} $readers {
    set name "u_context_store.g_macro\[$macro\].u_sram.u_macro"
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    set cell [get_cells -quiet [list $name]]
    set capture [get_cells [instances "^u_context_store\\.capture\\\[$macro\\\]"]]
    lassign [$inst getLocation] x y
    puts $out [format "%5d %6.1f %5.1f %7s %8s %9s %21s" $macro [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [$inst getOrient] [worst -from $cell] [worst -to $cell] [worst -from $capture]]
}

# WORST PATHS OF THE THREE READS AND OVERALL
set rotation [get_cells [instances {^u_search\.u_rotate\.}]]
set layers [get_cells [instances {^u_search\.u_layer[1-4]\.}]]
set llr [get_cells [instances {^u_llr\.}]]
set q_capture [get_cells [instances {^u_context_store\.capture\[[012]\]}]]
set r_capture [get_cells [instances {^u_context_store\.capture\[[34]\]}]]
set t_capture [get_cells [instances {^u_context_store\.capture\[5\]}]]
puts $out [format "\ncontext read into the rotation   %s ps" [worst -from $q_capture -to $rotation]]
puts $out [format "layer reads                      %s ps" [worst -from $r_capture -to $layers]]
puts $out [format "T into the LLR unit              %s ps" [worst -from $t_capture -to $llr]]
foreach corner {slow fast} {
    puts $out [format "%-5s setup WNS %7.1f ps  TNS %10.1f ps  hold WNS %7.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

# UNIT CENTRES
# The mean location of each unit's cells, with the unit named as in the placement report.
set units {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [regexp {^(TAP|FILL|DECAP)} [[$inst getMaster] getName]]} {
        continue
    }
    set parts [split [string map {\\ {}} [$inst getName]] .]
    set unit top
    if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
        set unit [join [lrange $parts 0 1] .]
    } elseif {[llength $parts] > 1} {
        set unit [lindex $parts 0]
    }
    lassign [$inst getLocation] x y
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0.0 0.0}
    }
    lassign [dict get $units $unit] count sum_x sum_y
    dict set units $unit [list [incr count] [expr {$sum_x + $x / $dbu}] [expr {$sum_y + $y / $dbu}]]
}
puts $out "\nunit                        cells   x um   y um"
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count sum_x sum_y
    if {$count >= 100} {
        puts $out [format "%-26s %7d %6.1f %6.1f" $unit $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}
close $out
