source $::env(PROJECT_ROOT)/flow/scan_swap.tcl

# The flow's floorplan step sets no dont-use list, and its repair then sized 1,303 inverters down
# to the banned INVxp33.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/compact/outline.tcl
unset -nocomplain ::env(CORE_UTILIZATION)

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
puts [format "outline: cells %.0f um2, macros %.0f um2, %.1f%% of the core used" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
