# ============================================================================
# pdn.tcl  Power grid from M1 rails to the M9 supply pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 2_2_pins

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and followpins feed the rows, M5 and M6 straps share their layers with
# signals, and the M8 and M9 mesh carries power only. The block's supply pins
# are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 16.200 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 16.200 -offset 4.000

# V6 and V8 arrays at the default pitch break the deck's cut spacing, so
# those two connects get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Each SRAM has its supply as M4 stripes across its width. M5 straps over the
# macro join them and meet the core grid's M6 straps. The grid spans the
# stripes alone and ends short of the rows' halo, so the rails beside a macro
# keep their vias to the core straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_pg_pins \
    -cells [list $curve_macro $cursor_macro] -halo 0.5

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.000

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

close_stage 2_3_pdn
