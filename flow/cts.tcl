# ============================================================================
# cts.tcl  Clock trees, timing repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage_corners 3_2_detail_place {SS FF}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
keep_clock_cells

set block      [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, balanced apart from the
# registers, so the SRAM clock pins leave the net for the build and join
# register leaves next to them afterwards. The cursor buffer's own gate
# leaves in its place and keeps the short net to the macro.
set srams {}
set sram_taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm $sram_clock_pin]
        set driver [[$pin getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match $sram_gate_cells [[$driver getInst] getName]]} {
            set pin [[$driver getInst] findITerm CLK]
        }
        lappend srams $inst
        lappend sram_taps $pin
        set kept [[$pin getInst] isDoNotTouch]
        [$pin getInst] setDoNotTouch 0
        $pin disconnect
        [$pin getInst] setDoNotTouch $kept
    }
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The source pins feed the glitch-free mux's own flops besides the root cells.
# The builder would delay those flops to the depth of the pixel tree and move
# each enable late into its clock's low phase, so the source nets are left
# out and get one buffer each afterwards.
set_cts_config -skip_nets {clk_hi clk_vid clk_scan}

# One clk_pix tree from the glitch-free mux and one clk_ring tree from the
# ring root. Both roots and the eight clk_pix gates stand in the middle of the
# logic band and keep their cells, so each gate's subtree is balanced against
# the ungated sinks. The ring gates stand at their loads.
clock_tree_synthesis \
    -buf_list  $clock_cells \
    -root_buf  $clock_root_cell \
    -max_skew  $clock_max_skew \
    -max_slew  $clock_max_slew

# Source pins
# One buffer on each source pin's net drives the root cells and the mux
# flops' inverters, so no source reaches its loads unbuffered. clk_sel, under
# case analysis in both functional modes, is passed over by the placement's
# port buffering and gets its buffer here too.
foreach {net_name buffer_name} {clk_hi clkbuf_source_hi clk_vid clkbuf_source_vid clk_scan clkbuf_source_scan} {
    set_dont_touch [insert_buffer -buffer_cell $clock_source_cell -net $net_name \
        -buffer_name $buffer_name -net_name ${net_name}_buffered]
}
set_dont_touch [insert_buffer -buffer_cell $clock_select_cell -net clk_sel \
    -buffer_name buf_select -net_name clk_sel_buffered]

# rst_pix_n reaches the mux's named cells directly, and the placement's slew
# repair can leave one of them on the port's net beside its buffer, so the
# pin gets a buffer of its own here as well.
set_dont_touch [insert_buffer -buffer_cell $clock_select_cell -net rst_pix_n \
    -buffer_name buf_pixel_reset -net_name rst_pix_n_buffered]

# ----------------------------------------------------------------------------
# SRAM clock pins back on the tree
# ----------------------------------------------------------------------------

# A leaf is a tree net that clocks registers, clock gates aside. It is
# ungated when the buffers above it lead straight to the pixel root cell.
proc tree_top {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst getFirstInput] getNet]
    }
}

proc ungated_pixel_leaves {root_name} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_* [$net getName]]} {
            continue
        }
        set clocks_registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                set clocks_registers 1
                break
            }
        }
        if {!$clocks_registers} {
            continue
        }
        # The mux flops' own nets lead back to a source port.
        set top [tree_top $net]
        if {$top ne "NULL" && [$top getName] eq $root_name} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc distance {iterm_a iterm_b} {
    lassign [$iterm_a getAvgXY] found xa ya
    lassign [$iterm_b getAvgXY] found xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Buffers between the pixel root cell and a net's driver
proc tree_depth {net} {
    set depth 0
    while {1} {
        set inst [[$net getFirstOutput] getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return $depth
        }
        incr depth
        set net [[$inst getFirstInput] getNet]
    }
}

# Each SRAM clock pin gets a leaf buffer of its own, beside the pin and fed
# from the tree at depth sram_clock_depth, on the path to the nearest
# ungated leaf. The pin is then clocked one or two levels ahead of the
# registers around it, which adds to hold at its inputs, where the macro
# asks for 50 ps at every corner, and to setup after its reads.
set leaves [ungated_pixel_leaves [lindex [split $pixel_root_pin /] 0]]
puts "cts: [llength $leaves] ungated leaves of the pixel tree"
foreach inst $srams pin $sram_taps {
    set best    ""
    set nearest 1e12
    foreach leaf $leaves {
        set gap [distance $pin [$leaf getFirstOutput]]
        if {$gap < $nearest} {
            set nearest $gap
            set best    $leaf
        }
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent      [[$leaf_driver getFirstInput] getNet]
    set depth       $sram_clock_depth
    if {[string match $sram_gate_cells [[$pin getInst] getName]]} {
        set depth $sram_gate_clock_depth
    }
    while {[tree_depth $parent] > $depth} {
        set parent [[[[$parent getFirstOutput] getInst] getFirstInput] getNet]
    }
    set kept [[$pin getInst] isDoNotTouch]
    [$pin getInst] setDoNotTouch 0
    $pin connect $parent
    lassign [$pin getAvgXY] found x y
    set name [string map {. _} [$inst getName]]
    insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] \
        -load_pins [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
        -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    [$pin getInst] setDoNotTouch $kept
    puts [format "cts: %s through %s beside %s, fed from %s" [$inst getName] [[$pin getInst] getName] \
        [$best getName] [$parent getName]]
}

close_stage 4_1_tree

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_clock_tree -max_skew $clock_max_skew -max_slew $clock_max_slew
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ring tree delay
# ----------------------------------------------------------------------------

# In scan capture clk_scan drives both trees, and the copies from the ring
# side to the pixel side become paths of one clock. The ring tree is much
# smaller than the pixel tree and arrives earlier, so buffers at its root
# move its mean arrival to a set lag behind the pixel tree's. About 2,300
# copies run from the ring side to the pixel side against a few synchronizer
# captures back, which is why the ring side is set late rather than equal.
# The functional modes do not see the delay, because the ring ports are timed
# at the ring registers' mean arrival and the crossings are bounded without
# clock latency.
proc mean_clock_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

set ring_root [get_pins u_clock_mux.u_ring_root/Y]
lassign [[$block findInst u_clock_mux.u_ring_root] getLocation] root_x root_y
for {set index 0} {$index < $ring_delay_limit} {incr index} {
    set lead [expr {[mean_clock_arrival clk_pix] - [mean_clock_arrival clk_ring]}]
    puts [format "cts: ring tree leads the pixel tree by %.1f ps at SS" $lead]
    if {$lead < -$ring_delay_lag} {
        break
    }
    set loads [get_pins -of_objects [get_nets -of_objects $ring_root] -filter "direction == input"]
    insert_buffer -buffer_cell $ring_delay_cell -load_pins $loads \
        -buffer_name clkbuf_ring_delay_$index -net_name clknet_ring_delay_$index \
        -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# An SRAM tapped above a slow branch of the tree can lead every register by
# more than the skew target allows, since the target counts the SRAM clock
# pins. Such a pin gets delay buffers on its own net, one at a time, until it
# leads the mean register arrival at SS by no more than sram_clock_lead.
foreach pin [get_pins *u_macro/$sram_clock_pin] {
    set name     [string map {. _ / _} [get_full_name $pin]]
    set location [[$block findITerm [get_full_name $pin]] getAvgXY]
    for {set index 0} {$index < $sram_delay_limit} {incr index} {
        set lead [expr {[mean_clock_arrival clk_pix] - [get_property $pin arrival_max_rise]}]
        puts [format "cts: %s leads the registers by %.1f ps at SS" [get_full_name $pin] $lead]
        if {$lead <= $sram_clock_lead} {
            break
        }
        insert_buffer -buffer_cell $sram_delay_cell -load_pins $pin \
            -buffer_name clkbuf_sram_delay_${name}_$index -net_name clknet_sram_delay_${name}_$index \
            -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]]
        estimate_parasitics -placement
    }
    set lead [expr {[mean_clock_arrival clk_pix] - [get_property $pin arrival_max_rise]}]
    if {$lead > $sram_clock_lead} {
        error [format "cts: %s still leads the registers by %.1f ps at SS after %d delay buffers" \
            [get_full_name $pin] $lead $sram_delay_limit]
    }
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source $flow_dir/scan.tcl
restitch_scan_chains $build_dir/scan_chains_place.tsv $build_dir/scan_chains.tsv
estimate_parasitics -placement

proc report_tree {stage} {
    set file $::report_dir/${stage}_clocks.rpt
    set channel [open $file w]
    close $channel
    foreach corner {SS FF} {
        report_clock_latency -corner $corner -clocks {clk_pix clk_ring} >> $file
        report_clock_skew    -corner $corner -clocks {clk_pix clk_ring} >> $file
    }
}

# Clock arrival at each SRAM pin against the registers' range
proc report_sram_clocks {stage} {
    set channel [open $::report_dir/${stage}_sram_clocks.rpt w]
    foreach pin [get_pins *u_macro/$::sram_clock_pin] {
        puts $channel [format "%-32s late %6.1f  early %6.1f" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    close $channel
}


report_tree         cts_tree
report_sram_clocks  cts_tree
report_stage        cts_tree

close_stage 4_2_tree_timed

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design

repair_timing -setup -setup_margin $setup_margin
close_stage 4_3_setup_repaired

repair_hold tree_hold

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_tree         cts
report_sram_clocks  cts
report_stage        cts
report_cell_usage -verbose > $report_dir/cts_cells.rpt
report_design_area

close_stage 4_cts
