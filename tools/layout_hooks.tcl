# ============================================================================
# layout_hooks.tcl  Repair options of laypnr's own, by flow step
# ============================================================================

# Hold repair in laypnr pads endpoints that already meet the margin, to keep
# slack in hand for the wires to come. On the layouts of run 028 and after,
# almost none of those buffers were needed once routed (make hold-breakdown),
# so every hold repair pads only the endpoints that miss.
#
# Setup repair sizes every cell together when any endpoint falls short of the
# aim: on global routes it remapped about 1,800 cells of paths that met in
# run 028, and on the placement it doubled the hold buffers of the tree
# stage in a trial. -few_cells keeps it to the cells of the failing paths.
set step_options [dict create \
    tree_hold     {-hold_missed_only} \
    capture_hold  {-hold_missed_only} \
    route_hold    {-hold_missed_only} \
    route_setup   {-few_cells} \
    place_setup   {-few_cells}]

# Hold repair on the routed layout: laypnr repairs on the extraction, routes
# the new buffers, extracts again and undoes a round that made timing worse.
# Setup, which the Vt stage leaves at its floor, is not repaired.
proc repair_routed_hold {} {
    repair_routed_timing -rounds 2 -hold_margin $::routed_hold_target \
        -extract_args [list -ext_model_file $::extraction_rules] \
        -hold_args    {-hold_missed_only} \
        -route_args   [list -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
                            -top_routing_layer    [lindex [split $::signal_layers -] 1]]
}
