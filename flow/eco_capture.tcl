# ============================================================================
# eco_capture.tcl  Scan capture hold repair on the routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
set sdc_file constraints/ovl_capture.sdc
open_stage_corners 5_3_eco {SS FF}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
keep_clock_cells

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Capture hold on the extraction
# ----------------------------------------------------------------------------

# The copies between the ring and pixel trees are repaired to zero on the
# placement and mended here once routed, in place of a margin for the wires.
capture_repair_scope

remove_fillers
repair_routed_hold

filler_placement $filler_cells
global_connect
check_placement -verbose

close_stage 5_4_eco_capture

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_stage eco_capture
