# ============================================================================
# clocks.sdc  Source clocks and glitch-free mux handover
# ============================================================================

# ----------------------------------------------------------------------------
# Source clocks
# ----------------------------------------------------------------------------

create_clock -name clk_hi   -period  943 [get_ports clk_hi]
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
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_vid] -to [get_clocks clk_hi]

# Hold is not checked from clk_vid to clk_hi, because the two sources are
# asynchronous and the synchronizer settles whichever edge captures.
set_false_path -hold -from [get_clocks clk_vid] -to [get_clocks clk_hi]

# The same bound holds from the clk_hi side to the clk_vid side.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks clk_vid]

# Hold is not checked from clk_hi to clk_vid, for the same reason.
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_vid]
