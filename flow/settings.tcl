# ============================================================================
# settings.tcl  Layout settings of ovl by stage
# ============================================================================

set design        ovl
set platform_dir  $env(PLATFORM_DIR)
set build_dir     $env(BUILD_DIR)
set synth_dir     [expr {[info exists env(SYNTH_DIR)] ? $env(SYNTH_DIR) : $env(BUILD_DIR)}]
set outline       [expr {[info exists env(OUTLINE)] ? $env(OUTLINE) : "base"}]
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

# The SRAMs have a typical view alone, which serves every corner.
proc corner_libraries {corner} {
    set libraries {}
    foreach vt {LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            lappend libraries {*}[glob $::library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        }
    }
    lappend libraries $::library_dir/fakeram_256x128.lib $::library_dir/fakeram7_64x256.lib
    return $libraries
}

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

# Stages that repair hold see the slow and the fast corner together.
proc open_stage_corners {previous corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [corner_libraries $corner] {
            read_liberty -corner $corner $library
        }
    }
    read_db $::build_dir/$previous.odb
    read_constraints
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Options of the layout tool's own for a step, beyond OpenROAD's, from the
# hook file that the make include names
set step_options {}
if {[info exists env(LAYOUT_HOOKS)]} {
    source $env(LAYOUT_HOOKS)
}

proc step_options {step} {
    if {[dict exists $::step_options $step]} {
        return [dict get $::step_options $step]
    }
    return {}
}

# Path reports and the worst slacks of a stage
proc report_stage {stage} {
    set dir $::report_dir
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $dir/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $dir/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators                          > $dir/${stage}_limits.rpt
    puts [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (worst of SS and FF)" $stage \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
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

# Outline frozen with the RTL, from the trial netlist at 52% utilization
set frozen_die_height 135.0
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
set pin_table              $flow_dir/pins_release_1_0.tsv
set pin_table_mapped       0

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

# The placement's setup repair takes on only the paths that miss by more than
# 4% of the hi period, and changes only their cells. A repair to zero before
# the tree sped up short paths and doubled the hold buffers of the tree stage.
set place_setup_margin [expr {-0.04 * $env(HI_PERIOD_PS)}]
set clock_root_cells  {u_clock_mux.*}
set clock_gate_cells  {*_clock_gate.u_gate}
set ring_gate_cells   {*_ring_gate.u_gate}
set sram_gate_cells   {u_cursor_buffer_gate.u_gate}

# The cells that the RTL places by name keep their masters, since the
# constraints name their pins and the clock path keeps to SLVT.
proc keep_clock_cells {} {
    foreach pattern [concat $::clock_root_cells $::clock_gate_cells $::ring_gate_cells $::sram_gate_cells] {
        set cells [get_cells -quiet $pattern]
        if {[llength $cells]} {
            set_dont_touch $cells
        }
    }
}

# Repair keeps to whole drives and adds no flops, latches or clock gates. The
# scan flops may still be resized.
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Clusters on a grid of about 30 um over the free core, at half that pitch
# around the ring node's word pipeline and read registers. A tile with less
# free area than the share below gets none.
set spare_pitch         30.0
set spare_dense_cells   {u_ring_node.word_* u_ring_node.ring_out_* u_ring_node.packet_address*
                         u_ring_node.data_expected* u_ring_node.read_claimed* u_ring_node.write_claimed*}
set spare_dense_margin  10.0
set spare_clearance     3.0
set spare_edge_margin   5.0
set spare_sample_step   1.0
set spare_min_free      0.2
set spare_columns       ""
set spare_band_rows     0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 at
# 19 ohm/um.
set clock_wire_layer  M5
set clock_cells       {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
                       BUFx24_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set clock_root_cell   BUFx24_ASAP7_75t_SL
set clock_source_cell BUFx12f_ASAP7_75t_SL
set clock_select_cell BUFx2_ASAP7_75t_L
set clock_max_skew    25
set clock_max_slew    50

# Ring tree delay, one buffer at a time until the ring tree's mean arrival
# lags the pixel tree's by this much at SS
set ring_delay_cell   BUFx12f_ASAP7_75t_SL
set ring_delay_limit  8
set ring_delay_lag    20.0
set sram_clock_pin    clk
set sram_clock_depth  3

# No SRAM may lead the mean register arrival by more than this at SS, so
# that the skew over every sink, the SRAM clock pins among them, stays
# inside 80 ps.
set sram_clock_lead   50
set sram_delay_cell   BUFx4_ASAP7_75t_SL
set sram_delay_limit  4

# The cursor buffer's own gate adds its delay to the macro's clock, so its
# tap stands one level nearer the root. At the same level as the curve
# SRAMs, its 264 inputs took about 1,000 hold buffers.
set sram_gate_clock_depth 2
set pixel_root_pin    u_clock_mux.u_pix_root/Y

# Repair margins
# Setup at the end of routing came out up to 20 ps apart between layouts of
# the same aim, so the repair after the tree aims 20 ps beyond zero. Hold
# repair aims at zero on top of the constraints' 8 ps of hold uncertainty.
# A margin of 5 ps placed about 670 buffers that no mode or corner needed on
# the routed layout.
set setup_margin      20
set hold_margin       0
set input_hold_margin 25

# Input ports of mode shift by the clock that times them in mode hi
set shift_input_ports [dict create \
    clk_pix  {in_* cur_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
              scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]} \
    clk_ring {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]

# Hold is repaired with scan_en free, so the shift paths from each QN to the
# next SI are repaired with the functional ones. The SRAMs' hold checks get no
# margin of their own, because the constraints derate only the macros' delays
# and sign-off reads the same constraints. In mode shift the input ports are
# timed from the mean clk_scan arrival over both trees, which lies 10 to 20 ps
# below the tree's own mean, so the ports' earliest arrival moves that much
# earlier for the repair. Set on the registers' clock pins, the margin also
# padded their scan and other inputs, about 100 buffers on trial layouts.
proc with_hold_scope {script} {
    set references {}
    dict for {clock patterns} $::shift_input_ports {
        set reference [at_mean_arrival $clock]
        lappend references $reference $patterns
        set_input_delay {*}$reference -min [expr {-$::input_hold_margin}] [get_ports $patterns]
    }
    unset_case_analysis [get_ports scan_en]

    uplevel #0 $script

    set_case_analysis 0 [get_ports scan_en]
    foreach {reference patterns} $references {
        set_input_delay {*}$reference -min 0 [get_ports $patterns]
    }
}

proc repair_hold {step} {
    with_hold_scope [list repair_timing -hold -hold_margin $::hold_margin {*}[step_options $step]]
}

# Registers and macros that a root cell clocks, through the tree's buffers,
# inverters and clock gates
proc tree_sinks {root_name} {
    set sinks   {}
    set pending {}
    foreach iterm [[[ord::get_db_block] findInst $root_name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend sinks [$inst getName]
            }
        }
    }
    return $sinks
}

# Paths inside one tree are repaired and signed off in the modes hi, lo and
# shift, where the same tree clocks both ends. Only the copies between the
# trees become paths of one clock in capture, so the repair here leaves the
# rest alone.
proc capture_repair_scope {} {
    set ring_sinks  [tree_sinks u_clock_mux.u_ring_root]
    set pixel_sinks [tree_sinks u_clock_mux.u_pix_root]
    puts "capture: [llength $ring_sinks] ring tree sinks, [llength $pixel_sinks] pixel tree sinks"
    if {[llength $ring_sinks] < 100 || [llength $pixel_sinks] < 1000} {
        error "capture: tree sinks not found"
    }
    set_false_path -hold -from [get_cells $ring_sinks]  -to [get_cells $ring_sinks]
    set_false_path -hold -from [get_cells $pixel_sinks] -to [get_cells $pixel_sinks]
}

# The hold repair on the routed layout aims at 4 ps. On the layout of a trial
# run, sign-off's own extraction read hold at FF 0.4 ps below the flow's on
# average over 5,733 endpoints, and up to 3.5 ps below it.
set routed_hold_target 4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Detailed routing starts only with setup on the global routes within 2% of
# the hi period.
set routing_adjustment  0.25
set global_route_limit  -19
set extraction_rules    $platform_dir/rcx_patterns.rules
set filler_cells        {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$vt
    }
}

# ----------------------------------------------------------------------------
# Threshold voltage recovery
# ----------------------------------------------------------------------------

# Data-path SLVT cells go back to LVT in rounds, from those with the most
# setup slack at SS in hi down to 25 ps. A swap costs a cell 5 to 10 ps, and
# no swapped cell may leave its output below the floor, or below the routed
# worst slack where that is lower. Fill and decap cells all go to LVT.
set vt_thresholds       {150 100 70 50 35 25}
set vt_floor            15

# ----------------------------------------------------------------------------
# Outlines
# ----------------------------------------------------------------------------

# Both outlines take the one synthesized netlist, and each builds its stages
# from the floorplan on in a folder of its own. The settings above are the
# base outline's, 337.5 x 135.0 um. The compact outline, 305.1 x 122.04 um, is
# the smallest 2.5:1 rectangle on the row and site grid whose area for global
# placement (core less macros, halos and the pin channels' blockage) takes the
# routed cells of the base layout at 65% or less. Its macro row and channels
# follow from the same rules, and its pins keep the base's edge, layer and
# order, spread over the compact edges. At a density of 0.70,
# global placement left cells over the last curve SRAM, which legalization
# then moved up to 11 um, so the compact places at 0.78. The gaps between
# back-to-back SRAMs leave a strip of 4.3 um clear of halos and clearance,
# 15% of a tile, where the logic in those gaps needs spares too.
switch -- $outline {
    base {
    }
    compact {
        set frozen_die_height 122.04
        set pin_table_mapped  1
        set place_density     0.78
        set spare_min_free    0.10
        set spare_columns     12
        set spare_band_rows   1
    }
    default {
        error "settings: unknown outline $outline"
    }
}
