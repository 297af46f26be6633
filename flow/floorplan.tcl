# ============================================================================
# floorplan.tcl  Outline, rows, tracks, macros and taps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_slow_libraries
read_verilog $synth_dir/1_synth.v
link_design $design
read_constraints
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the synthesized cells and the macros at the starting
# utilization. The die, core plus margin, is the 2.5:1 outline.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
foreach inst [$block getInsts] {
    set master    [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area  [expr {$cell_area / $core_utilization}]

set site_master [[[ord::get_db] findMaster $tap_cell] getSite]
set site_width  [expr {[$site_master getWidth]  / double($dbu)}]
set row_height  [expr {[$site_master getHeight] / double($dbu)}]

# Solve (a d - 2 m)(d - 2 m) = core area for the die height d.
set margin      $core_margin
set a           $core_aspect
set b           [expr {-2.0 * $margin * ($a + 1.0)}]
set c           [expr {4.0 * $margin * $margin - $core_area}]
set die_height  [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
if {[info exists frozen_die_height]} {
    set die_height $frozen_die_height
}
set rows        [expr {int(round(($die_height - 2.0 * $margin) / $row_height))}]
set die_height  [expr {$rows * $row_height + 2.0 * $margin}]
set die_width   [expr {$core_aspect * $die_height}]
set sites       [expr {int(floor(($die_width - 2.0 * $margin) / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $core_width $core_height $rows $sites $die_width $die_height \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros and taps
# ----------------------------------------------------------------------------

source $flow_dir/macros.tcl

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $flow_dir/scan.tcl

replace_scan_flops

close_stage 2_1_floorplan
