# ============================================================================
# spares.tcl  Spare-cell clusters, detailed placement and checks
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 3_1_global_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
keep_clock_cells

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um {value} {
    return [ord::microns_to_dbu $value]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A cluster stands clear of every macro with its halo, of the pin channels'
# blockages and of the core edge, where the port buffers stand.
set clearance [um $spare_clearance]
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box    [$inst getBBox]
        set margin [expr {[um $macro_halo] + $clearance}]
        lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

set edge       [um $spare_edge_margin]
set free_left  [expr {[$core xMin] + $edge}]
set free_right [expr {[$core xMax] - $edge}]
set free_low   [expr {[$core yMin] + $edge}]
set free_high  [expr {[$core yMax] - $edge}]

proc is_free {x y} {
    if {$x < $::free_left || $x > $::free_right || $y < $::free_low || $y > $::free_high} {
        return 0
    }
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Dense area around the ring node
# ----------------------------------------------------------------------------

# The word pipeline, packet state and read registers of the ring node stand
# below the ring pins, and the area around them gets clusters at half pitch.
set dense_x0 1e12
set dense_y0 1e12
set dense_x1 -1e12
set dense_y1 -1e12
set dense_count 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $spare_dense_cells {
        if {[string match $pattern $name]} {
            lassign [$inst getLocation] x y
            set dense_x0 [expr {min($dense_x0, $x)}]
            set dense_y0 [expr {min($dense_y0, $y)}]
            set dense_x1 [expr {max($dense_x1, $x)}]
            set dense_y1 [expr {max($dense_y1, $y)}]
            incr dense_count
            break
        }
    }
}
if {$dense_count == 0} {
    error "spares: no cell matches the dense area patterns $spare_dense_cells"
}
set margin   [um $spare_dense_margin]
set dense_x0 [expr {$dense_x0 - $margin}]
set dense_y0 [expr {$dense_y0 - $margin}]
set dense_x1 [expr {$dense_x1 + $margin}]
set dense_y1 [expr {$dense_y1 + $margin}]
puts [format "spares: dense area %.1f %.1f to %.1f %.1f um from %d ring node registers" \
    [ord::dbu_to_microns $dense_x0] [ord::dbu_to_microns $dense_y0] \
    [ord::dbu_to_microns $dense_x1] [ord::dbu_to_microns $dense_y1] $dense_count]

# ----------------------------------------------------------------------------
# Grid points
# ----------------------------------------------------------------------------

# The core is cut into tiles of about the pitch, and a tile whose centre lies
# in the dense area into four. Each tile with enough free area gets one
# cluster, at the free point nearest its centre, sampled on a fine lattice.
set columns     [expr {int(ceil([ord::dbu_to_microns [$core dx]] / $spare_pitch))}]
set rows        [expr {int(ceil([ord::dbu_to_microns [$core dy]] / $spare_pitch))}]
set tile_width  [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]
set step        [um $spare_sample_step]
set row_bottoms {}
for {set row 0} {$row < $rows} {incr row} {
    lappend row_bottoms [list [expr {[$core yMin] + $row * $tile_height}] $tile_height]
}

# On an outline whose logic band is narrower than two tiles, the rows are cut
# at the band's bottom edge instead: the band takes one row of tiles, and the
# SRAM row below takes rows of the pitch down from that edge, the lowest one
# the rest. Even rows would put a tile's centre in the SRAMs' top and in the
# cursor buffer, and the clusters then stand too close above the ones below.
if {$spare_columns ne ""} {
    set columns    $spare_columns
    set tile_width [expr {double([$core dx]) / $columns}]
}
if {$spare_band_rows} {
    set band_bottom [um [expr {[macro_top $curve_macro] + $macro_halo}]]
    set row_bottoms [list [list $band_bottom [expr {double([$core yMax] - $band_bottom)}]]]
    set top         $band_bottom
    while {$top > [$core yMin]} {
        set bottom      [expr {max([$core yMin], $top - [um $spare_pitch])}]
        if {$bottom - [$core yMin] < [um [expr {$spare_pitch / 2.0}]]} {
            set bottom  [$core yMin]
        }
        set row_bottoms [linsert $row_bottoms 0 [list $bottom [expr {double($top - $bottom)}]]]
        set top         $bottom
    }
}

set tiles {}
foreach row_bottom $row_bottoms {
    lassign $row_bottom y0 tile_height
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {[$core xMin] + $column * $tile_width}]
        set centre_x [expr {$x0 + $tile_width / 2}]
        set centre_y [expr {$y0 + $tile_height / 2}]
        if {$centre_x >= $dense_x0 && $centre_x <= $dense_x1 && $centre_y >= $dense_y0 && $centre_y <= $dense_y1} {
            foreach {dx dy} {0 0 1 0 0 1 1 1} {
                lappend tiles [list [expr {$x0 + $dx * $tile_width / 2}] [expr {$y0 + $dy * $tile_height / 2}] \
                                    [expr {$tile_width / 2}] [expr {$tile_height / 2}] dense]
            }
        } else {
            lappend tiles [list $x0 $y0 $tile_width $tile_height main]
        }
    }
}

set points {}
foreach tile $tiles {
    lassign $tile x0 y0 width height kind
    set centre_x [expr {$x0 + $width / 2}]
    set centre_y [expr {$y0 + $height / 2}]
    set samples  0
    set free     0
    set best     {}
    set nearest  1e18
    for {set y [expr {$y0 + $step / 2}]} {$y < $y0 + $height} {set y [expr {$y + $step}]} {
        for {set x [expr {$x0 + $step / 2}]} {$x < $x0 + $width} {set x [expr {$x + $step}]} {
            incr samples
            if {![is_free $x $y]} {
                continue
            }
            incr free
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < $nearest} {
                set nearest  $distance
                set best     [list [expr {int($x)}] [expr {int($y)}]]
            }
        }
    }
    if {$free < $spare_min_free * $samples} {
        continue
    }
    set pitch [expr {$kind eq "dense" ? $spare_pitch / 2.0 : $spare_pitch}]
    lappend points [list {*}$best $pitch $kind]
}

# Two tiles on either side of one channel can pick the same free strip, so
# a point within half its pitch of one kept before it is dropped.
set kept {}
foreach point $points {
    lassign $point x y pitch kind
    set alone 1
    foreach other $kept {
        lassign $other other_x other_y
        if {hypot($x - $other_x, $y - $other_y) < [um [expr {$pitch / 2}]]} {
            set alone 0
        }
    }
    if {$alone} {
        lappend kept $point
    }
}

# Clusters are numbered from the south-west, row by row.
set kept [lsort -command {apply {{a b} {
    set order [expr {round([lindex $a 1]) - round([lindex $b 1])}]
    if {abs($order) > [ord::microns_to_dbu 2.0]} {
        return [expr {$order < 0 ? -1 : 1}]
    }
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
}}} $kept]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Each input is tied to the cluster's own tie cell, never to a rail, so an
# ECO frees a pin by cutting one wire.
set cluster_cells {
    flop  SDFHx1_ASAP7_75t_L  2  low
    nand  NAND2x1_ASAP7_75t_L 4  low
    nor   NOR2x1_ASAP7_75t_L  4  high
    inv   INVx1_ASAP7_75t_L   2  low
    aoi   AOI22x1_ASAP7_75t_L 1  low
    oai   OAI22x1_ASAP7_75t_L 1  high
    xor   XOR2x1_ASAP7_75t_L  1  low
    xnor  XNOR2x1_ASAP7_75t_L 1  high
    mux   AO22x1_ASAP7_75t_L  1  low
    buf   BUFx2_ASAP7_75t_L   2  low
}

set database   [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set table      [open $build_dir/spares.tsv w]
puts $table "cluster\tgrid_x\tgrid_y\tpitch\tkind\tinstance\tmaster"

set index 0
set spare_count 0
foreach point $kept {
    lassign $point grid_x grid_y pitch kind
    set cluster [format c%02d $index]

    set high_cell [odb::dbInst_create $block [$database findMaster TIEHIx1_ASAP7_75t_L] spare_${cluster}_tiehi0]
    set low_cell  [odb::dbInst_create $block [$database findMaster TIELOx1_ASAP7_75t_L] spare_${cluster}_tielo0]
    set ties [dict create \
        high [odb::dbNet_create $block spare_${cluster}_high] \
        low  [odb::dbNet_create $block spare_${cluster}_low]]
    [$high_cell findITerm H] connect [dict get $ties high]
    [$low_cell  findITerm L] connect [dict get $ties low]
    set cells [list $high_cell $low_cell]

    foreach {kind_name master_name count tie} $cluster_cells {
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block [$database findMaster $master_name] spare_${cluster}_${kind_name}$n]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} {
                    $iterm connect [dict get $ties $tie]
                }
            }
            lappend cells $inst
        }
    }

    # Two rows centred on the grid point, which detailed placement legalizes
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set half [expr {$width / 2}]
    set x    [expr {$grid_x - $half / 2}]
    set y    [expr {$grid_y - $row_height}]
    set used 0
    foreach inst $cells {
        if {$used >= $half && $y < $grid_y} {
            set x [expr {$grid_x - $half / 2}]
            set y [expr {$y + $row_height}]
        }
        set snapped_x [expr {int($x / $site_width) * $site_width}]
        set snapped_y [expr {int($y / $row_height) * $row_height}]
        $inst setLocation $snapped_x $snapped_y
        $inst setPlacementStatus PLACED
        incr x    [[$inst getMaster] getWidth]
        incr used [[$inst getMaster] getWidth]
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
        puts $table [format "%s\t%.3f\t%.3f\t%.1f\t%s\t%s\t%s" $cluster \
            [ord::dbu_to_microns $grid_x] [ord::dbu_to_microns $grid_y] $pitch $kind \
            [$inst getName] [[$inst getMaster] getName]]
        incr spare_count
    }
    dict for {level net} $ties {
        $net setDoNotTouch 1
    }
    incr index
}
close $table
global_connect

puts "spares: $index clusters, $spare_count cells"

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack                           > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators                        > $report_dir/place_limits.rpt
report_cell_usage -verbose                                                                  > $report_dir/place_cells.rpt
report_design_area
report_worst_slack -max
report_tns
report_wns

close_stage 3_2_detail_place
