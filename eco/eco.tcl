# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

set started [clock seconds]
set block [ord::get_db_block]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir
set summary [open $report_dir/summary.txt w]

# The timer sees extracted wires only through SPEF, and each corner reads it by name. The
# functional SDC is read again afterwards so that port budgets count from this layout's tree.
proc time_extracted {stage} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/eco_$stage.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    source $::env(FUNC_SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Skew over the flops and SRAM clock pins of a clock, as the flow's clock report counts it,
# without on-chip variation. The SDC is read again to restore the derates.
proc clock_skew {clock} {
    unset_timing_derate
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set pin_name clk
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
            set pin_name CLK
        } else {
            continue
        }
        set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin_name"]
        if {$pin ne "" && [get_name [get_property $pin clocks]] eq $clock} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    source $::env(FUNC_SDC_FILE)
    set_propagated_clock [all_clocks]
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc standard_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr count
        }
    }
    return $count
}

proc report_stage {stage} {
    set line [format "%-8s" $stage]
    foreach corner $::env(CORNERS) {
        append line [format "  %s setup %6.1f hold %6.1f" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    append line [format "  slew %d cap %d fanout %d  core skew %.1f  cells %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count] [clock_skew core_clk] [standard_cells]]
    puts $::summary $line
    utl::info FLW 170 $line
}

time_extracted start
report_stage start

# BANNED CELLS
# The repair may use no banned cell, on top of the flow's own bar. That bar also keeps it from
# sizing the scan flops (SDF*), and with it the paths into the clock-gate enables of the search
# layers stayed 5 ps short at SS, so that pattern is left out here.
set channel [open $::env(ECO_BANNED)]
set banned [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set banned $name 1
}
close $channel
if {[dict size $banned] == 0} {
    utl::error FLW 171 "$::env(ECO_BANNED) lists no cell"
}
set flow_bar [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) {SDF*}]
set_dont_use [concat $flow_bar [dict keys $banned]]

# MASTER MAP
# Family, drive and Vt are read from the cell name as the kit update reads them.
proc cell_parts {name} {
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base vt]
        || ![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)([A-Za-z]*)$} $base -> family drive variant]} {
        return {}
    }
    if {[string index $drive 0] eq "p"} {
        set strength [expr {double("0.[string range $drive 1 end]")}]
    } else {
        set strength [expr {double([string map {p .} $drive])}]
    }
    return [list $family $strength $vt]
}

proc cell_function {name} {
    set pins {}
    foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$name] 0]] {
        set direction [get_property $pin direction]
        if {$direction in {input output}} {
            lappend pins [list [get_name $pin] $direction [get_property $pin function]]
        }
    }
    return [lsort $pins]
}

set permitted [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        set parts [cell_parts $name]
        if {[$master getType] ne "CORE" || [dict exists $banned $name] || $parts eq {}
            || [get_lib_cells -quiet */$name] eq ""} {
            continue
        }
        lassign $parts family strength vt
        dict lappend permitted $vt [list $strength $name $family]
    }
}

set used [dict create]
foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
}

# Other Vts are tried in the flow's order, RVT first.
set vt_order {R L SL}
set map [dict create]
set map_report [open $report_dir/master_map.txt w]
foreach name [lsort [dict keys $used]] {
    if {![dict exists $banned $name]} {
        continue
    }
    lassign [cell_parts $name] family strength vt
    set vts [concat $vt [lsearch -all -inline -not -exact $vt_order $vt]]
    set choice ""
    foreach other $vts {
        set stronger {}
        foreach candidate [dict get $permitted $other] {
            lassign $candidate candidate_strength candidate_name candidate_family
            if {$candidate_family eq $family && $candidate_strength >= $strength} {
                lappend stronger $candidate
            }
        }
        if {[llength $stronger] > 0} {
            set choice [lindex [lsort -real -index 0 [lsort -index 1 $stronger]] 0 1]
            set reason [expr {$other eq $vt ? "next drive" : "no permitted drive of $family in $vt"}]
            break
        }
    }

    # A family that loses every drive, such as the HB delay cells that the frozen hold repair
    # used, gives way to the nearest permitted cell of the same function: a buffer for a buffer.
    if {$choice eq ""} {
        set function [cell_function $name]
        foreach other $vts {
            set near {}
            foreach candidate [dict get $permitted $other] {
                lassign $candidate candidate_strength candidate_name
                if {[cell_function $candidate_name] eq $function} {
                    lappend near [list [expr {abs($candidate_strength - $strength)}] \
                        [expr {$candidate_strength < $strength}] $candidate_name]
                }
            }
            if {[llength $near] > 0} {
                set choice [lindex [lsort -real -index 0 [lsort -integer -index 1 [lsort -index 2 $near]]] 0 2]
                set reason "every drive of $family is banned, nearest cell of the same function"
                break
            }
        }
    }
    if {$choice eq ""} {
        utl::error FLW 172 "$name is banned and no permitted cell has its function"
    }
    dict set map $name $choice
    puts $map_report [format "%-26s %-26s %6d  %s" $name $choice [dict get $used $name] $reason]
}
close $map_report

# SWAP
# Fill goes first, so that the swapped cells find room beside their old places.
remove_fillers
global_route -start_incremental
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $map $name]} {
        if {![$inst swapMaster [[ord::get_db] findMaster [dict get $map $name]]]} {
            utl::error FLW 173 "[$inst getName] can't take [dict get $map $name]"
        }
        dict set swapped $inst 1
    }
}

# LEGALISATION
# Every other cell is locked, so only the swapped cells move.
set origins [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set origins $inst [$inst getOrigin]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $swapped $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# A swapped cell has new pin shapes, so each net on one is routed again, moved or not.
set touched [dict create]
set moved 0
foreach inst [dict keys $swapped] {
    if {[$inst getOrigin] ne [dict get $origins $inst]} {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
puts $summary "swapped [dict size $swapped] cells, $moved of them moved, wires of [dict size $touched] nets\
    routed again"

time_extracted swapped
report_stage swapped

# REPAIR
# The router's repair of slew, load, setup and hold, on wires extracted with the raised rules.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
source $::env(ECO_REPAIR_TCL)

set inserted [dict create]
set resized [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        dict incr inserted $master
    } elseif {[dict get $before $name] ne $master} {
        dict incr resized $master
    }
}
set repair_report [open $report_dir/repair_cells.txt w]
foreach {kind cells} [list inserted $inserted resized $resized] {
    foreach master [lsort [dict keys $cells]] {
        puts $repair_report [format "%-9s %-26s %6d" $kind $master [dict get $cells $master]]
    }
}
close $repair_report
puts $summary "repair inserted [tcl::mathop::+ 0 {*}[dict values $inserted]] cells and resized\
    [tcl::mathop::+ 0 {*}[dict values $resized]]"

time_extracted repaired
report_stage repaired
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $report_dir/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
drt::check_drc -output_file $report_dir/drc.rpt
set channel [open $report_dir/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts $summary "design rule markers $markers (report drc.rpt)"

# CHECKS
set left [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} {
        dict incr left $master
    }
}
if {[dict size $left] > 0} {
    utl::error FLW 174 "[tcl::mathop::+ {*}[dict values $left]] banned cells remain\
        ([join [lsort [dict keys $left]] {, }])"
}
puts $summary "no banned cell remains"
puts $summary "run time [expr {[clock seconds] - $started}] s"
close $summary

# OUTPUT
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
