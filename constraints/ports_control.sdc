# ============================================================================
# ports_control.sdc  Clock select and reset pins
# ============================================================================

set asynchronous_inputs [get_ports {clk_sel rst_pix_n rst_ring_n}]

# clk_sel and the two resets change at any time. In the functional modes they
# reach only synchronizers and the clears of the mux flops. They are bounded
# by the clk_hi period, the shortest in the block, so no path takes longer
# than the period of its destination.
set_max_delay $hi_period -ignore_clock_latency -from $asynchronous_inputs

# Each pin is referred to the clock of the synchronizer that takes it, with no
# delay, so that its paths have an arrival for the bound above to cut.
set_input_delay 0 -clock $pixel_clock [get_ports rst_pix_n]
set_input_delay 0 -clock $ring_clock  [get_ports rst_ring_n]
set_input_delay 0 -clock clk_hi       [get_ports clk_sel]
set_input_delay 0 -clock clk_vid      [get_ports clk_sel] -add_delay

# Hold is not checked from these pins, because no clock launches them.
set_false_path -hold -from $asynchronous_inputs
