proc path_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return none
    }
    format %.2f [get_property [lindex $paths 0] slack]
}

set start [clock milliseconds]
set top $::env(VIEW_TOP)

# LIBRARIES
foreach lef $::env(VIEW_PLATFORM_LEFS) {
    read_lef $lef
}
read_lef $::env(VIEW_LEF)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_liberty $::env(VIEW_LIB)

# WRAPPER
read_verilog $::env(VIEW_WRAPPER)
link_design ${top}_wrapper
read_sdc $::env(VIEW_WRAPPER_SDC)

# PINS
# Every signal pin of the abstract must have its arcs in the model, and the model no pin more.
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    error "the abstract holds no block named $top"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        lappend lef_pins [$mterm getName]
    }
}
set lib_pins [lmap pin [get_lib_pins */$top/*] { get_name $pin }]
set missing {}
foreach pin $lef_pins {
    if {$pin ni $lib_pins} {
        lappend missing $pin
    }
}
set extra {}
foreach pin $lib_pins {
    if {$pin ni $lef_pins} {
        lappend extra $pin
    }
}
puts "views: abstract [llength $lef_pins] signal pins, supplies $supplies; model [llength $lib_pins] pins"
if {[llength $missing] || [llength $extra]} {
    error "pins of the abstract without a model pin: [lrange $missing 0 9]; model pins not in the abstract: [lrange $extra 0 9]"
}
if {[lsort $supplies] ne {VDD VSS}} {
    error "the abstract's supply pins are '$supplies', not VDD and VSS"
}

# TIMING THROUGH THE BLOCK
# The wrapper's registers close one path out of the block and one into it.
set slacks [dict create \
    output_setup [path_slack -path_delay max -through [get_pins u_slice/m_axis_tvalid] -to [get_pins valid_reg/D]] \
    output_hold [path_slack -path_delay min -through [get_pins u_slice/m_axis_tvalid] -to [get_pins valid_reg/D]] \
    input_setup [path_slack -path_delay max -from [get_pins ready_reg/CLK] -to [get_pins u_slice/m_axis_tready]] \
    input_hold [path_slack -path_delay min -from [get_pins ready_reg/CLK] -to [get_pins u_slice/m_axis_tready]]]
report_checks -path_delay min_max -through [get_pins {u_slice/m_axis_tvalid u_slice/m_axis_tready}] \
    -format full_clock_expanded -digits 2 > $::env(VIEW_REPORT)
dict for {name slack} $slacks {
    puts "views: $name $slack ps"
    if {$slack eq "none"} {
        error "the model gives no $name path through the block"
    }
}
puts [format "views: read back in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
