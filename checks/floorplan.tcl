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
set non_scan_flops         {u_clock_mux.u_select_capture
                            u_clock_mux.u_select_synced u_clock_mux.u_request
                            u_clock_mux.u_grant_capture
                            u_clock_mux.u_grant_synced
                            u_clock_mux.u_hi_enable_capture
                            u_clock_mux.u_hi_enable_synced
                            u_clock_mux.u_lo_enable_ahead
                            u_clock_mux.u_lo_enable u_clock_mux.u_lo_delay_0
                            u_clock_mux.u_lo_delay_1 u_clock_mux.u_lo_delay_2
                            u_clock_mux.u_lo_delay_3 u_clock_mux.u_lo_delay_4
                            u_clock_mux.u_lo_delay_5 u_clock_mux.u_lo_delay_6
                            u_clock_mux.u_grant u_clock_mux.u_request_capture
                            u_clock_mux.u_request_synced
                            u_clock_mux.u_lo_enable_capture
                            u_clock_mux.u_lo_enable_synced
                            u_clock_mux.u_hi_enable_ahead
                            u_clock_mux.u_hi_enable u_clock_mux.u_hi_delay_0
                            u_clock_mux.u_hi_delay_1 u_clock_mux.u_hi_delay_2
                            u_clock_mux.u_hi_delay_3 u_clock_mux.u_hi_delay_4
                            u_clock_mux.u_hi_delay_5 u_clock_mux.u_hi_delay_6}
set top_signal_layer       7
set spare_spacing_window   0.20
set spare_point_distance   5.0
set spare_coverage_limit   21.0
set coverage_step          1.0
set macro_tolerance        0.1
set west_pin_pattern       {^(in_|cur_)}
set east_pin_pattern       {^out_}
set clock_pins             {clk_hi clk_sel clk_vid scan_mode clk_scan rst_pix_n}
set ring_pin_pattern       {^(clk_ring|rst_ring_n|ring_in_|ring_out_)}
set scan_pin_pattern       {^(scan_en|scan_in|scan_out)}
set reference_pin_table    [file join $flow_dir pins_release_1_0.tsv]

# Each outline has its own die, core and utilization rule. The base is held
# to its starting utilization. The compact outline is sized by the area that
# global placement can use (the core less the macros with their halos and
# the pin channels' blockage), which the placed cells may cover at most to
# the share given.
set outline_targets [dict create \
    base    {die {337.5 135.0}  core {333.18 130.68} rows 484 sites 6170 start_utilization 52.0 placement_cover {}} \
    compact {die {305.1 122.04} core {300.78 117.72} rows 436 sites 5570 start_utilization {}   placement_cover 65.0}]
if {![dict exists $outline_targets $outline]} {
    record 0 outline "no targets for outline $outline"
    finish floorplan
}
set outline_target [dict get $outline_targets $outline]

set settings_expected      [dict create \
    core_aspect       $target_aspect \
    frozen_die_height [lindex [dict get $outline_target die] 1] \
    pixel_chains      $pixel_chain_count \
    ring_chains       $ring_chain_count \
    curve_order       $curve_row \
    cursor_instance   $cursor_buffer]
if {$outline eq "base"} {
    dict set settings_expected core_utilization [expr {$target_utilization / 100.0}]
}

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

# Spares that a metal-only change connected count as design cells.
set spare_table [read_spare_table [environment_value SPARE_TABLE $build_dir/spares.tsv]]
set used_spares [read_used_spares [dict keys $spare_table]]

proc is_unused_spare {name} {
    return [expr {[llength [spare_parts $name]] && $name ni $::used_spares}]
}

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

# Die and core of the outline, on the row and site grid
proc same_size {actual wanted} {
    foreach value $actual target $wanted {
        if {abs($value - $target) > 0.0005} {
            return 0
        }
    }
    return 1
}

set die_size   [list $die_width $die_height]
set die_origin [list [microns [$die xMin]] [microns [$die yMin]]]
set core_size  [list [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
record [expr {[same_size $die_size [dict get $outline_target die]] && [same_size $die_origin {0 0}]}] outline_die \
    [format "die %.3f x %.3f um at %.3f %.3f (target %s x %s um, outline %s)" {*}$die_size {*}$die_origin \
        {*}[dict get $outline_target die] $outline]
record [same_size $core_size [dict get $outline_target core]] outline_core \
    [format "core %.3f x %.3f um, %.3f um from the die's south-west corner (target %s x %s um)" \
        {*}$core_size $core_left {*}[dict get $outline_target core]]

set site_master [[[ord::get_db] findMaster $tap_cell] getSite]
set row_height  [microns [$site_master getHeight]]
set site_width  [microns [$site_master getWidth]]
set row_count   [expr {[lindex $core_size 1] / $row_height}]
set site_count  [expr {[lindex $core_size 0] / $site_width}]
set row_ys      [dict create]
foreach row [$block getRows] {
    dict set row_ys [[$row getBBox] yMin] 1
}
set on_grid [expr {abs($row_count - round($row_count)) < 1e-6 && abs($site_count - round($site_count)) < 1e-6}]
record [expr {$on_grid && round($row_count) == [dict get $outline_target rows] && [dict size $row_ys] == round($row_count)
              && round($site_count) == [dict get $outline_target sites]}] outline_rows \
    [format "%.2f rows of %.2f sites, %d row heights placed (target %d rows of %d sites)" $row_count $site_count \
        [dict size $row_ys] [dict get $outline_target rows] [dict get $outline_target sites]]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The outline was sized from the synthesized cells and the macros. Scan flops
# count at the area of the flops they replaced, and the buffers of placement,
# spares, taps and fill are left out, so the start can be seen in the placed
# design.
set placed_area 0.0
set start_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} {
        continue
    }
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$inst getSourceType] eq "TIMING" || [is_tap $master] || [llength [spare_parts [$inst getName]]]} {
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
set start_target       [dict get $outline_target start_utilization]
if {$start_target ne ""} {
    record [expr {abs($start_utilization - $start_target) <= $utilization_window}] utilization_start \
        [format "%.1f%% of %.0f um2 core (target %.0f +- %.0f%%)" \
            $start_utilization $core_area $start_target $utilization_window]
} else {
    report_figure utilization_start [format "%.1f%% of %.0f um2 core" $start_utilization $core_area]
}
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

# The row ends one pin channel short of the cursor buffer, and its last SRAM
# faces east, to the output logic below the buffer.
if {$curve_found && [llength $cursor_insts] == 1} {
    set last     [lindex $curve_macros end]
    set row_end  [microns [[$last getBBox] xMax]]
    set row_gap  [expr {[microns [[[lindex $cursor_insts 0] getBBox] xMin]] - $row_end}]
    record [expr {abs($row_gap - $pin_channel) <= $macro_tolerance && [pin_edge $last] eq "east"}] curve_row_end \
        [format "row ends at %.3f um, %.3f um short of the cursor buffer (target %.1f um), %s faces %s" \
            $row_end $row_gap $pin_channel [plain_macro $last] [pin_edge $last]]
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
    set width   [microns [expr {$right - $left}]]
    record [expr {$facing && $covered && abs($width - $pin_channel) <= $macro_tolerance}] \
        channel_[plain_macro $west]_[plain_macro $east] \
        [format "%.2f um channel (target %.1f um), pins %s and %s, %s" $width $pin_channel \
            [pin_edge $west] [pin_edge $east] [expr {$covered ? "blocked" : "no blockage"}]]
}

# ----------------------------------------------------------------------------
# Area for placement
# ----------------------------------------------------------------------------

# The core less the macros with their halos and the placement blockages,
# measured as a union of rectangles, and the share of it that the placed
# cells cover. Taps, fill and macros are left out of the cells.
set excluded [list]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend excluded [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
                               [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend excluded [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc union_area {boxes left bottom right top} {
    set xs [list $left $right]
    set ys [list $bottom $top]
    set clipped {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $left)}]
        set y0 [expr {max($y0, $bottom)}]
        set x1 [expr {min($x1, $right)}]
        set y1 [expr {min($y1, $top)}]
        if {$x1 > $x0 && $y1 > $y0} {
            lappend clipped [list $x0 $y0 $x1 $y1]
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            foreach box $clipped {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

set placement_area [expr {$core_area - [union_area $excluded $core_left $core_bottom $core_right $core_top]}]
set cover_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master] || [is_tap $master]} {
        continue
    }
    set cover_area [expr {$cover_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cover       [expr {$placement_area > 0 ? 100.0 * $cover_area / $placement_area : 100.0}]
set cover_limit [dict get $outline_target placement_cover]
set cover_text  [format "%.0f um2 of cells over %.0f um2 for placement, %.1f%%" $cover_area $placement_area $cover]
if {$cover_limit ne ""} {
    record [expr {$cover <= $cover_limit}] placement_cover "$cover_text (limit [format %.0f $cover_limit]%)"
} else {
    report_figure placement_cover $cover_text
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {name} {
    if {[regexp $::west_pin_pattern $name]} {
        return west
    }
    if {[regexp $::east_pin_pattern $name]} {
        return east
    }
    return north
}

set misplaced {}
set layer_misses {}
set pin_counts [dict create west 0 east 0 north 0 south 0]
set pin_places [dict create]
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
            dict set pin_places $name [list $side [$box getTechLayer] \
                [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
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

# Pins of an edge by their place along it, west to east or south to north
proc edge_order {places side} {
    set pins {}
    dict for {name place} $places {
        lassign $place pin_side layer x y
        if {$pin_side eq $side} {
            lappend pins [list $name [expr {$side eq "north" ? $x : $y}]]
        }
    }
    set order {}
    foreach pin [lsort -real -index 1 $pins] {
        lappend order [lindex $pin 0]
    }
    return $order
}

# The west inputs stand level with the logic band above the curve SRAM row,
# and the east outputs below the cursor buffer's halo.
if {$curve_found && [llength $cursor_insts] == 1} {
    set band_bottom [expr {[microns [[[lindex $curve_macros 0] getBBox] yMax]] + $macro_halo}]
    set east_top    [expr {[microns [[[lindex $cursor_insts 0] getBBox] yMin]] - $macro_halo}]
    foreach {side low high} [list west $band_bottom $core_top east $core_bottom $east_top] {
        set outside {}
        set places  {}
        foreach name [edge_order $pin_places $side] {
            set y [lindex [dict get $pin_places $name] 3]
            lappend places $y
            if {$y < $low || $y > $high} {
                lappend outside [format "%s at %.3f" $name $y]
            }
        }
        record [expr {[llength $places] && ![llength $outside]}] pin_band_$side \
            [format "%d pins from %.3f to %.3f um (target %.3f to %.3f um)%s" [llength $places] \
                [tcl::mathfunc::min {*}[concat $places 1e9]] [tcl::mathfunc::max {*}[concat $places -1e9]] \
                $low $high [misses $outside]]
    }
}

# The clock, mode and pixel reset pins stand in order at the middle of the
# north edge, one pin pitch to spare on each side, the ring pins west of
# them and the scan pins east.
set north_order [edge_order $pin_places north]
set clock_order {}
set clock_xs    {}
foreach name $north_order {
    if {$name in $clock_pins} {
        lappend clock_order $name
        lappend clock_xs [lindex [dict get $pin_places $name] 2]
    }
}
set centre      [expr {$die_width / 2.0}]
set clock_reach [expr {([llength $clock_pins] / 2.0 + 1) * $pin_pitch}]
set far_clocks  {}
foreach name $clock_order x $clock_xs {
    if {abs($x - $centre) > $clock_reach} {
        lappend far_clocks [format "%s %.3f um from the centre" $name [expr {$x - $centre}]]
    }
}
record [expr {$clock_order eq $clock_pins && ![llength $far_clocks]}] pin_clock_centre \
    [format "%s west to east, at most %.3f um from the centre at %.3f um (limit %.1f um)%s" [join $clock_order {, }] \
        [tcl::mathfunc::max {*}[concat 0 [lmap x $clock_xs {expr {abs($x - $centre)}}]]] $centre \
        $clock_reach [misses $far_clocks]]
set clock_west [tcl::mathfunc::min {*}[concat $clock_xs 1e9]]
set clock_east [tcl::mathfunc::max {*}[concat $clock_xs -1e9]]
set astray {}
set ring_count 0
set scan_count 0
foreach name $north_order {
    set x [lindex [dict get $pin_places $name] 2]
    if {[regexp $ring_pin_pattern $name]} {
        incr ring_count
        if {$x >= $clock_west} {
            lappend astray "$name east of the clock pins"
        }
    } elseif {[regexp $scan_pin_pattern $name]} {
        incr scan_count
        if {$x <= $clock_east} {
            lappend astray "$name west of the clock pins"
        }
    }
}
record [expr {$ring_count && $scan_count && ![llength $astray]}] pin_ring_scan \
    "$ring_count ring pins west and $scan_count scan pins east of the clock pins[misses $astray]"

# Every signal pin keeps the edge, layer and order along its edge that it
# has in release 1.0's pin table, whatever its place.
set reference [dict create]
lassign [dict get $outline_targets base die] reference_width reference_height
if {[file readable $reference_pin_table]} {
    set channel [open $reference_pin_table r]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string match port\t* $line]} {
            continue
        }
        lassign [split $line \t] name layer x_min y_min x_max y_max
        set x [expr {($x_min + $x_max) / 2.0}]
        set y [expr {($y_min + $y_max) / 2.0}]
        if {$x_min <= 0} {
            set side west
        } elseif {$x_max >= $reference_width} {
            set side east
        } elseif {$y_max >= $reference_height} {
            set side north
        } else {
            set side south
        }
        dict set reference $name [list $side $layer $x $y]
    }
    close $channel
}
set layer_changes {}
set missing_pins  {}
dict for {name place} $pin_places {
    if {![dict exists $reference $name]} {
        lappend missing_pins $name
    } elseif {[lindex [dict get $reference $name] 1] ne [[lindex $place 1] getName]} {
        lappend layer_changes "$name on [[lindex $place 1] getName]"
    }
}
foreach name [dict keys $reference] {
    if {![dict exists $pin_places $name]} {
        lappend missing_pins $name
    }
}
record [expr {[dict size $reference] && ![llength $missing_pins] && ![llength $layer_changes]}] pin_layers_kept \
    "[llength $layer_changes] of [dict size $pin_places] pins on another layer than in [file tail $reference_pin_table][misses [concat $missing_pins $layer_changes]]"
set order_counts {}
set order_moved  0
foreach side {west east north} {
    set wanted [edge_order $reference $side]
    set actual [edge_order $pin_places $side]
    set moved  0
    foreach want $wanted have $actual {
        incr moved [expr {$want ne $have}]
    }
    incr order_moved $moved
    lappend order_counts "$side $moved of [llength $actual]"
}
record [expr {[dict size $reference] && $order_moved == 0}] pin_order_kept \
    "pins out of the order of [file tail $reference_pin_table] along their edge: [join $order_counts {, }]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock domain of every register, by the root its clock pin reaches. Unused
# spare flops are tied and belong to no chain.
set domains [dict create]
set unknown {}
set non_scan {}
set scan_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain_name [$inst getName]]
    if {![$master isSequential] || [regexp {^ICG} [$master getName]] || [is_unused_spare $name]} {
        continue
    }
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
    "[join $non_scan {, }] (target the glitch-free mux flops)"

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
        if {![dict exists $domains $name] || [dict get $domains $name] ne $wanted_domain} {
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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every cell of the layout with a spare name, used ones included, since a
# metal-only change keeps the count of each cluster
set cluster_cells [dict create]
foreach inst [$block getInsts] {
    set name  [plain_name [$inst getName]]
    set parts [spare_parts $name]
    if {[llength $parts]} {
        dict lappend cluster_cells [lindex $parts 0] $inst
    }
}
set grid_points [dict create]
dict for {name row} $spare_table {
    dict set grid_points [dict get $row cluster] \
        [list [dict get $row grid_x] [dict get $row grid_y] [dict get $row pitch] [dict get $row kind]]
}

# Mix of each cluster
set wrong_clusters {}
foreach cluster [lsort -unique [concat [dict keys $grid_points] [dict keys $cluster_cells]]] {
    set present [dict create]
    set faults  {}
    foreach inst [expr {[dict exists $cluster_cells $cluster] ? [dict get $cluster_cells $cluster] : {}}] {
        set name [plain_name [$inst getName]]
        dict set present $name 1
        if {[is_unused_spare $name] && [[$inst getMaster] getName] ne [spare_master [lindex [spare_parts $name] 1]]} {
            lappend faults "$name is [[$inst getMaster] getName]"
        }
    }
    dict for {kind entry} $spare_mix {
        for {set index 0} {$index < [lindex $entry 0]} {incr index} {
            if {![dict exists $present spare_${cluster}_$kind$index]} {
                lappend faults "spare_${cluster}_$kind$index missing"
            }
        }
    }
    if {![dict exists $grid_points $cluster]} {
        lappend faults "$cluster not in the table"
    }
    if {[llength $faults]} {
        lappend wrong_clusters "$cluster: [join $faults {, }]"
    }
}
record [expr {[dict size $cluster_cells] > 0 && ![llength $wrong_clusters]}] spare_clusters \
    "[dict size $cluster_cells] clusters of $spare_cluster_size cells, each the mix of its kinds and masters[misses $wrong_clusters]"

# The flow cuts each core side into the fewest tiles no longer than the
# pitch, which with four or more pitches along a side gives tiles of at least
# 0.8 of the pitch, and moves each point to free area inside its tile. So a
# point's nearest neighbour is held within 20% of its pitch, or of the dense
# pitch where the main and the dense grid meet.
set spacing_misses {}
set spacings [dict create main {} dense {}]
dict for {cluster point} $grid_points {
    lassign $point x y pitch kind
    set wanted [expr {$kind eq "dense" ? $spare_pitch / 2.0 : $spare_pitch}]
    if {abs($pitch - $wanted) > 1e-6} {
        lappend spacing_misses "$cluster $kind pitch $pitch um"
    }
    set nearest 1e9
    set neighbour_pitch $wanted
    dict for {other other_point} $grid_points {
        lassign $other_point other_x other_y other_pitch
        set distance [expr {hypot($x - $other_x, $y - $other_y)}]
        if {$other ne $cluster && $distance < $nearest} {
            set nearest $distance
            set neighbour_pitch $other_pitch
        }
    }
    if {[dict size $grid_points] < 2} {
        continue
    }
    dict lappend spacings $kind $nearest
    set low  [expr {(1.0 - $spare_spacing_window) * min($wanted, $neighbour_pitch)}]
    set high [expr {(1.0 + $spare_spacing_window) * $wanted}]
    if {$nearest < $low || $nearest > $high} {
        lappend spacing_misses [format "%s %.2f um (%.1f to %.1f)" $cluster $nearest $low $high]
    }
}
set spacing_text {}
dict for {kind values} $spacings {
    if {[llength $values]} {
        lappend spacing_text [format "%s %d points %.2f to %.2f um, mean %.2f" $kind [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
}
report_figure spare_grid_spacing "nearest grid point: [join $spacing_text {, }]"
record [expr {[dict size $grid_points] > 1 && ![llength $spacing_misses]}] spare_grid_pitch \
    [format "nearest neighbour within %.0f%% of the pitch, %.1f um main and %.1f um dense%s" \
        [expr {100 * $spare_spacing_window}] $spare_pitch [expr {$spare_pitch / 2.0}] [misses $spacing_misses]]

# A cluster stands in two rows of about 5 um centred on its grid point, and
# legalization moves it by a few sites, so each cell's centre is held within
# 5 um of the point.
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}] \
                 [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]]
}

set farthest 0.0
set strayed {}
dict for {cluster insts} $cluster_cells {
    if {![dict exists $grid_points $cluster]} {
        continue
    }
    lassign [dict get $grid_points $cluster] grid_x grid_y
    foreach inst $insts {
        lassign [cell_centre $inst] x y
        set distance [expr {hypot($x - $grid_x, $y - $grid_y)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $spare_point_distance} {
            lappend strayed [format "%s %.2f um" [plain_name [$inst getName]] $distance]
        }
    }
}
record [expr {[dict size $cluster_cells] > 0 && ![llength $strayed]}] spare_grid_distance \
    [format "farthest spare %.2f um from its grid point (limit %.1f um)%s" $farthest $spare_point_distance [misses $strayed]]

# No spare on a macro, a halo or a placement blockage
set keep_out_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out_boxes [list [plain_macro $inst] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                     [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out_boxes [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruding {}
dict for {cluster insts} $cluster_cells {
    foreach inst $insts {
        foreach keep_out $keep_out_boxes {
            lassign $keep_out owner left bottom right top
            if {[overlaps [$inst getBBox] $left $bottom $right $top]} {
                lappend intruding "[plain_name [$inst getName]] on $owner"
            }
        }
    }
}
record [expr {[dict size $cluster_cells] > 0 && ![llength $intruding]}] spare_keep_outs \
    "no spare on a macro with its [format %.1f $macro_halo] um halo or on a placement blockage[misses $intruding]"

# Coverage. Every point of a 1 um lattice over the core, less the macros with
# their halos, is measured to the centre of the nearest cluster. The limit is
# the plan's 21 um, half the diagonal of a 30 um square. The pin channels,
# where no cluster may stand, are measured again apart for comparison.
set centres {}
dict for {cluster insts} $cluster_cells {
    set left 1e9
    set bottom 1e9
    set right -1e9
    set top -1e9
    foreach inst $insts {
        set box    [$inst getBBox]
        set left   [expr {min($left, [microns [$box xMin]])}]
        set bottom [expr {min($bottom, [microns [$box yMin]])}]
        set right  [expr {max($right, [microns [$box xMax]])}]
        set top    [expr {max($top, [microns [$box yMax]])}]
    }
    lappend centres [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
}
set macro_boxes   {}
set channel_boxes {}
foreach keep_out $keep_out_boxes {
    lassign $keep_out owner left bottom right top
    set box [list [microns $left] [microns $bottom] [microns $right] [microns $top]]
    if {$owner eq "blockage"} {
        # A channel's mouth runs up to the halo line of the macros beside it,
        # where the logic band starts.
        lset box 3 [expr {[microns $top] + $macro_halo}]
        lappend channel_boxes $box
    } else {
        lappend macro_boxes $box
    }
}

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}

proc point_text {point} {
    return [expr {[llength $point] ? [format "%.1f %.1f um" {*}$point] : "no point"}]
}

set samples 0
set worst 0.0
set worst_point {}
set worst_outside 0.0
set worst_outside_point {}
for {set x [expr {$core_left + $coverage_step / 2}]} {$x < $core_right && [llength $centres]} {set x [expr {$x + $coverage_step}]} {
    for {set y [expr {$core_bottom + $coverage_step / 2}]} {$y < $core_top} {set y [expr {$y + $coverage_step}]} {
        if {[inside_any $x $y $macro_boxes]} {
            continue
        }
        incr samples
        set nearest 1e9
        foreach centre $centres {
            lassign $centre centre_x centre_y
            set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list $x $y]
        }
        if {$nearest > $worst_outside && ![inside_any $x $y $channel_boxes]} {
            set worst_outside $nearest
            set worst_outside_point [list $x $y]
        }
    }
}
# The pin channels between facing SRAMs are the macros' pin access areas,
# which hold no cluster by plan and no logic but the macros' repeaters, so the
# limit holds over the rest of the standard-cell area. The figure over the
# channels as well is printed beside it.
record [expr {$samples > 0 && $worst_outside <= $spare_coverage_limit}] spare_coverage \
    [format "%.1f um at %s to the nearest of %d clusters, pin channels left out, over %d lattice points (limit %.1f um)" \
        $worst_outside [point_text $worst_outside_point] [llength $centres] $samples $spare_coverage_limit]
report_figure spare_coverage_channels \
    [format "%.1f um at %s with the pin channels included" $worst [point_text $worst_point]]

finish floorplan
