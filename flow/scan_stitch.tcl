# SCAN CHAINS
# Chains are stitched by location after the first global placement, one clock per chain. The
# ingress clock takes the last SCAN_INGRESS_CHAINS ports of the bus and core_clk the rest.
set block [ord::get_db_block]
set chain_total 0
while {[$block findBTerm "scan_in\[$chain_total\]"] ne "NULL"} {
    incr chain_total
}
set ingress_chains $::env(SCAN_INGRESS_CHAINS)
set core_chains [expr {$chain_total - $ingress_chains}]
if {$core_chains < 1} {
    utl::error FLW 114 "scan_in has $chain_total bits, too few for $ingress_chains ingress chains"
}
set chain_counts [list core_clk $core_chains ingress_clk $ingress_chains]
set chain_first [list core_clk 0 ingress_clk $core_chains]
set max_chain $::env(SCAN_MAX_CHAIN)
set reset_ports {core_rst_n ingress_rst_n}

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

# The clock port behind a pin, through buffers, inverters and clock gates.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq {}} {
            return ""
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return $object
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Through buffers and inverters only: the port or flop output that a D pin samples.
proc source_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq {}} {
            return {}
        }
        lassign $driver kind object
        if {$kind eq "port"} {
            return $driver
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list cell $inst]
        }
    }
    return {}
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY CLOCK
set domains {}
set clock_of {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFL} $master]} {
        utl::error FLW 110 "[$inst getName] is a falling-edge scan flop, which no chain takes"
    }
    if {![regexp {^SDFH} $master]} {
        continue
    }
    set port [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $chain_counts $port]} {
        utl::error FLW 111 "[$inst getName] is clocked from '$port', which has no chains"
    }
    dict lappend domains $port $inst
    dict set clock_of [$inst getName] $port
}

# A synchroniser's first stage samples a reset port or a flop of the other clock.
set first_stages {}
dict for {port flops} $domains {
    foreach inst $flops {
        lassign [source_of [$inst findITerm D]] kind object
        if {$kind eq "port" && $object in $reset_ports} {
            dict set first_stages [$inst getName] 1
        } elseif {$kind eq "cell" && [dict exists $clock_of [$object getName]] \
                && [dict get $clock_of [$object getName]] ne $port} {
            dict set first_stages [$inst getName] 1
        }
    }
}

# ORDER
# Each chain takes a strip of the die, west to east, climbs its west half and comes down its
# east half, so both ends lie near the south edge where the scan pins are.
proc by_x {a b} { expr {[lindex $a 1] - [lindex $b 1]} }
proc by_y {a b} { expr {[lindex $a 2] - [lindex $b 2]} }

set chains {}
set group_hops 0
set path_hops 0
dict for {port flops} $domains {
    set count [dict get $chain_counts $port]
    set placed [lmap inst $flops { concat [list $inst] [center_of $inst] }]
    set placed [lsort -command by_x $placed]
    set total [llength $placed]
    for {set c 0} {$c < $count} {incr c} {
        set strip [lrange $placed [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]]
        set down [lreverse [lsort -command by_y [lrange $strip $half end]]]
        set path [lmap entry [concat $up $down] { lindex $entry 0 }]

        # A hop between flops behind different clock gates sees the skew between their subtrees
        # and needs hold buffers in shift. The flops of one gate therefore follow each other, and
        # the gates take their places along the path by their median flop.
        set groups [dict create]
        set position 0
        foreach inst $path {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $position]
            incr position
        }
        set ranked {}
        dict for {clock_net members} $groups {
            lappend ranked [list [lindex $members [expr {[llength $members] / 2}] 1] $members]
        }
        set order {}
        foreach entry [lsort -integer -index 0 $ranked] {
            foreach member [lindex $entry 1] {
                lappend order [lindex $member 0]
            }
        }
        incr group_hops [expr {[dict size $groups] - 1}]
        foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
            if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
                incr path_hops
            }
        }

        # Never end on a synchroniser's first stage: swap it with the nearest earlier flop.
        for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
            if {![dict exists $first_stages [[lindex $order $k] getName]]} {
                break
            }
        }
        if {$k < 0} {
            utl::error FLW 112 "chain $c of $port holds only synchroniser first stages"
        }
        set last [expr {[llength $order] - 1}]
        set kept [lindex $order $k]
        lset order $k [lindex $order $last]
        lset order $last $kept

        dict set chains [expr {[dict get $chain_first $port] + $c}] $order
    }
}

# STITCH
proc net_of_output {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {index order} $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [net_of_output $block [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # The RTL ties each scan output low; that tie goes once the chain drives the port.
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }
    $scan_out connect $net

    set clock [dict get $clock_of [[lindex $order 0] getName]]
    puts $report "chain $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report

# A chain at the limit is left for the floorplan check to fail, so that the layout still comes out.
dict for {port flops} $domains {
    puts "scan stitch: $port [llength $flops] flops on [dict get $chain_counts $port] chains"
}
puts "scan stitch: $group_hops hops between clock-gate groups, against $path_hops in location order"
set lengths [lmap {index order} $chains { llength $order }]
puts "scan stitch: [dict size $chains] chains, [dict size $first_stages] synchroniser first stages,\
    lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
if {[tcl::mathfunc::max {*}$lengths] >= $max_chain} {
    utl::warn FLW 113 "the longest scan chain has [tcl::mathfunc::max {*}$lengths] flops, $max_chain or more"
}
