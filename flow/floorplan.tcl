source $::env(PROJECT_ROOT)/flow/scan_swap.tcl

# OUTLINE
# The flow's utilization method shapes the core and snaps it to rows afterwards. The die is
# sized here instead, from the scan netlist and the macros, so that the outline itself has the
# aspect ratio and the core holds whole rows and sites: CORE_UTILIZATION of the core, a die
# CORE_ASPECT_RATIO times as tall as it is wide, and CORE_MARGIN between die and core.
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
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
set margin $::env(CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# (aspect * h - 2m) (h - 2m) = core area, for the die height h
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Whole rows and sites keep the core from snapping away from the target.
set row_height 0.270
set site_width 0.054
set margin_x [expr {ceil($margin / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($margin / $row_height - 1e-6) * $row_height}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, %.1f%% used" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
