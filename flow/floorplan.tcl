source $::env(PROJECT_ROOT)/flow/scan_swap.tcl

# OUTLINE
# The outline was fixed at the RTL freeze, from the netlist of the first freeze: 53% of the core
# with the macros counted, a die 1.6 times as wide as it is tall, and CORE_MARGIN between die and
# core, on whole rows and sites. That gives 684 rows of 5,524 sites and a die of 302.4 x 189.0 um
# (57,154 um2). A later netlist is laid out in the same outline, and its share is printed.
set row_height 0.270
set site_width 0.054
set core_rows 684
set core_sites 5524
set margin $::env(CORE_MARGIN)
set margin_x [expr {ceil($margin / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($margin / $row_height - 1e-6) * $row_height}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]

# CELL AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, %.1f%% used" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
