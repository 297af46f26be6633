# ============================================================================
# place.tcl  Global placement, scan stitching and port buffers
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan.tcl

open_stage 2_3_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

keep_clock_cells

# The glitch-free mux and the ring root stand in the middle of the logic band
# above the SRAM row, so the pixel tree starts from its centre, and the clock
# gates stand in a row just below them.
proc place_in_row {pattern x_middle y} {
    set block [ord::get_db_block]
    set block_insts [$block getInsts]
    set cells {}
    foreach inst $block_insts {
        if {[string match $pattern [$inst getName]]} {
            lappend cells $inst
        }
    }
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x_middle && $x_middle < [$box xMax]} {
            set row $candidate
        }
    }
    set site  [[$row getSite] getWidth]
    set width 0
    foreach inst $cells {
        incr width [expr {[[$inst getMaster] getWidth] + $site}]
    }
    set left  [[$row getBBox] xMin]
    set x     [expr {$left + ($x_middle - $width / 2 - $left) / $site * $site}]
    # A cell that would overlap a tap cell of the row moves east of it.
    set row_y [[$row getBBox] yMin]
    set taps  {}
    foreach inst $block_insts {
        if {[[$inst getMaster] getName] eq $::tap_cell && [lindex [$inst getLocation] 1] == $row_y} {
            lappend taps [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        foreach tap [lsort -integer -index 0 $taps] {
            lassign $tap tap_left tap_right
            if {$x < $tap_right && $x + $cell_width > $tap_left} {
                set x [expr {$tap_right + $site}]
            }
        }
        place_inst -name [$inst getName] -status FIRM -orientation [$row getOrient] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]]
        incr x [expr {$cell_width + $site}]
    }
}

set block       [ord::get_db_block]
set core        [$block getCoreArea]
set band_bottom [ord::microns_to_dbu [expr {[macro_top $curve_macro] + $macro_halo}]]
set root_y      [expr {($band_bottom + [$core yMax]) / 2}]
set centre      [expr {([$core xMin] + [$core xMax]) / 2}]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
place_in_row $clock_root_cells $centre $root_y
place_in_row $clock_gate_cells $centre [expr {$root_y - 2 * $row_height}]

# The cursor buffer's own gate stands beside the macro's clock pin on its west
# edge, so that the gated net is a few microns long.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cursor_macro} {
        lassign [[$inst findITerm $sram_clock_pin] getAvgXY] found pin_x pin_y
        set gate_x [expr {$pin_x - [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]}]
        place_in_row $sram_gate_cells $gate_x $pin_y
    }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $build_dir/scan_chains_place.tsv

# Every endpoint, the scan ports' included, must now be constrained.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [utl::teeStringEnd]
if {[string match *unconstrained* $unconstrained]} {
    error "place: unconstrained endpoints after stitching"
}

# ----------------------------------------------------------------------------
# Port buffers and design rules
# ----------------------------------------------------------------------------

# The ports under case analysis, scan_en with its 12,000 loads among them,
# get a buffer tree too.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $place_setup_margin {*}[step_options place_setup]
global_connect

close_stage 3_1_global_place
