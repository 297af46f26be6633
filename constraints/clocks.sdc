# ============================================================================
# clocks.sdc  Source clocks and glitch-free mux handover
# ============================================================================

# ----------------------------------------------------------------------------
# Source clocks
# ----------------------------------------------------------------------------

# The hi period is the grade's: 943 ps for 1.06 GHz and 841 ps for 1.188 GHz.
# Every run names its grade, so that no mode is timed at a period by default.
if {![info exists ::env(HI_PERIOD_PS)] || $::env(HI_PERIOD_PS) ni {943 841}} {
    error "clocks.sdc: HI_PERIOD_PS must be 943 or 841"
}
set hi_period $::env(HI_PERIOD_PS)

create_clock -name clk_hi   -period $hi_period [get_ports clk_hi]
create_clock -name clk_vid  -period 1683 [get_ports clk_vid]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]

# Uncertainty
set_clock_uncertainty -setup  28 [get_clocks clk_hi]
set_clock_uncertainty -setup  50 [get_clocks clk_vid]
set_clock_uncertainty -setup 150 [get_clocks clk_ring]
set_clock_uncertainty -hold    8 [get_clocks {clk_hi clk_vid clk_ring}]

# ----------------------------------------------------------------------------
# Glitch-free mux handover
# ----------------------------------------------------------------------------

# The enable flop of each side feeds the first synchronizer flop of the other
# side. The path is bounded by the clk_hi period, which is no longer than the
# period of either destination.
set_max_delay $hi_period -ignore_clock_latency -from [get_clocks clk_vid] -to [get_clocks clk_hi]

# Hold is not checked from clk_vid to clk_hi, because the two sources are
# asynchronous and the synchronizer settles whichever edge captures.
set_false_path -hold -from [get_clocks clk_vid] -to [get_clocks clk_hi]

# The same bound holds from the clk_hi side to the clk_vid side.
set_max_delay $hi_period -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks clk_vid]

# Hold is not checked from clk_hi to clk_vid, for the same reason.
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_vid]
