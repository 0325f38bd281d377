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

if {[llength $refused] > 0} {
    utl::error FLW 101 "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}

# CLOCK GATES
# Synthesis ties the test pin of its own gates low. Each one moves to scan_en, so that shift
# clocks every flop, and a tie cell left with nothing to drive goes.
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set ties {}
set moved 0
foreach inst $gates {
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $scan_en} {
        continue
    }
    $test_pin connect $scan_en
    incr moved
    if {$net ne "NULL"} {
        dict set ties [$net getName] $net
    }
}
dict for {name net} $ties {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    set tie_only [expr {[llength $drivers] > 0}]
    foreach inst $drivers {
        if {![regexp {^TIE} [[$inst getMaster] getName]]} {
            set tie_only 0
        }
    }
    if {!$tie_only || $loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

puts "scan swap: $swapped flops now scan flops, $moved of [llength $gates] clock gates moved to scan_en"
