# ============================================================================
# floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization    52.0
set utilization_window     1.0
set target_aspect          2.5
set aspect_tolerance       0.01
set curve_master           fakeram_256x128
set cursor_master          fakeram7_64x256
set curve_row              {u_p0_eotf_r u_p0_eotf_g u_p0_eotf_b
                            u_p1_eotf_r u_p1_eotf_g u_p1_eotf_b
                            u_oetf_r    u_oetf_g    u_oetf_b}
set cursor_buffer          u_cursor_buffer
set macro_orientations     {R0 MY}
set corner_tolerance       1.0
set pixel_chain_count      12
set ring_chain_count       4
set chain_spread           0.10
set non_scan_flops         {u_clock_mux.u_hi_sync u_clock_mux.u_hi_enable
                            u_clock_mux.u_lo_sync u_clock_mux.u_lo_enable}
set top_signal_layer       7
set settings_expected      [dict create \
    core_utilization [expr {$target_utilization / 100.0}] \
    core_aspect      $target_aspect \
    pixel_chains     $pixel_chain_count \
    ring_chains      $ring_chain_count \
    curve_order      $curve_row \
    cursor_instance  $cursor_buffer]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set def_file [expr {[info exists env(DEF_FILE)] ? $env(DEF_FILE) : "$build_dir/3_2_detail_place.def"}]
read_design_def $def_file

set block       [ord::get_db_block]
set die         [$block getDieArea]
set core        [$block getCoreArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set core_area   [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

dict for {name value} $settings_expected {
    set actual [set $name]
    if {[string is double -strict $value]} {
        set equal [expr {[string is double -strict $actual] && abs($actual - $value) < 1e-9}]
    } else {
        set equal [expr {[join $actual] eq [join $value]}]
    }
    record $equal settings_$name "[join $actual] (target [join $value])"
}

foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    set levels [regexp -all -inline {[0-9]+} $range]
    set inside [expr {[llength $levels] == 2
                      && [lindex $levels 0] >= 1 && [lindex $levels 1] <= $top_signal_layer}]
    record $inside settings_$name "$range (target within M1-M$top_signal_layer)"
}

foreach {name layers} [list horizontal_pin_layers $horizontal_pin_layers vertical_pin_layers $vertical_pin_layers] {
    set inside 1
    foreach layer $layers {
        if {![regexp {^M([0-9]+)$} $layer -> level] || $level > $top_signal_layer} {
            set inside 0
        }
    }
    record $inside settings_$name "$layers (target at or below M$top_signal_layer)"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set aspect [expr {$die_width / $die_height}]
record [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] outline_aspect \
    [format "die %.3f x %.3f um, %.3f:1 west to east (target %.1f:1)" \
        $die_width $die_height $aspect $target_aspect]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The outline was sized from the synthesized cells and the macros. Scan flops
# count at the area of the flops they replaced, and the buffers of placement,
# taps and fill are left out, so the start can be seen in the placed design.
set placed_area 0.0
set start_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} {
        continue
    }
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$inst getSourceType] eq "TIMING" || [is_tap $master]} {
        continue
    }
    if {[regexp {^SDFH(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} {
        set twin [[ord::get_db] findMaster DFFHQN$suffix]
        if {$twin ne "NULL"} {
            set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        }
    }
    set start_area [expr {$start_area + $area}]
}
set start_utilization  [expr {100.0 * $start_area / $core_area}]
set placed_utilization [expr {100.0 * $placed_area / $core_area}]
record [expr {abs($start_utilization - $target_utilization) <= $utilization_window}] utilization_start \
    [format "%.1f%% of %.0f um2 core (target %.0f +- %.0f%%)" \
        $start_utilization $core_area $target_utilization $utilization_window]
record 1 utilization_placed [format "%.1f%% with taps and added buffers (reported)" $placed_utilization]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macro_of {master_name instance_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name
            && [string first "$instance_name." [plain_name [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    return $found
}

proc orientation {inst} {
    return [dict get {R0 R0 MY MY MX MX R180 R180 R90 R90 R270 R270 MYR90 MYR90 MXR90 MXR90} [$inst getOrient]]
}

# The pin edge is the side of the macro nearest the mean of its signal pins.
proc pin_edge {inst} {
    set box   [$inst getBBox]
    set total 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin   [$iterm getBBox]
        set total [expr {$total + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    set mean [expr {$total / max($count, 1)}]
    return [expr {$mean < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set curve_macros {}
set curve_found  1
foreach name $curve_row {
    set insts [macro_of $curve_master $name]
    if {[llength $insts] != 1} {
        set curve_found 0
        record 0 macro_$name "[llength $insts] instances of $curve_master found"
        continue
    }
    lappend curve_macros [lindex $insts 0]
}
set cursor_insts [macro_of $cursor_master $cursor_buffer]
set macro_count  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
record [expr {$curve_found && [llength $cursor_insts] == 1 && $macro_count == 10}] macro_count \
    "$macro_count macros, [llength $curve_macros] curve SRAMs, [llength $cursor_insts] cursor buffer (target 9 and 1)"

# Orientation
foreach inst [concat $curve_macros $cursor_insts] {
    set orient [orientation $inst]
    record [expr {$orient in $macro_orientations}] orientation_[plain_macro $inst] \
        "$orient (target one of $macro_orientations)"
}

# One row along the south edge, in pipeline order from west to east
if {$curve_found} {
    set bottoms {}
    set in_order 1
    set previous_right -1e9
    foreach inst $curve_macros {
        set box [$inst getBBox]
        lappend bottoms [microns [$box yMin]]
        if {[microns [$box xMin]] < $previous_right} {
            set in_order 0
        }
        set previous_right [microns [$box xMax]]
    }
    set lowest  [tcl::mathfunc::min {*}$bottoms]
    set highest [tcl::mathfunc::max {*}$bottoms]
    record [expr {$highest - $lowest < 0.01 && abs($lowest - $core_bottom) <= $corner_tolerance}] curve_row_south \
        [format "bottoms %.3f to %.3f um, core bottom %.3f um" $lowest $highest $core_bottom]
    set placed_order {}
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $curve_macros] {
        lappend placed_order [plain_macro $inst]
    }
    record $in_order curve_row_order "west to east [join $placed_order {, }]"
}

# Cursor buffer in the north-east corner
if {[llength $cursor_insts] == 1} {
    set box [[lindex $cursor_insts 0] getBBox]
    set east_gap  [expr {$core_right - [microns [$box xMax]]}]
    set north_gap [expr {$core_top - [microns [$box yMax]]}]
    record [expr {abs($east_gap) <= $corner_tolerance && abs($north_gap) <= $corner_tolerance}] cursor_north_east \
        [format "%.3f um from the east and %.3f um from the north core edge (target %.1f um)" \
            $east_gap $north_gap $corner_tolerance]
}

# ----------------------------------------------------------------------------
# Keep-outs and channels
# ----------------------------------------------------------------------------

proc overlaps {box left bottom right top} {
    return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}

# No row and no cell may lie within the halo of a macro.
set halo [ord::microns_to_dbu $macro_halo]
record [expr {$macro_halo > 0}] keep_out_width [format "%.2f um around each macro" $macro_halo]
foreach macro [concat $curve_macros $cursor_insts] {
    set box    [$macro getBBox]
    set left   [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right  [expr {[$box xMax] + $halo}]
    set top    [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach row [$block getRows] {
        incr intruders [overlaps [$row getBBox] $left $bottom $right $top]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
            incr intruders [overlaps [$inst getBBox] $left $bottom $right $top]
        }
    }
    record [expr {$intruders == 0}] keep_out_[plain_macro $macro] "$intruders rows or cells inside the keep-out"
}

# Each pair of neighbours faces its pin edges across one channel, which
# a placement blockage keeps clear.
foreach {west east} [lrange $curve_macros 0 end-1] {
    set left    [[$west getBBox] xMax]
    set right   [[$east getBBox] xMin]
    set bottom  [[$west getBBox] yMin]
    set top     [[$west getBBox] yMax]
    set facing  [expr {[pin_edge $west] eq "east" && [pin_edge $east] eq "west"}]
    set covered 0
    foreach blockage [expr {$right > $left ? [$block getBlockages] : {}}] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} {
            set covered 1
        }
    }
    record [expr {$facing && $covered}] channel_[plain_macro $west]_[plain_macro $east] \
        [format "%.2f um channel, pins %s and %s, %s" [microns [expr {$right - $left}]] \
            [pin_edge $west] [pin_edge $east] [expr {$covered ? "blocked" : "no blockage"}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {name} {
    if {[regexp {^(in_|cur_)} $name]} {
        return west
    }
    if {[regexp {^out_} $name]} {
        return east
    }
    return north
}

set misplaced {}
set layer_misses {}
set pin_counts [dict create west 0 east 0 north 0 south 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [plain_name [$bterm getName]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            } elseif {[$box yMax] >= [$die yMax]} {
                set side north
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
            } else {
                set side inside
            }
            dict incr pin_counts $side
            if {$side ne [pin_side $name]} {
                lappend misplaced "$name on $side"
            }
            set layer     [$box getTechLayer]
            set direction [$layer getDirection]
            set wanted    [expr {$side in {west east} ? "HORIZONTAL" : "VERTICAL"}]
            if {[$layer getRoutingLevel] > $top_signal_layer || $direction ne $wanted} {
                lappend layer_misses "$name on [$layer getName]"
            }
        }
    }
}
record [expr {[llength $misplaced] == 0}] pin_sides \
    "west [dict get $pin_counts west], east [dict get $pin_counts east], north [dict get $pin_counts north], south [dict get $pin_counts south][misses $misplaced]"
record [expr {[llength $layer_misses] == 0}] pin_layers \
    "horizontal layers at west and east, vertical at north, at or below M$top_signal_layer[misses $layer_misses]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock domain of every register, by the root its clock pin reaches
set domains [dict create]
set unknown {}
set non_scan {}
set scan_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [regexp {^ICG} [$master getName]]} {
        continue
    }
    set name [plain_name [$inst getName]]
    set root [clock_root [$inst findITerm CLK]]
    dict set domains $name $root
    if {$root eq ""} {
        lappend unknown $name
    }
    if {[regexp {^SDF} [$master getName]]} {
        incr scan_count
    } else {
        lappend non_scan $name
    }
}
record [expr {[llength $unknown] == 0}] register_domains \
    "[dict size $domains] registers, [llength $unknown] on no known tree[misses $unknown]"
record [expr {[lsort $non_scan] eq [lsort $non_scan_flops]}] non_scan_registers \
    "[join $non_scan {, }] (target the four glitch-free mux flops)"

# Each chain is followed from its scan input to its scan output.
set chained  [dict create]
set lengths  {}
set chain_ok 1
for {set index 0} {$index < $pixel_chain_count + $ring_chain_count} {incr index} {
    set wanted_domain [expr {$index < $pixel_chain_count ? "clk_pix" : "clk_ring"}]
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    set net      [expr {$in_bterm eq "NULL" ? "NULL" : [$in_bterm getNet]}]
    set order    {}
    set problem  ""
    while {$problem eq ""} {
        set ends [scan_successors $net]
        if {[llength $ends] != 1} {
            set problem "[llength $ends] successors after [llength $order] flops"
            break
        }
        set end [lindex $ends 0]
        if {$end eq "scan_out\[$index\]"} {
            break
        }
        if {[string match scan_out* $end]} {
            set problem "ends on $end"
            break
        }
        set name [plain_name [[$end getInst] getName]]
        if {[dict exists $chained $name]} {
            set problem "$name is on chain [dict get $chained $name] already"
            break
        }
        dict set chained $name $index
        lappend order $name
        set output [[$end getInst] findITerm QN]
        set net    [$output getNet]
    }
    set foreign {}
    foreach name $order {
        if {[dict get $domains $name] ne $wanted_domain} {
            lappend foreign $name
        }
    }
    set last [lindex $order end]
    set last_is_first_stage [expr {$last ne "" && [is_first_stage [$block findInst [raw_name $last]]]}]
    set good [expr {$problem eq "" && [llength $foreign] == 0 && !$last_is_first_stage && [llength $order] > 0}]
    set chain_ok [expr {$chain_ok && $good}]
    lappend lengths $index [llength $order]
    set detail "[llength $order] flops on $wanted_domain, ends on $last"
    if {$problem ne ""} {
        append detail ", $problem"
    }
    if {[llength $foreign]} {
        append detail ", [llength $foreign] flops of another tree[misses $foreign]"
    }
    if {$last_is_first_stage} {
        append detail ", which is a synchronizer's first stage"
    }
    record $good chain_$index $detail
}

set counts [dict values $lengths]
set mean   [expr {[tcl::mathop::+ {*}$counts] / double([llength $counts])}]
set spread [expr {max([tcl::mathfunc::max {*}$counts] - $mean, $mean - [tcl::mathfunc::min {*}$counts]) / $mean}]
record [expr {$spread <= $chain_spread}] chain_lengths \
    [format "%d to %d flops, %.1f%% from the mean of %.1f (target %.0f%%)" \
        [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] [expr {100 * $spread}] $mean [expr {100 * $chain_spread}]]
record [expr {[dict size $chained] == $scan_count}] chain_coverage \
    "[dict size $chained] of $scan_count scan flops on a chain"

finish floorplan
