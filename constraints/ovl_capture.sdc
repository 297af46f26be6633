# ============================================================================
# ovl_capture.sdc  Scan capture, clk_scan on both trees
# ============================================================================

set constraints [file dirname [info script]]

source /opt/signoff/sdc.tcl

# Port drivers
# A timing view is written with ::timing_view at 1, because the driving cell of
# a clock port would be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    source $constraints/drivers.sdc
}

# Test clock roots, every scan flop taking its D input. The crossings between
# the ring and pixel sides are then paths of one clock, so they keep their
# hold checks here, unlike in shift and in the functional modes.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold    8 [get_clocks clk_scan]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $constraints/derates.sdc

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

set_load 10 [all_outputs]

set pixel_clock  clk_scan
set pixel_period [get_property [get_clocks clk_scan] period]
set ring_clock   clk_scan
set ring_period  [get_property [get_clocks clk_scan] period]

source $constraints/ports_control.sdc
source $constraints/ports_pixel.sdc
source $constraints/ports_ring.sdc
source $constraints/ports_scan.sdc
source $constraints/scan_bypass.sdc
