# ============================================================================
# synth.tcl  Synthesis of ovl at the slow corner
# ============================================================================

set platform_dir $env(PLATFORM_DIR)
set build_dir    $env(BUILD_DIR)
set report_dir   $build_dir/reports
set library_dir  $platform_dir/lib/NLDM

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the macros' views, which are in ns
# and pF, come last.
foreach vt {LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_64x256.lib

read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# Every register maps to DFFHQNx1-3, whose scan twins SDFHx1-3 replace them
# after the floorplan. DFFHQx4 has no scan twin, and the falling-edge flops and
# latches have no place in the pipeline. Scan flops come only from the layout
# flow. The fractional-drive cells are barred for pin access.
set_dont_use {
    DFFHQx4_*
    DFFLQx4_*
    DFFLQNx*_*
    SDF*
    DHLx*_*
    DLLx*_*
    *x1p*_ASAP7*
    *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and values as written, so that sign-off's RTL
# checks and the equivalence proof can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top ovl {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# The clock mux and clock gate cells that the RTL places by name stay as
# written, whatever their enables reduce to.
set_dont_touch [get_cells {u_clock_mux.* *_clock_gate.u_gate}]

synthesize -stages $build_dir/1_stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results                > $report_dir/synth_results.txt
report_estimate               > $report_dir/synth_estimate.txt
report_cell_usage -flat       > $report_dir/synth_cells.txt
report_checks -path_count 20  > $report_dir/synth_paths.txt
write_register_record -flat $build_dir/1_synth.registers.tsv
write_netlist $build_dir/1_synth.v
