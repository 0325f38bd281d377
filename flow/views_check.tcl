proc lap {step} {
    puts [format "views: %s %.1f s" $step [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

proc path_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return none
    }
    format %.2f [get_property [lindex $paths 0] slack]
}

set start [clock milliseconds]
suppress_msg 1212

# NETLIST AND PARASITICS
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_spef $::env(VIEW_SPEF)

# A driver with no load has no wire, so the extraction writes no net for it.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set dangling 0
foreach line [split $annotation \n] {
    if {![string match { *} $line]} {
        continue
    }
    set pin [get_pins [string trim $line]]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
        puts "views: unannotated net [get_full_name $net] from [get_full_name $pin]"
        incr unannotated
    } else {
        incr dangling
    }
}
puts "views: $unannotated unannotated nets, $dangling drivers without a load left out"
if {$unannotated} {
    error "$unannotated nets have no parasitics in $::env(VIEW_SPEF)"
}
lap load

# CONSTRAINTS
read_sdc $::env(VIEW_SDC)
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set measured [dict create \
    setup [path_slack -path_delay max] \
    hold [path_slack -path_delay min] \
    input_setup [path_slack -path_delay max -from $inputs] \
    input_hold [path_slack -path_delay min -from $inputs] \
    output_setup [path_slack -path_delay max -to $outputs] \
    output_hold [path_slack -path_delay min -to $outputs]]
with_output_to_variable endpoints { check_setup -unconstrained_endpoints }
if {![regexp {There are (\d+) unconstrained endpoints} $endpoints -> unconstrained]} {
    set unconstrained 0
}
report_wns -max -digits 2
report_wns -min -digits 2
report_checks -path_delay max -format full_clock_expanded -digits 2 > $::env(VIEW_REPORT)
report_checks -path_delay min -format full_clock_expanded -digits 2 >> $::env(VIEW_REPORT)
lap timing

# AGREEMENT WITH THE PROJECT'S SDC
# The slacks that the project's SDC gave on the same netlist and parasitics must come back.
set in [open $::env(VIEW_SLACKS)]
set expected [dict create {*}[read $in]]
close $in
set differ 0
dict for {name slack} $measured {
    set reference [dict get $expected $name]
    if {$slack eq "none" || $reference eq "none"} {
        set same [expr {$slack eq $reference}]
    } else {
        set same [expr {abs($slack - $reference) <= 0.05}]
    }
    if {!$same} {
        puts "views: $name slack $slack ps against $reference ps with the project's SDC"
        incr differ
    }
}
if {$differ} {
    error "$differ slacks differ from those of the project's SDC"
}
puts "views: result $::env(VIEW_MODE) $::env(VIEW_CORNER) setup [dict get $measured setup] hold [dict get $measured hold]\
    unconstrained $unconstrained"
