proc lap {step} {
    puts [format "views: %s %.1f s" $step [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

# Worst slack in ps of the paths that the options select, or "none"
proc path_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return none
    }
    format %.2f [get_property [lindex $paths 0] slack]
}

proc record_slacks {file} {
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    set out [open $file w]
    puts $out "setup [path_slack -path_delay max]"
    puts $out "hold [path_slack -path_delay min]"
    puts $out "input_setup [path_slack -path_delay max -from $inputs]"
    puts $out "input_hold [path_slack -path_delay min -from $inputs]"
    puts $out "output_setup [path_slack -path_delay max -to $outputs]"
    puts $out "output_hold [path_slack -path_delay min -to $outputs]"
    close $out
}

set start [clock milliseconds]
suppress_msg 1212

# DESIGN
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_spef $::env(VIEW_SPEF)
lap load

# CONSTRAINTS
# The project's SDC counts port delays from the mean clock arrival of this layout.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
record_slacks $::env(VIEW_SLACKS)
lap constraints

# PLAIN PORT DELAYS
# Each delay with a reference pin becomes a plain number: the pin's clock arrival on the same
# side (late for -max, early for -min) is added to an input delay and taken off an output delay.
set raw $::env(VIEW_OUT).raw
write_sdc -no_timestamp -digits 4 $raw
set in [open $raw]
set lines [split [read $in] \n]
close $in

set plain {}
foreach line $lines {
    if {![string match *-reference_pin* $line]} {
        lappend plain $line
        continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
            $line -> command delay before pin after]} {
        error "unparsed delay with a reference pin: $line"
    }
    if {[string match *-clock_fall* $line] || [string match *-fall* $line] || [string match *-rise* $line]} {
        error "edge-specific delay with a reference pin is not handled: $line"
    }
    set reference [get_pins $pin]
    set sides {}
    foreach side {min max} {
        if {[string match "*-$side *" "$before $after "]} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {min max}
    }
    regsub -all { -(min|max)\M} $before {} before
    foreach side $sides {
        set arrival [get_property $reference arrival_${side}_rise]
        if {$command eq "set_input_delay"} {
            set number [expr {$delay + $arrival}]
        } else {
            set number [expr {$delay - $arrival}]
        }
        lappend plain [format "%s %.4f %s -%s %s" $command $number $before $side $after]
    }
}

set text [join $plain \n]
foreach pattern {{^\s*source\M} {-reference_pin} {at_mean_arrival}} {
    if {[regexp -line -- $pattern $text]} {
        error "the plain SDC still holds '$pattern'"
    }
}
set out [open $::env(VIEW_OUT) w]
puts $out "# $::env(VIEW_ORIGIN)"
puts $out $text
close $out
file delete $raw
lap sdc
