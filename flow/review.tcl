# ============================================================================
# review.tcl  Placed layout on global routes, before the clock tree
# ============================================================================

# An outline is judged at placement and on global routes before any later
# stage runs: the placed timing at SS in hi, the global router's overflow and
# congestion map, and the timing on the global routes. The stage writes
# reports only, and its global routes are not kept.

source [file join [file dirname [info script]] settings.tcl]

open_stage 3_2_detail_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set report_dir $build_dir/reports
file mkdir $report_dir

estimate_parasitics -placement
report_wns
report_tns
puts [format "review: placed: setup WNS %.1f ps TNS %.1f ps at SS in hi" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

# The same router settings as the routing stage's; an overflow is reported,
# and the stage goes on to time the routes that it has.
global_route -congestion_report_file $report_dir/review_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $report_dir/review_setup.rpt
report_design_area
puts [format "review: global routes: setup WNS %.1f ps TNS %.1f ps at SS in hi" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
