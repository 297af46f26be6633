# ============================================================================
# synth_units.tcl  Synthesis of ovl with cells grouped by unit
# ============================================================================

set platform_dir $env(PLATFORM_DIR)
set units_dir    $env(UNITS_DIR)
set report_dir   $units_dir/reports
set library_dir  $platform_dir/lib/NLDM

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Libraries, cell choice, register policy and constraints are those of
# synth.tcl, so that the netlist is the flow's own.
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

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

# Logic is optimised across the module borders as in the flat run, and only
# then are the cells grouped into the modules, so the cells are those of the
# flat run. The clock mux, the clock gates and the synchronizers fall below 400
# gates and stay flat, because the constraints and set_dont_touch below name
# their cells by the flat names.
set_keep_hierarchy -all -across -min_size 400

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top ovl {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

set_dont_touch [get_cells {u_clock_mux.* *_clock_gate.u_gate}]

synthesize

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results                > $report_dir/synth_results.txt
report_cell_usage             > $report_dir/synth_cells_by_module.txt
report_cell_usage -flat       > $report_dir/synth_cells.txt

# Cell list
# A cell name holds its instance path, with a slash behind each kept module
# and a dot between flattened levels. Macros are cells, not registers.
set registers [dict create]
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        dict set registers [get_full_name $cell] 1
    }
}

set cell_file [open $report_dir/synth_cells.tsv w]
puts $cell_file "cell\ttype\tarea\tregister"
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set row  [list $name [get_property $cell ref_name] [get_property $cell area] [dict exists $registers $name]]
    puts $cell_file [join $row \t]
}
close $cell_file
