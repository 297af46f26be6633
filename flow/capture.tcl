# ============================================================================
# capture.tcl  Hold repair of scan capture after the clock tree
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# In capture clk_scan clocks both trees, so the copies from the ring side to
# the pixel side become paths of one clock. The functional modes leave them
# without hold checks, and the ring tree arrives earlier than the pixel tree,
# so they are repaired here in a session of their own with the capture
# constraints. What routing moves is repaired again on the routed layout's
# extraction (flow/eco_capture.tcl).
set ::clock_tree_built 1
set sdc_file constraints/ovl_capture.sdc
open_stage_corners 4_cts {SS FF}

set_dont_use $dont_use_cells
keep_clock_cells

set report_dir $build_dir/reports
file mkdir $report_dir

capture_repair_scope

estimate_parasitics -placement
report_stage capture_before

repair_timing -hold -hold_margin $hold_margin {*}[step_options capture_hold]

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage capture

close_stage 4_4_capture
