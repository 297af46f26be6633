# ============================================================================
# final.tcl  Final database, DEF, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 5_4_eco_capture

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

set report_dir $build_dir/reports
file mkdir $report_dir
detailed_route -check_only -output_drc $report_dir/final_drc.rpt

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written first.
close_stage 6_final

set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        lappend physical_cells [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $build_dir/6_final.v
report_design_area

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves every corner.
set_extraction_rules_file $extraction_rules
extract_parasitics
write_spef $build_dir/6_final.spef
