package require json

lassign $argv dir layout report def_hash
set results [lrange $argv 4 end]

proc write_file {name lines} {
    set out [open $name w]
    puts $out [join $lines \n]
    close $out
}

# TIMING
# One line per mode and corner from the timer's read-back of the netlist, SPEF and plain SDC.
set lines [list "Timing of $layout, read back from the netlist, SPEF and plain SDC of each mode and corner." \
    "Worst slack in ps. WNS is the worst slack where that is negative and 0 otherwise." "" \
    [format "%-6s %-6s %10s %10s %10s %10s %14s" mode corner "setup WNS" "setup" "hold WNS" "hold" "unconstrained"]]
foreach file $results {
    set in [open $file]
    set text [read $in]
    close $in
    if {![regexp {views: result (\S+) (\S+) setup (\S+) hold (\S+) unconstrained (\d+)} $text -> mode corner setup hold \
            unconstrained]} {
        error "no result line in $file"
    }
    set wns {}
    foreach slack [list $setup $hold] {
        if {[string is double -strict $slack]} {
            lappend wns [format %.2f [expr {min($slack, 0.0)}]]
        } else {
            lappend wns -
        }
    }
    lappend lines [format "%-6s %-6s %10s %10s %10s %10s %14s" $mode $corner [lindex $wns 0] $setup [lindex $wns 1] \
        $hold $unconstrained]
}
write_file $dir/timing.txt $lines

# SIGN-OFF REPORT
set ir_file $dir/ir.txt
set power_file $dir/power.txt
if {![file exists $report]} {
    set missing "There is no sign-off report at $report yet."
    write_file $ir_file [list "IR drop of $layout." $missing]
    write_file $power_file [list "Power of $layout." $missing]
    puts "views: no sign-off report at $report, so ir.txt and power.txt hold no figures"
    exit 0
}
set in [open $report]
set data [json::json2dict [read $in]]
close $in
set checks [dict get $data checks]

# The report names each input with its hash, so a report of another layout shows here.
set judged "The report's DEF is not this layout's ($layout)."
dict for {path hash} [dict get $data inputs] {
    if {[string match *.def $path] && $hash eq $def_hash} {
        set judged "The report judged this layout's DEF ($path)."
    }
}
set source "From $report (verdict [dict get $data verdict])."

# IR DROP
set lines [list "Static IR drop of $layout." $source $judged ""]
if {[dict exists $checks ir]} {
    set ir [dict get $checks ir]
    lappend lines "ir check: [string toupper [dict get $ir status]]"
    foreach item [dict get $ir items] {
        lappend lines [format "%-10s %s" [dict get $item name] [dict get $item text]]
    }
    foreach note [dict get $ir notes] {
        lappend lines "note: $note"
    }
} else {
    lappend lines "The report holds no ir check."
}
write_file $ir_file $lines

# POWER
set lines [list "Power of $layout." $source $judged ""]
if {[dict exists $checks power]} {
    set power [dict get $checks power]
    lappend lines "power check: [string toupper [dict get $power status]]"
    foreach item [dict get $power items] {
        if {[dict get $item name] eq "total"} {
            lappend lines "total: [dict get $item text]"
        }
    }
    lappend lines ""
    set figures [dict get $power figures]
    foreach {name label} {
        power_mw total internal_power_mw internal switching_power_mw switching leakage_power_mw leakage
        clock_power_mw clock sequential_power_mw sequential combinational_power_mw combinational
        macro_power_mw macros
    } {
        if {[dict exists $figures $name]} {
            lappend lines [format "%-14s %8.2f mW" $label [dict get $figures $name value]]
        }
    }
    foreach note [dict get $power notes] {
        lappend lines "note: $note"
    }
} else {
    lappend lines "The report holds no power check."
}
write_file $power_file $lines
