# ============================================================================
# netlist.tcl  Stage netlist without scan outputs for equivalence
# ============================================================================

read_db $env(EQUIV_DATABASE)

# The reference has no scan outputs, so the copy drops them too. Scan
# inputs stay, and the job holds scan_en and scan_mode low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# Taps have no function and no timing view
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $env(EQUIV_NETLIST)
