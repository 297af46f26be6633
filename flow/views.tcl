# ============================================================================
# views.tcl  Hand-off views of one mode, corner and grade
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set views_dir $build_dir/views
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer is blocked over the whole outline, so the chip routes no signal
# across the block. M9 holds nothing but the supply pins, so its blockage is
# taken out and the chip's M9 straps can run onto the pins. The abstract
# serves every mode, corner and grade and has a session of its own.
if {$env(VIEW_KIND) eq "abstract"} {
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/ovl.lef

    set lef_file [open $views_dir/ovl.lef]
    set abstract [read $lef_file]
    close $lef_file
    set m9_blockage {\n *LAYER M9 ;\n *RECT +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+ ;(?=\n *END)}
    if {[regsub $m9_blockage $abstract {} abstract] != 1} {
        error "views: no M9 blockage found in the abstract"
    }
    set lef_file [open $views_dir/ovl.lef w]
    puts -nonewline $lef_file $abstract
    close $lef_file
    exit
}

if {$env(VIEW_KIND) ne "timing"} {
    error "views: VIEW_KIND must be abstract or timing"
}

# ----------------------------------------------------------------------------
# Layout, corner and constraints
# ----------------------------------------------------------------------------

# One corner a session, so each view gets its own corner's delays. The
# timing view leaves out the ports' driving cells, which would otherwise be
# counted into every arc. The constraints take the grade's hi period from
# HI_PERIOD_PS, which also names the views.
set corner $env(VIEW_CORNER)
set mode   $env(VIEW_MODE)
set period $env(HI_PERIOD_PS)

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
# Constraints of the mode and grade
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
    write_sdc $views_dir/ovl_${mode}_$period.sdc
}

# ----------------------------------------------------------------------------
# Timing of the corner
# ----------------------------------------------------------------------------

# Each mode has its own timing view, because the case analysis of the mode
# decides which clock pin the port arcs refer to.
write_timing_model -library_name ovl_${mode}_${corner}_$period -cell_name ovl \
    $views_dir/ovl_${mode}_${corner}_$period.lib
