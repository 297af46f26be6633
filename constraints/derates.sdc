# ============================================================================
# derates.sdc  On-chip variation derates
# ============================================================================

# Cells and nets
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have only a typical Liberty view, so their own delays and
# checks are derated by 10% at every corner instead.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
