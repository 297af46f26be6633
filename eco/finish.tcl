# ============================================================================
# finish.tcl  ECO 1 database, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set eco_dir $env(ECO_FLOW_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_slow_libraries
read_def $eco_dir/7_3_spliced.def
read_constraints
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spare protection
# ----------------------------------------------------------------------------

# A DEF carries no dont-touch marks, so the spare gates, buffers and ties get
# theirs again, the used ones included, and the tie nets too.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_c[0-9]+_(high|low)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

set report_dir $eco_dir/reports
file mkdir $report_dir
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
check_antennas -report_file $report_dir/final_antennas.rpt

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db  $eco_dir/6_final.odb
write_def $eco_dir/6_final.def

set physical_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        lappend physical_cells [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $eco_dir/6_final.v

set_extraction_rules_file $extraction_rules
extract_parasitics
write_spef $eco_dir/6_final.spef
