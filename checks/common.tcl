# ============================================================================
# common.tcl  Common procedures of the design checks
# ============================================================================

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set ::check_results {}

proc record {passed name detail} {
    lappend ::check_results [list [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    puts [format "%-4s  %-36s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# A figure against a budget is printed but never fails the script.
proc report_figure {name detail} {
    puts [format "%-4s  %-36s %s" INFO $name $detail]
}

proc misses {items} {
    if {[llength $items] == 0} {
        return ""
    }
    set shown [join [lrange $items 0 4] {, }]
    if {[llength $items] > 5} {
        append shown " and [expr {[llength $items] - 5}] more"
    }
    return " ($shown)"
}

# The closing line counts checks, and any miss makes the exit status 1.
proc finish {script} {
    set failed 0
    foreach result $::check_results {
        if {[lindex $result 0] eq "FAIL"} {
            incr failed
        }
    }
    puts "$script: [llength $::check_results] checks, $failed missed"
    exit [expr {$failed == 0 && [llength $::check_results] > 0 ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Names and units
# ----------------------------------------------------------------------------

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc raw_name {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plain_name [$inst getName]] eq $name} {
            return [$inst getName]
        }
    }
    return $name
}

proc plain_macro {inst} {
    return [regsub {\.u_macro$} [plain_name [$inst getName]] {}]
}

# Fill and decaps count neither as cells nor in the utilization.
proc is_fill {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}
                  || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc is_tap {master} {
    return [expr {[$master getType] in {CORE_WELLTAP ENDCAP} || [regexp {^TAPCELL} [$master getName]]}]
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

proc read_design_def {def_file} {
    if {![file exists $def_file]} {
        puts [format "%-4s  %-36s %s" FAIL input "$def_file is missing"]
        exit 1
    }
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_def $def_file
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# A clock pin is traced up through repeaters and clock gates to the tree
# root, which names the domain, or to a clock port.
proc clock_root {iterm} {
    if {$iterm eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return [plain_name [$bterm getName]]
            }
            return ""
        }
        set inst [$driver getInst]
        set name [plain_name [$inst getName]]
        if {$name eq "u_clock_mux.u_pix_root"} {
            return clk_pix
        }
        if {$name eq "u_clock_mux.u_ring_root"} {
            return clk_ring
        }
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[repeater_input $inst] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs and scan output ports that a net reaches through repeaters
proc scan_successors {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [plain_name [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[is_repeater $inst]} {
                lappend pending [[repeater_output $inst] getNet]
            }
        }
    }
    return $found
}

# A first synchronizer stage is the capture register of a synchronizer
# wrapper, or any register that takes its D through repeaters alone from a
# register of another domain or from an asynchronous input.
proc is_first_stage {inst} {
    if {$inst eq "NULL"} {
        return 0
    }
    if {[regexp {\.capture(\[[0-9]+\])?(\$|$)} [plain_name [$inst getName]]]} {
        return 1
    }
    set domain [clock_root [$inst findITerm CLK]]
    set net    [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[plain_name [$bterm getName]] in {rst_pix_n rst_ring_n clk_sel}} {
                    return 1
                }
            }
            return 0
        }
        set source [$driver getInst]
        if {[[$source getMaster] isSequential]} {
            return [expr {[clock_root [$source findITerm CLK]] ne $domain}]
        }
        if {![is_repeater $source]} {
            return 0
        }
        set net [[repeater_input $source] getNet]
    }
    return 0
}
