# EARLY CLOCK SINKS
# Flops beside the clock root, the unit gates' enable flops among them, see the routed tree
# earlier than the rest by more than the skew target allows. Each group of them behind one leaf
# net gets a buffer of its own, and another in a later round while it is still more than 70 ps
# ahead of the latest sink at SS.
set spread 70.0
set rounds 4
set block [ord::get_db_block]

for {set round 1} {$round <= $rounds} {incr round} {
    set latest 0.0
    set arrivals {}
    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/CLK"]
        if {$pin eq "" || [get_name [get_property $pin clocks]] ne "core_clk"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        lappend arrivals [list [$inst findITerm CLK] $pin $arrival]
    }

    set groups [dict create]
    foreach row $arrivals {
        lassign $row iterm pin arrival
        if {$arrival < $latest - $spread} {
            dict lappend groups [[$iterm getNet] getName] $pin
        }
    }
    utl::info FLW 160 "round $round: [llength $arrivals] core_clk flops, latest at\
        [format %.1f $latest] ps, [dict size $groups] early groups"
    if {[dict size $groups] == 0} {
        break
    }

    global_route -start_incremental
    set index [llength [get_cells -quiet clock_balance_*]]
    foreach net_name [lsort [dict keys $groups]] {
        insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -load_pins [dict get $groups $net_name] \
            -buffer_name clock_balance_$index -net_name clock_balance_net_$index
        incr index
    }
    detailed_placement
    global_route -end_incremental
}
