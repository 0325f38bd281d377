# PIN SIDES
# The ingress stream enters on the west edge below the staging macros, the LLR stream leaves on
# the east edge, and clocks, resets and scan sit at the middle of the south edge beside the
# clock root and the unit clock gates.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

set macro_bottom [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
}

set ingress_pins {}
set llr_pins {}
set middle_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match s_axis_* $name]} {
        lappend ingress_pins $name
    } elseif {[string match m_axis_* $name]} {
        lappend llr_pins $name
    } else {
        lappend middle_pins $name
    }
}

set south_span 40.0
set middle_left [expr {$die_width / 2 - $south_span / 2}]
set middle_right [expr {$die_width / 2 + $south_span / 2}]
set_io_pin_constraint -pin_names $ingress_pins -region left:2-[expr {$macro_bottom - 2}]
set_io_pin_constraint -pin_names $llr_pins -region right:*
set_io_pin_constraint -pin_names $middle_pins -region bottom:$middle_left-$middle_right
