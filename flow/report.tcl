# ============================================================================
# report.tcl  Final timing of one mode at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode   $env(REPORT_MODE)
set corner $env(REPORT_CORNER)

# One corner and one mode a session, as sign-off reads them.
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
set sdc_file constraints/ovl_$mode.sdc
read_constraints
read_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set report_dir $build_dir/reports
set stem       $report_dir/final_${mode}_$corner

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > ${stem}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators                          > ${stem}_limits.rpt

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clocks [expr {$mode eq "shift" ? "clk_scan" : "clk_pix clk_ring"}]
report_clock_latency -clocks $clocks > ${stem}_clocks.rpt
report_clock_skew    -clocks $clocks >> ${stem}_clocks.rpt

# Clock pin arrivals of the SRAMs and of the port registers, and the slew at
# every register clock pin
# Port registers are found through the port buffers, hold buffers and the
# inverters behind the scan flops.
proc registers_behind {net direction} {
    set found {}
    if {$direction eq "in"} {
        set iterms [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]]
    } else {
        set iterms [list [$net getFirstOutput]]
    }
    foreach iterm $iterms {
        if {$iterm eq "NULL"} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
            set next [expr {$direction eq "in" ? [[$inst getFirstOutput] getNet] : [[$inst getFirstInput] getNet]}]
            lappend found {*}[registers_behind $next $direction]
        }
    }
    return $found
}

set block     [ord::get_db_block]
set registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(in_|cur_)} $name]} {
        lappend registers {*}[registers_behind [$bterm getNet] in]
    } elseif {[regexp {^out_} $name]} {
        lappend registers {*}[registers_behind [$bterm getNet] out]
    }
}
set port_register {}
foreach inst $registers {
    dict set port_register [string map {\\ {}} [$inst getName]] 1
}

# Names with brackets are matched here rather than by a pattern.
set arrivals   {}
set worst_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock]} {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    if {[dict exists $port_register [file dirname [get_full_name $pin]]]} {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        } else {
            puts "report: no clock arrival at [get_full_name $pin] ($arrival)"
        }
    }
}

set count [llength $arrivals]
set mean  [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
set spread 0.0
foreach arrival $arrivals {
    set spread [expr {max($spread, abs($arrival - $mean))}]
}

set channel [open ${stem}_summary.rpt w]
puts $channel [format "mode %s corner %s" $mode $corner]
puts $channel [format "setup WNS %8.1f ps  TNS %10.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $channel [format "hold  WNS %8.1f ps  TNS %10.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
puts $channel [format "port registers %d, clock arrival mean %.1f ps, largest offset %.1f ps" $count $mean $spread]
puts $channel [format "largest register clock slew %.1f ps" $worst_slew]
foreach pin [get_pins *u_macro/$sram_clock_pin] {
    puts $channel [format "%-32s clock arrival %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $channel
