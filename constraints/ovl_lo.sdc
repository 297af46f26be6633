# ============================================================================
# ovl_lo.sdc  Mode lo, clk_pix from clk_vid
# ============================================================================

set constraints [file dirname [info script]]

source /opt/signoff/sdc.tcl

# Port drivers
# A timing view is written with ::timing_view at 1, because the driving cell of
# a clock port would be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    source $constraints/drivers.sdc
}

# clk_sel high selects clk_vid
set_case_analysis 1 [get_ports clk_sel]

# Functional clock roots, scan clock parked, every scan flop capturing D
set_case_analysis 0 [get_ports {scan_mode scan_en clk_scan}]

source $constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Pixel clock
# ----------------------------------------------------------------------------

# clk_pix starts at the mux's final AND-OR cell, where it replaces clk_hi.
# Its latency is traced only through the cell's clk_vid input, never through
# the enable flops.
create_generated_clock -name clk_pix -combinational -source [get_ports clk_vid] \
    -master_clock clk_vid [get_pins u_clock_mux.u_pix_root/Y]

set_clock_uncertainty -setup 50 [get_clocks clk_pix]
set_clock_uncertainty -hold   8 [get_clocks clk_pix]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $constraints/derates.sdc

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

set_load 10 [all_outputs]

set pixel_clock  clk_pix
set pixel_period [get_property [get_clocks clk_vid] period]
set ring_clock   clk_ring
set ring_period  [get_property [get_clocks clk_ring] period]

source $constraints/ports_control.sdc
source $constraints/ports_pixel.sdc
source $constraints/ports_ring.sdc
source $constraints/ports_scan.sdc
source $constraints/crossings.sdc
