# ============================================================================
# vt.tcl  Data-path SLVT cells back to LVT on the routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 5_route

set block      [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# The routing stage's extraction is read back, because extracting here
# would drop the router's patches from the database written at the end.
read_spef $build_dir/5_route.spef

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Every cell from the clock ports and the mux's cells down through repeaters
# and gates to the sinks stays SLVT, because an LVT tree breaks the
# insertion limit.
set clock_cells [dict create]
set pending {}
foreach port {clk_hi clk_vid clk_ring clk_scan} {
    lappend pending [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
    if {[string match $clock_root_cells [$inst getName]]} {
        dict set clock_cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
}
while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [dict exists $clock_cells [$inst getName]]} {
            continue
        }
        if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            dict set clock_cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
puts "vt: [dict size $clock_cells] clock network cells kept"

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Fill and decap cells have no timing and all go to LVT. A logic cell is a
# candidate when its LVT twin exists.
proc lvt_twin {master_name} {
    if {![regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin]} {
        return ""
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# Pin slacks come in the constraints' unit, ps.
proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin   [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}

set fill_swaps  0
set candidates  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin   [lvt_twin $master]
    if {$twin eq "" || [dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch]} {
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $master]} {
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr fill_swaps
        continue
    }
    lappend candidates $inst
}
puts "vt: $fill_swaps fill and decap cells to LVT, [llength $candidates] logic candidates"

# ----------------------------------------------------------------------------
# Swaps by slack
# ----------------------------------------------------------------------------

# Cells are swapped in rounds from the most slack down. After each round,
# every swapped cell whose output slack fell below the floor goes back to
# SLVT for good, until none is left there.
set start_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set floor     [expr {min($vt_floor, $start_wns)}]
puts [format "vt: setup WNS %.1f ps before, floor %.1f ps" $start_wns $floor]

set swapped   {}
set remaining $candidates
foreach threshold $vt_thresholds {
    set left  {}
    set count 0
    foreach inst $remaining {
        if {[output_slack $inst] > $threshold} {
            set master [[$inst getMaster] getName]
            replace_cell [$inst getName] [lvt_twin $master]
            lappend swapped [list $inst $master]
            incr count
        } else {
            lappend left $inst
        }
    }
    set remaining $left

    set reverted 0
    while {1} {
        set kept {}
        set back 0
        foreach item $swapped {
            lassign $item inst master
            if {[output_slack $inst] < $floor} {
                replace_cell [$inst getName] $master
                incr back
            } else {
                lappend kept $item
            }
        }
        set swapped $kept
        incr reverted $back
        if {$back == 0} {
            break
        }
    }
    puts [format "vt: above %3d ps, %5d to LVT, %4d back, %5d LVT in all, setup WNS %.1f ps" \
        $threshold $count $reverted [llength $swapped] [expr {1e12 * [sta::worst_slack_cmd max]}]]
}

# Slew and capacitance limits
# A swapped cell that drives a net with a new slew or capacitance miss goes
# back to SLVT.
proc limit_drivers {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::teeStringEnd]
    set drivers [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)/(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+} $line -> inst_name pin_name]} {
            set inst [[ord::get_db_block] findInst [string map {\\ {}} $inst_name]]
            if {$inst eq "NULL"} {
                continue
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                dict set drivers [[$driver getInst] getName] 1
            }
        }
    }
    return $drivers
}
set drivers [limit_drivers]
set back 0
foreach item $swapped {
    lassign $item inst master
    if {[dict exists $drivers [$inst getName]]} {
        replace_cell [$inst getName] $master
        incr back
    }
}
puts "vt: $back cells back to SLVT for slew or capacitance"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set slvt 0
set logic 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [[$inst getMaster] isBlock]} {
        continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
puts [format "vt: %d of %d cells SLVT (%.1f%%), setup WNS %.1f ps" $slvt $logic \
    [expr {100.0 * $slvt / $logic}] [expr {1e12 * [sta::worst_slack_cmd max]}]]
report_stage vt

close_stage 5_2_vt
