# LEGALITY
check_placement -verbose

# CONSTRAINTS
# check_setup only warns, so its reports are read back. It also lists endpoints whose only
# paths come from an asynchronous input under set_max_delay; those that time a path are kept.
proc check_setup_report {name args} {
    set report $::env(REPORTS_DIR)/3_check_setup_$name.rpt
    check_setup -verbose {*}$args > $report
    set channel [open $report r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

set faults {}
foreach line [check_setup_report unconstrained -unconstrained_endpoints] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning:* $pin]} {
        continue
    }
    if {[llength [find_timing_paths -to [get_pins $pin] -path_delay max]] == 0} {
        lappend faults "unconstrained endpoint $pin"
    }
}
foreach line [check_setup_report unclocked -no_clock] {
    if {[string trim $line] ne ""} {
        lappend faults [string trim $line]
    }
}
if {[llength $faults] > 0} {
    puts [join $faults "\n"]
    utl::error FLW 130 "check_setup: [llength $faults] unconstrained endpoints or unclocked registers"
}
puts "place checks: placement legal, every endpoint constrained"
