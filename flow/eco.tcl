# ============================================================================
# eco.tcl  Hold repair on the routed layout's extraction
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage_corners 5_2_vt {SS FF}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
keep_clock_cells

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Hold on the extraction
# ----------------------------------------------------------------------------

# The repairs before routing pad no endpoint that meets hold, so the few that
# detailed routing moves below zero are mended here, on the extraction, with
# new buffers routed in place. The fillers make room and are laid again.
# Extraction drops the router's patches from the database, so the routing
# stage's extraction is read back for the report ahead of the repair.
read_spef $build_dir/5_route.spef
report_stage eco_before

remove_fillers
with_hold_scope repair_routed_hold

filler_placement $filler_cells
global_connect
check_placement -verbose

close_stage 5_3_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
report_stage eco
