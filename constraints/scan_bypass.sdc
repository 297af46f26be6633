# ============================================================================
# scan_bypass.sdc  Reset pins around their synchronizers in test
# ============================================================================

# scan_mode passes both reset pins around their synchronizers to every scan
# flop. These paths end under clk_scan and are bounded by its period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_pix_n rst_ring_n}] -to [get_clocks clk_scan]
