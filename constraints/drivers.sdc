# ============================================================================
# drivers.sdc  Driving cell of every input port
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
