# LEGALITY
check_placement -verbose

# CONSTRAINTS
# check_setup only warns, so its reports are read back: a count line, then one name a line.
# Any other line is a fault too. Timing is brought up to date first, so that no message of the
# timer lands in a report. Endpoints whose only paths come from an asynchronous input under
# set_max_delay are listed as unconstrained; those that time a path are kept.
report_tns -max -digits 1

proc check_setup_names {name args} {
    set report $::env(REPORTS_DIR)/3_check_setup_$name.rpt
    check_setup -verbose {*}$args > $report
    set channel [open $report r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set names {}
    set unread {}
    foreach line $lines {
        if {$line eq "" || [regexp {^Warning: There (is|are) [0-9]+ } $line]} {
            continue
        }
        if {[regexp {^\s+(\S+)$} $line -> object]} {
            lappend names $object
        } else {
            lappend unread $line
        }
    }
    return [list $names $unread]
}

set faults {}
lassign [check_setup_names unconstrained -unconstrained_endpoints] endpoints unread
foreach line $unread {
    lappend faults "unread line in the check_setup report: $line"
}
foreach endpoint $endpoints {
    if {[string first / $endpoint] >= 0} {
        set object [get_pins $endpoint]
    } else {
        set object [get_ports $endpoint]
    }
    if {[llength [find_timing_paths -to $object -path_delay max]] == 0} {
        lappend faults "unconstrained endpoint $endpoint"
    }
}
lassign [check_setup_names unclocked -no_clock] pins unread
foreach line $unread {
    lappend faults "unread line in the check_setup report: $line"
}
foreach pin $pins {
    lappend faults "unclocked register pin $pin"
}
if {[llength $faults] > 0} {
    puts [join $faults "\n"]
    utl::error FLW 130 "check_setup: [llength $faults] unconstrained endpoints, unclocked registers or unread lines"
}
puts "place checks: placement legal, every endpoint constrained"
