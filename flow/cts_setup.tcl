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
