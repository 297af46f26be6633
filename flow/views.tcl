# ============================================================================
# views.tcl  Hand-off views of one corner or one mode
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner    $env(VIEW_CORNER)
set mode      $env(VIEW_MODE)
set views_dir $build_dir/views
file mkdir $views_dir

# One corner a session, so each view gets its own corner's delays. The
# timing view leaves out the ports' driving cells, which would otherwise be
# counted into every arc.
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
set ::timing_view      1
set sdc_file constraints/ovl_$mode.sdc
read_constraints
read_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

write_sdc $views_dir/ovl_$mode.sdc

# ----------------------------------------------------------------------------
# Timing and parasitics of the corner
# ----------------------------------------------------------------------------

# The Liberty view and the SPEF are written in mode hi alone, the block's
# main mode. The kit has one set of extraction rules, so every corner's
# SPEF holds the same extraction.
if {$mode eq "hi"} {
    write_timing_model -library_name ovl_$corner -cell_name ovl $views_dir/ovl_$corner.lib
    file copy -force $build_dir/6_final.spef $views_dir/ovl_$corner.spef
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$mode eq "hi" && $corner eq "SS"} {
    write_abstract_lef $views_dir/ovl.lef
    file copy -force $build_dir/6_final.v $views_dir/ovl.v
}
