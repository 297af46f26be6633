# ============================================================================
# capture.tcl  Scan capture timing of the routed layout
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Corner and layout
# ----------------------------------------------------------------------------

set corner $env(CAPTURE_CORNER)
if {$corner ni {SS FF}} {
    record 0 input "corner $corner is not known"
    finish capture
}
set prefix "capture_[string tolower $corner]"

read_design_def $env(DEF_FILE)
foreach library [corner_libraries $corner] {
    read_liberty $library
}

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints ovl_capture.sdc]
if {[info exists env(SPEF_FILE)] && $env(SPEF_FILE) ne ""} {
    read_spef $env(SPEF_FILE)
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

set hold_slack  [expr {1e12 * [sta::worst_slack_cmd min]}]
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_ends   [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]

record [expr {$hold_slack >= 0 && $hold_slack < 1e6}] ${prefix}_hold \
    [format "worst hold slack %.1f ps, %d endpoints below zero" $hold_slack $hold_ends]
record [expr {$setup_slack >= 0 && $setup_slack < 1e6}] ${prefix}_setup \
    [format "worst setup slack %.1f ps" $setup_slack]

finish capture
