# Holds a placed layout and the flow's settings to the floorplan and scan targets.
# Inputs come from the environment: FLOORPLAN_DEF, PLACED_DEF, FLOW_CONFIG, FLOW_HOME.

set target_utilization 53.0
set target_aspect 1.6
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set row_order {fakeram_256x64 0 1 2 3 4 5}
set row_orients {MY R0 MY R0 MY R0 MY}
set ingress_chains 2
set max_chain 800
set reset_ports {core_rst_n ingress_rst_n}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc load_layout {def} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set db [ord::get_db]
    if {[$db getTech] eq "NULL"} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {R L SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach macro $::sram_masters {
            read_lef $platform/lef/$macro.lef
        }
    }
    set chip [$db getChip]
    if {$chip ne "NULL"} {
        odb::dbChip_destroy $chip
    }
    read_def $def
    return [ord::get_db_block]
}

proc microns {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc is_physical {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# FLOORPLAN STAGE
set block [load_layout $::env(FLOORPLAN_DEF)]
set core [$block getCoreArea]
set die [$block getDieArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_physical $master]} {
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - $target_utilization) <= 1.0}] \
    [format "%.1f%% of the core at the floorplan, macros included (target %.0f%%)" $utilization $target_utilization]

# PLACED DESIGN
set block [load_layout $::env(PLACED_DEF)]
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {[$die dx] / double([$die dy])}]
verdict outline [expr {abs($aspect / $target_aspect - 1.0) <= 0.01}] \
    [format "die %.3f x %.3f um, aspect %.3f (target %.1f)" [microns $block [$die dx]] [microns $block [$die dy]] $aspect $target_aspect]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        lappend macros $inst
    }
}
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] SRAM macros (target 8)"

# One row along the north edge, west to east in data-flow order: staging, then context 0 to 5.
set columns {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x32"} {
        continue
    }
    lappend columns [list [[$inst getBBox] xMin] $inst]
}
set columns [lmap entry [lsort -integer -index 0 $columns] { lindex $entry 1 }]
set context_names [lsort -dictionary [lmap inst $columns {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { $inst getName } else { continue }
}]]
set order_ok [expr {[llength $columns] == 7}]
set orient_ok $order_ok
set north_ok 1
foreach inst $columns expected $row_order orient $row_orients {
    if {$inst eq ""} {
        break
    }
    if {$expected eq "fakeram_256x64"} {
        set ok [expr {[[$inst getMaster] getName] eq $expected}]
    } else {
        set ok [expr {[$inst getName] eq [lindex $context_names $expected]}]
    }
    set order_ok [expr {$order_ok && $ok}]
    set orient_ok [expr {$orient_ok && [$inst getOrient] eq $orient}]
    set gap [microns $block [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
    set north_ok [expr {$north_ok && $gap >= 0 && $gap < 1.0}]
}
verdict macro_order $order_ok "staging, context 0 to 5 from west to east"
verdict macro_orientation $orient_ok "pairs face across channels (MY then R0), T faces east"
verdict macro_row $north_ok "every column within 1 um of the core's north edge"

set staging_ok 0
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        foreach other $macros {
            if {[[$other getMaster] getName] eq "fakeram_256x64"} {
                set staging_ok [expr {[[$inst getBBox] yMax] <= [[$other getBBox] yMin]
                    && [$inst getOrient] eq "MY" && [[$inst getBBox] xMin] == [[$other getBBox] xMin]}]
            }
        }
    }
}
verdict staging_pair $staging_ok "256x32 below the 256x64, both facing east"

# KEEP-OUTS
set halos 0
foreach inst $macros {
    if {[$inst getHalo] ne "NULL"} {
        incr halos
    }
}
verdict halos [expr {$halos == [llength $macros] && $halos > 0}] "$halos of [llength $macros] macros have a halo"

set open_channels {}
for {set k 0} {$k < [llength $columns] - 1} {incr k} {
    set west [lindex $columns $k]
    set east [lindex $columns [expr {$k + 1}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        continue
    }
    set left [[$west getBBox] xMax]
    set right [[$east getBBox] xMin]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_channels "[$west getName] to [$east getName]"
    }
}
verdict channel_blockages [expr {[llength $columns] == 7 && [llength $open_channels] == 0}] \
    [expr {[llength $open_channels] ? "no soft blockage between [join $open_channels {, }]" : "each pin channel has a soft blockage"}]

# PIN SIDES
set lowest_macro [$die yMax]
foreach inst $macros {
    set lowest_macro [expr {min($lowest_macro, [[$inst getBBox] yMin])}]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle_span [expr {0.15 * [$die dx]}]
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [$bterm getName]
    set box [$bterm getBBox]
    set placed [expr {[$bterm getFirstPinPlacementStatus] ne "NONE" && [$box xMax] > [$box xMin]}]
    if {[string match s_axis_* $name]} {
        set ok [expr {$placed && [$box xMin] == [$die xMin] && [$box yMax] <= $lowest_macro}]
    } elseif {[string match m_axis_* $name]} {
        set ok [expr {$placed && [$box xMax] == [$die xMax]}]
    } else {
        set ok [expr {$placed && [$box yMin] == [$die yMin]
            && abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) <= $middle_span}]
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
verdict pin_sides [expr {$pin_count > 0 && [llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins off their side: [join [lrange $misplaced 0 7] {, }]" : "$pin_count pins on their sides"}]

# SCAN CHAINS
proc driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {}
}

# Walks back through buffers and inverters (and clock gates, for clocks) to a port or a cell.
proc trace_back {net through_gates} {
    for {set depth 0} {$depth < 256} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq {} || [lindex $driver 0] eq "port"} {
            return $driver
        }
        set inst [[lindex $driver 1] getInst]
        set master [[$inst getMaster] getName]
        if {$through_gates && [regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list cell $inst]
        }
    }
    return {}
}

set clock_of {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
        lassign [trace_back [[$inst findITerm CLK] getNet] 1] kind port
        dict set clock_of [$inst getName] [expr {$kind eq "port" ? $port : "?"}]
    } elseif {[regexp {^DFF} $master]} {
        incr plain_flops
    }
}
verdict scan_flops [expr {$plain_flops == 0 && [dict size $clock_of] > 0}] \
    "[dict size $clock_of] scan flops, $plain_flops flops without scan"

# Shift clocks every flop only if each clock gate opens on scan_en.
set gates 0
set closed {}
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    if {[trace_back [[$inst findITerm SE] getNet] 0] ne [list port scan_en]} {
        lappend closed [$inst getName]
    }
}
verdict clock_gates [expr {$gates > 0 && [llength $closed] == 0}] \
    [expr {[llength $closed] ? "[llength $closed] of $gates clock gates have SE off scan_en, such as [lindex $closed 0]" : "$gates clock gates, SE on scan_en"}]

proc first_stage {inst clock_of reset_ports} {
    lassign [trace_back [[$inst findITerm D] getNet] 0] kind object
    if {$kind eq "port"} {
        return [expr {$object in $reset_ports}]
    }
    if {$kind eq "cell" && [dict exists $clock_of [$object getName]]} {
        return [expr {[dict get $clock_of [$object getName]] ne [dict get $clock_of [$inst getName]]}]
    }
    return 0
}

# The scan flops and the named scan output that a net reaches through buffers and inverters.
proc scan_sinks {net port} {
    set flops {}
    set reaches_port 0
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                set reaches_port 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [regexp {^SDF} $master]} {
                lappend flops $inst
            } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $flops $reaches_port]
}

# The ingress clock has the last two chains of the scan bus and core_clk all the others.
set chain_total 0
while {[$block findBTerm "scan_in\[$chain_total\]"] ne "NULL"} {
    incr chain_total
}
set chain_clocks [list core_clk [expr {$chain_total - $ingress_chains}] ingress_clk $ingress_chains]

set chain_faults {}
set on_chain {}
set lengths {}
set index 0
if {$chain_total <= $ingress_chains} {
    lappend chain_faults "scan_in has $chain_total bits, too few for $ingress_chains ingress chains"
    set chain_clocks {}
}
dict for {clock count} $chain_clocks {
    for {set c 0} {$c < $count} {incr c; incr index} {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            lappend chain_faults "chain $index has no scan ports"
            continue
        }
        # Follow the chain forward from the input, through any buffers or inverters on it.
        set net [$scan_in getNet]
        set flops {}
        set ended 0
        while {$net ne "NULL" && [llength $flops] < 100000} {
            lassign [scan_sinks $net "scan_out\[$index\]"] next_flops reaches_port
            if {$reaches_port} {
                set ended 1
                break
            }
            if {[llength $next_flops] != 1} {
                break
            }
            set inst [lindex $next_flops 0]
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {!$ended} {
            lappend chain_faults "chain $index does not reach scan_out\[$index\]"
            continue
        }
        set clocks [lsort -unique [lmap inst $flops { dict get $clock_of [$inst getName] }]]
        if {$clocks ne [list $clock]} {
            lappend chain_faults "chain $index runs on [join $clocks {, }] instead of $clock"
        }
        if {[llength $flops] >= $max_chain} {
            lappend chain_faults "chain $index has [llength $flops] flops"
        }
        if {[llength $flops] > 0 && [first_stage [lindex $flops end] $clock_of $reset_ports]} {
            lappend chain_faults "chain $index ends on the synchroniser stage [[lindex $flops end] getName]"
        }
        foreach inst $flops {
            dict incr on_chain [$inst getName]
        }
        lappend lengths [llength $flops]
    }
}
set off_chain [expr {[dict size $clock_of] - [dict size $on_chain]}]
if {$off_chain > 0} {
    lappend chain_faults "$off_chain scan flops are on no chain"
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 5] "; "] : "[llength $lengths] chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, one clock each"}]

# ROUTING LAYERS
set settings {}
set channel [open $::env(FLOW_CONFIG) r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
set layer_ok 1
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    if {![dict exists $settings $name] || [dict get $settings $name] ni $signal_layers} {
        set layer_ok 0
    }
}
verdict signal_layers $layer_ok "signal and clock routing from\
    [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "?"}] to\
    [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "?"}] (allowed M1 to M7)"

set supply_found {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set supply_found [$net getName] [[$box getTechLayer] getName] 1
            }
        }
    }
}
set supply_ok [expr {[dict size $supply_found] == 2}]
dict for {net layers} $supply_found {
    foreach layer $supply_layers {
        if {![dict exists $layers $layer]} {
            set supply_ok 0
        }
    }
}
set signal_high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
            continue
        }
        if {[[$shape getTechLayer] getName] ni $signal_layers} {
            lappend signal_high [$net getName]
            break
        }
    }
}
verdict supply_layers [expr {$supply_ok && [llength $signal_high] == 0}] \
    "VDD and VSS straps on [join $supply_layers { and }], [llength $signal_high] signal nets above M7"

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
