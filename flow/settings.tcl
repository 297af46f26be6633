# ============================================================================
# settings.tcl  Layout settings of ovl by stage
# ============================================================================

set design        ovl
set platform_dir  $env(PLATFORM_DIR)
set build_dir     $env(BUILD_DIR)
set sdc_file      $env(SDC_FILE)
set flow_dir      [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list \
    $platform_dir/lef/fakeram_256x128.lef \
    $platform_dir/lef/fakeram7_64x256.lef]

set library_dir   $platform_dir/lib/NLDM
set slow_libs     {}
foreach vt {LVT SLVT} {
    lappend slow_libs \
        $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $library_dir/fakeram_256x128.lib $library_dir/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Stage start and end
# ----------------------------------------------------------------------------

proc read_slow_libraries {} {
    foreach library $::slow_libs {
        read_liberty $library
    }
}

# A constraint that matches nothing stops the stage.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::sdc_file
    set messages [utl::teeStringEnd]
    foreach line [split $messages \n] {
        if {[regexp {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $line]} {
            error "constraints: $line"
        }
    }
}

# Every stage after the first starts from the database of the one before,
# and leaves a DEF beside its own for sign-off and pictures.
proc open_stage {previous} {
    read_slow_libraries
    read_db $::build_dir/$previous.odb
    read_constraints
    source $::platform_dir/setRC.tcl
}

proc close_stage {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Macro edges
proc macro_top {master_name} {
    set top 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set top [expr {max($top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
        }
    }
    return $top
}

proc macro_bottom {master_name} {
    set bottom 1e9
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set bottom [expr {min($bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
        }
    }
    return $bottom
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core margin is eight rows, a whole number of sites and M4 tracks.
set site              asap7sc7p5t
set core_utilization  0.52
set core_aspect       2.5
set core_margin       2.16
set tap_cell          TAPCELL_ASAP7_75t_L
set tap_distance      25

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set curve_macro       fakeram_256x128
set cursor_macro      fakeram7_64x256
set curve_order       {u_p0_eotf_r u_p0_eotf_g u_p0_eotf_b
                       u_p1_eotf_r u_p1_eotf_g u_p1_eotf_b
                       u_oetf_r    u_oetf_g    u_oetf_b}
set cursor_instance   u_cursor_buffer
set pin_channel       12.0
set macro_halo        2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set horizontal_pin_layers  {M4 M6}
set vertical_pin_layers    {M5 M7}
set pin_pitch              0.5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The glitch-free mux flops are clock control and stay without scan. The first
# flop of each synchronizer is the register capture of its wrapper.
set pixel_chains              12
set ring_chains               4
set scan_band                 5.0
set scan_excluded             {u_clock_mux.*}
set synchronizer_first_stage  {*.capture*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
set place_density     0.60
set clock_root_cells  {u_clock_mux.*}
set clock_gate_cells  {*_clock_gate.u_gate}

# Repair keeps to whole drives and adds no flops, latches or clock gates. The
# scan flops may still be resized.
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}
