# CLOCK WIRES
# The tree is routed on M4 and above, where M5 stands for it better than the platform's
# mean clock wire.
set_wire_rc -clock -layer M5

# UNIT CLOCK GATES
# The seven unit gates move to the clock root at the middle of the south edge, so that each
# unit's subtree starts there and is balanced against the free tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + 4 * $dbu}]
set unit_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clock_ctrl\.u_[a-z]+_gate\.u_cell$} [$inst getName]]} {
        lappend unit_gates $inst
    }
}
if {[llength $unit_gates] != 7} {
    utl::error FLW 140 "expected seven unit clock gates, found [llength $unit_gates]"
}
set step [expr {int(1.5 * $dbu)}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates] {
    $inst setLocation [expr {$root_x + ($index - 3) * $step}] $root_y
    $inst setPlacementStatus PLACED
    incr index
}
detailed_placement
foreach inst $unit_gates {
    utl::info FLW 141 "[$inst getName] at [join [lmap value [$inst getLocation] {format %.2f [expr {$value / double($dbu)}]}] { }]"
}

# PORT BUFFERS
# Every input port must reach its logic through a buffer or inverter of its own. Repair took the
# one that placement put on core_rst_n, which feeds a single flop, so these are kept untouched.
set index 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
        continue
    }
    if {[$bterm getName] in {core_clk ingress_clk}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set pins [lmap iterm $loads { get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -load_pins $pins \
        -buffer_name port_buffer_$index -net_name port_buffer_net_$index
    set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    set_dont_touch [get_cells [$buffer getName]]
    utl::info FLW 142 "[$bterm getName] given buffer [$buffer getName]"
    incr index
}
detailed_placement
