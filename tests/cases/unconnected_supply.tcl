read_db $::env(CASE_DATABASE)

# The supply straps and vias over the first context macro are taken away, so its pins float.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        break
    }
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            set over [expr {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin]
                && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]}]
            if {$over && ([$shape isVia] || [[$shape getTechLayer] getName] in {M4 M5})} {
                odb::dbSBox_destroy $shape
            }
        }
    }
}

source $::env(PROJECT_ROOT)/flow/floorplan_checks.tcl
