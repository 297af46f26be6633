# ============================================================================
# capture.tcl  Hold repair of scan capture after the clock tree
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# In capture clk_scan clocks both trees, so the copies from the ring side to
# the pixel side become paths of one clock. The functional modes leave them
# without hold checks, and the ring tree arrives earlier than the pixel tree,
# so they are repaired here in a session of their own with the capture
# constraints. The margin allows for the change from placement estimates to
# routed parasitics.
set ::clock_tree_built 1
set sdc_file constraints/ovl_capture.sdc
open_stage_corners 4_cts {SS FF}

set_dont_use $dont_use_cells
keep_clock_cells

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Registers of each tree
# ----------------------------------------------------------------------------

# Registers and macros that a root cell clocks, through the tree's buffers,
# inverters and clock gates
proc tree_sinks {root_name} {
    set sinks   {}
    set pending {}
    foreach iterm [[[ord::get_db_block] findInst $root_name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend sinks [$inst getName]
            }
        }
    }
    return $sinks
}

# Paths inside one tree are repaired and signed off in the modes hi, lo and
# shift, where the same tree clocks both ends. Only the copies between the
# trees become paths of one clock in capture, so the repair here leaves the
# rest alone.
set ring_sinks  [tree_sinks u_clock_mux.u_ring_root]
set pixel_sinks [tree_sinks u_clock_mux.u_pix_root]
puts "capture: [llength $ring_sinks] ring tree sinks, [llength $pixel_sinks] pixel tree sinks"
if {[llength $ring_sinks] < 100 || [llength $pixel_sinks] < 1000} {
    error "capture: tree sinks not found"
}
set_false_path -hold -from [get_cells $ring_sinks]  -to [get_cells $ring_sinks]
set_false_path -hold -from [get_cells $pixel_sinks] -to [get_cells $pixel_sinks]

estimate_parasitics -placement
report_stage capture_before

repair_timing -hold -hold_margin $capture_margin {*}[step_options capture_hold]

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage capture

close_stage 4_4_capture
