# Netlist for the equivalence check

source [file join [file dirname [info script]] common.tcl]
load_stage $::env(EQUIV_STAGE)

# Drop the scan outputs
# The RTL ties scan_out low while the layout drives it from the chains, so the comparison
# leaves these ports out and holds scan_en low.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}

write_verilog $::env(EQUIV_NETLIST)
