# ============================================================================
# scan.sdc  Shift-mode exceptions
# ============================================================================

# ----------------------------------------------------------------------------
# Functional crossings
# ----------------------------------------------------------------------------

# Ring side
set ring_sources [get_cells {u_ring_node.ring_side_*
                             u_ring_node.knee_position_store*
                             u_ring_node.copy_pointer*
                             u_ring_node.frozen*
                             u_curve_write.memory*
                             u_curve_write.write_gray*
                             u_curve_write.write_pointer*}]
set ring_captures [get_cells {u_ring_node.u_request_sync.capture*
                              u_ring_node.u_pixel_reset_sync.capture*
                              u_ring_node.u_first_copy_sync.capture*
                              u_curve_write.u_read_pointer_sync.capture*
                              u_curve_write.u_link_acknowledge.capture*}]

# Pixel side
set pixel_sources [get_cells {u_settings.copy_request*
                              u_settings.first_copy_done*
                              u_pixel_reset_sync.u_sync.data_out*
                              u_curve_write.read_gray*
                              u_curve_write.read_pointer*
                              u_curve_write.u_pixel_link_reset.u_sync.data_out*}]
set pixel_captures [get_cells {u_settings.*
                               u_curve_write.sram_write_data*
                               u_curve_write.pending_*
                               u_curve_write.u_write_pointer_sync.capture*}]

# clk_scan drives both trees, so the paths that cross between clk_ring and
# clk_pix in the functional modes are paths of one clock here. Their hold is
# not checked, because scan_en selects the scan input at every capturing flop
# and no functional D input is captured while the chains shift. The scan shift
# simulation asserts this on the routed netlist (make sim_scan_shift).
set_false_path -hold -from $ring_sources -to $pixel_captures

# The ring half's reset level crosses to its pixel-side synchronizer alone,
# and is left unchecked for hold for the same reason. Its paths around the
# synchronizer through the scan bypass stay checked.
set_false_path -hold -from [get_cells u_curve_write.link_idle*] \
    -to [get_cells u_curve_write.u_pixel_link_reset.u_sync.capture*]

# The crossing paths from the pixel tree to the ring tree are left unchecked
# for hold for the same reason.
set_false_path -hold -from $pixel_sources -to $ring_captures
