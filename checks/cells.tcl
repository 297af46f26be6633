# ============================================================================
# cells.tcl  Placed cell count, utilization and SLVT share
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set planned_cells    61000
set slvt_share_limit 32.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set def_file [expr {[info exists env(DEF_FILE)] ? $env(DEF_FILE) : "$build_dir/3_2_detail_place.def"}]
read_design_def $def_file

set block     [ord::get_db_block]
set core      [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

# Taps and macros count in the utilization but not as cells. Fill and
# decaps count in neither.
set cells       0
set slvt_cells  0
set cell_area   0.0
set slvt_area   0.0
set other_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock] || [is_tap $master]} {
        set other_area [expr {$other_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $area}]
    }
}

set utilization [expr {100.0 * ($cell_area + $other_area) / $core_area}]
set slvt_share  [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]

# The planned size is the specification's corrected plan before the clock
# tree and hold repair, so it is tracked here and not held as a limit.
report_figure placed_cells \
    [format "%d cells, %+.1f%% against the planned size of about %d" \
        $cells [expr {100.0 * ($cells - $planned_cells) / $planned_cells}] $planned_cells]
report_figure utilization \
    [format "%.1f%% of %.0f um2 core with taps and macros" $utilization $core_area]
record [expr {$slvt_share <= $slvt_share_limit}] slvt_share \
    [format "%.1f%% of cells (%d), %.1f%% of cell area (limit %.0f%% of cells)" \
        $slvt_share $slvt_cells [expr {100.0 * $slvt_area / max($cell_area, 1e-9)}] $slvt_share_limit]

finish cells
