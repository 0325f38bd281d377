# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_DATABASE) $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_PARASITICS) eq "extracted"} {
    # Extraction fills the database, and the timer takes its result from the SPEF file.
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(CLOCK_REPORT)].spef
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Skew is the spread of the tree itself, so on-chip variation is left out here.
unset_timing_derate

# SINKS
# Every flop, latch and SRAM clock pin, grouped by the clock that reaches it.
set block [ord::get_db_block]
set sinks [dict create]
set macro_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        set pin_name clk
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        set pin_name CLK
    } else {
        continue
    }
    set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin_name"]
    if {$pin eq ""} {
        set pin [get_pins -quiet "{[$inst getName]}/$pin_name"]
    }
    if {$pin eq ""} {
        utl::error FLW 150 "no clock pin $pin_name on [$inst getName]"
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        utl::error FLW 151 "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
        utl::error FLW 152 "[get_full_name $pin] has no clock arrival ($arrival)"
    }
    dict lappend sinks [get_name $clocks] [list $arrival [get_full_name $pin]]
    if {[$master isBlock]} {
        lappend macro_pins [list [get_full_name $pin] $arrival]
    }
}

# SKEW
set limit $::env(CLOCK_SKEW_LIMIT)
set report [open $::env(CLOCK_REPORT) w]
puts $report "clock         sinks  earliest ps  mean ps  latest ps  skew ps"
set verdict PASS
foreach clock [lsort [dict keys $sinks]] {
    set rows [lsort -real -index 0 [dict get $sinks $clock]]
    set earliest [lindex $rows 0 0]
    set latest [lindex $rows end 0]
    set total 0.0
    foreach row $rows {
        set total [expr {$total + [lindex $row 0]}]
    }
    set mean [expr {$total / [llength $rows]}]
    set skew [expr {$latest - $earliest}]
    dict set figures $clock [list $skew $mean]
    puts $report [format "%-12s %6d %12.1f %8.1f %10.1f %8.1f" $clock [llength $rows] $earliest $mean $latest $skew]
}
puts $report "\nSRAM clock pins (arrival ps)"
foreach row [lsort -index 0 $macro_pins] {
    puts $report [format "  %-50s %8.1f" {*}$row]
}
foreach clock [lsort [dict keys $sinks]] {
    set rows [lsort -real -index 0 [dict get $sinks $clock]]
    set bins [dict create]
    foreach row $rows {
        dict incr bins [expr {int(floor([lindex $row 0] / 10.0)) * 10}]
    }
    puts $report "\n$clock sinks by arrival (10 ps bins)"
    foreach bin [lsort -integer [dict keys $bins]] {
        puts $report [format "  %5d ps %7d" $bin [dict get $bins $bin]]
    }
    puts $report "$clock earliest sinks"
    foreach row [lrange $rows 0 4] {
        puts $report [format "  %8.1f  %s" {*}$row]
    }
    puts $report "$clock latest sinks"
    foreach row [lrange $rows end-4 end] {
        puts $report [format "  %8.1f  %s" {*}$row]
    }
}
close $report

if {![dict exists $figures core_clk]} {
    utl::error FLW 153 "no sink of core_clk was found"
}
lassign [dict get $figures core_clk] skew mean
if {$skew > $limit} {
    set verdict FAIL
}
puts [format "clock_skew: %s core_clk skew %.1f ps (target %s ps), insertion %.1f ps, %d sinks" \
    $verdict $skew $limit $mean [llength [dict get $sinks core_clk]]]
if {$verdict ne "PASS"} {
    exit 1
}
