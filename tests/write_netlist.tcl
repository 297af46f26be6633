# ============================================================================
# write_netlist.tcl  Netlist for simulation from the routed database
# ============================================================================

read_db $env(NETLIST_DB)

# Masters with supply pins alone (taps, fill) have no simulation model.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $env(NETLIST_FILE)
