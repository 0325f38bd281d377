read_db $::env(CASE_DATABASE)

# The first context macro moves half its width onto the second.
set block [ord::get_db_block]
set context {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        dict set context [$inst getName] $inst
    }
}
set names [lsort -dictionary [dict keys $context]]
set moved [dict get $context [lindex $names 0]]
set box [[dict get $context [lindex $names 1]] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$box xMin] - [$box dx] / 2}] [$box yMin]
$moved setPlacementStatus FIRM

source $::env(PROJECT_ROOT)/flow/floorplan_checks.tcl
