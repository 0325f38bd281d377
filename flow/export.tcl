read_db $::env(DATABASE)
write_def $::env(DEF)
if {[info exists ::env(NETLIST)]} {
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
}

# The equivalence proof compares the functional ports, so its copy has no scan outputs.
if {[info exists ::env(PROOF_NETLIST)]} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PROOF_NETLIST)
}
