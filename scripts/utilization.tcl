# The start is release 1.0's 53%, or the figure that a derivative's fixed outline implies.
set target 53.0
if {[info exists ::env(UTILIZATION_TARGET)]} {
    set target $::env(UTILIZATION_TARGET)
}
set tolerance 1.0
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}

# Cells and macros over the core, in um2. Tap, fill and decap cells hold no logic and are left
# out, as the floorplan's sizing leaves them out.
proc utilization_of {def} {
    if {![file readable $def]} {
        puts "utilization: FAIL, cannot read $def"
        exit 1
    }
    set chip [[ord::get_db] getChip]
    if {$chip ne "NULL"} {
        odb::dbChip_destroy $chip
    }
    read_def $def
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] / $unit * [$core dy] / $unit}]

    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    if {$core_area <= 0 || $count == 0} {
        puts "utilization: FAIL, $def has no core or no standard cells"
        exit 1
    }
    set percent [expr {100.0 * ($cells + $macros) / $core_area}]
    puts [format "utilization: %s: %.2f%% (%d cells %.1f um2, macros %.1f um2, core %.2f x %.2f um)" \
        $def $percent $count $cells $macros [expr {[$core dx] / $unit}] [expr {[$core dy] / $unit}]]
    return $percent
}

set start [utilization_of $::env(START_DEF)]
set layout [utilization_of $::env(LAYOUT_DEF)]

set verdict [expr {abs($start - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "utilization: %s %.1f%% at the floorplan (target %.0f%%, within %.0f point), %.1f%% in the layout" \
    $verdict $start $target $tolerance $layout]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
