# Every flop becomes its scan twin of the same drive and Vt. SE joins scan_en at once, and SI
# stays open until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge suffix]} {
        if {[regexp {^DFF} $master_name]} {
            lappend refused "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster "SDF${edge}${suffix}"]
    if {$scan_master eq "NULL"} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }

    # The scan flop has two pins more than the plain one, so the cell is rebuilt under its own name.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}

puts "scan swap: $swapped flops now scan flops"
if {[llength $refused] > 0} {
    utl::error FLW 101 "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}
