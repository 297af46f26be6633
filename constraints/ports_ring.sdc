# ============================================================================
# ports_ring.sdc  Register ring input and output
# ============================================================================

set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set ring_side    [at_mean_arrival $ring_clock]

# Ring in
set_input_delay  {*}$ring_side -max 2500 $ring_inputs
set_input_delay  {*}$ring_side -min    0 $ring_inputs

# Ring out
set_output_delay {*}$ring_side -max 2500 $ring_outputs
set_output_delay {*}$ring_side -min    0 $ring_outputs
