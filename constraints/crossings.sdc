# ============================================================================
# crossings.sdc  Bounds between clk_pix and clk_ring
# ============================================================================

# Ring to pixel
# The ring-side copies, the recorded write pointer and the curve FIFO words
# stand still while the pixel side samples them, and the acknowledge, the Gray
# write pointer and the ring reset level pass through synchronizers. One
# pixel period, the destination's own, bounds every path.
set_max_delay $pixel_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]

# Hold is not checked from clk_ring to clk_pix, because the two clocks are
# asynchronous and the synchronizers and the handshake settle the capture.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]

# Pixel to ring
# The request, the Gray read pointer, the reset acknowledge and the status
# bits pass through synchronizers. One pixel period, below the destination's
# own, keeps the read pointer's bits within one read clock of each other.
set_max_delay $pixel_period -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]

# Hold is not checked from clk_pix to clk_ring, because the two clocks are
# asynchronous and the synchronizers settle the capture.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]
