# ============================================================================
# route.tcl  Global route, repair, fill and detailed route
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage_corners 4_4_capture {SS FF}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use_cells
keep_clock_cells

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow left after the router's iterations is reported, and detailed
# routing resolves it.
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage grt_before_repair

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin {*}[step_options route_setup]

repair_hold route_hold

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap and filler cells go in before detailed routing, so the router sees
# the decaps' M1 and every row is filled. Their larger sizes keep the count
# of fill instances down.
filler_placement $filler_cells
global_connect
check_placement -verbose

global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt

# Detailed routing starts only when setup is nearly met on the global routes.
set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$worst < $global_route_limit} {
    close_stage 5_1_grt
    error [format "route: setup WNS %.1f ps on global routes, below %.1f ps" $worst $global_route_limit]
}

close_stage 5_1_grt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc   $report_dir/drt_violations.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1

# ASAP7 has no antenna rules, so the check is expected to come out empty.
check_antennas -report_file $report_dir/antennas.rpt

# Extraction drops the router's patches, so the database and the DEF are
# written first.
close_stage 5_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing
write_spef $build_dir/5_route.spef
report_stage route
