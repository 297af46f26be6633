# ============================================================================
# ports_pixel.sdc  West pixel and cursor inputs, east outputs
# ============================================================================

set pixel_inputs  [get_ports {in_* cur_*}]
set pixel_outputs [get_ports out_*]
set pixel_side    [at_mean_arrival $pixel_clock]

# West edge
set_input_delay  {*}$pixel_side -max [expr {0.40 * $pixel_period}] $pixel_inputs
set_input_delay  {*}$pixel_side -min 0                             $pixel_inputs

# East edge
set_output_delay {*}$pixel_side -max [expr {0.45 * $pixel_period}] $pixel_outputs
set_output_delay {*}$pixel_side -min 0                             $pixel_outputs
