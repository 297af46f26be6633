# ============================================================================
# ports_scan.sdc  Scan chain inputs and outputs
# ============================================================================

# Chains 0 to 11 run through the pixel tree and chains 12 to 15 through the
# ring tree, so each end is timed against its own tree.
set pixel_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                   scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                   scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                   scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                   scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set ring_scan_inputs   [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set ring_scan_outputs  [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set pixel_side [at_mean_arrival $pixel_clock]
set ring_side  [at_mean_arrival $ring_clock]

# Pixel chains
set_input_delay  {*}$pixel_side -max [expr {0.40 * $pixel_period}] $pixel_scan_inputs
set_input_delay  {*}$pixel_side -min 0                             $pixel_scan_inputs
set_output_delay {*}$pixel_side -max [expr {0.45 * $pixel_period}] $pixel_scan_outputs
set_output_delay {*}$pixel_side -min 0                             $pixel_scan_outputs

# Ring chains
set_input_delay  {*}$ring_side  -max [expr {0.40 * $ring_period}]  $ring_scan_inputs
set_input_delay  {*}$ring_side  -min 0                             $ring_scan_inputs
set_output_delay {*}$ring_side  -max [expr {0.45 * $ring_period}]  $ring_scan_outputs
set_output_delay {*}$ring_side  -min 0                             $ring_scan_outputs
