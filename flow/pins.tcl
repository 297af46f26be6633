# ============================================================================
# pins.tcl  Block pins by edge
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 2_1_floorplan

set block       [ord::get_db_block]
set die         [$block getDieArea]
set die_width   [ord::dbu_to_microns [$die dx]]
set die_height  [ord::dbu_to_microns [$die dy]]
set centre      [expr {$die_width / 2.0}]

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    if {$names eq {}} {
        error "pins: no port matches $pattern"
    }
    return $names
}

# ----------------------------------------------------------------------------
# West: plane streams and cursor writes
# ----------------------------------------------------------------------------

# The west inputs enter above the curve SRAM row, where their registers stand.
set west_bottom [expr {[macro_top $curve_macro] + $macro_halo}]
set west_top    [expr {$die_height - $core_margin}]

set_io_pin_constraint -pin_names [concat [port_names in_*] [port_names cur_*]] \
    -region left:$west_bottom-$west_top

# ----------------------------------------------------------------------------
# East: output stream
# ----------------------------------------------------------------------------

# The outputs leave below the cursor buffer, beside the east output register.
set east_bottom $core_margin
set east_top    [expr {[macro_bottom $cursor_macro] - $macro_halo}]

set_io_pin_constraint -pin_names [port_names out_*] -region right:$east_bottom-$east_top

# ----------------------------------------------------------------------------
# North: clocks, mode, reset, ring and scan
# ----------------------------------------------------------------------------

# The clock sources, the mode pins and the pixel reset, which all feed the
# glitch-free mux, stand in order at the middle of the edge above the tree
# root. The ring interface lies west of them and the scan ports east.
set clock_pins  {clk_hi clk_sel clk_vid scan_mode clk_scan rst_pix_n}
set ring_pins   [concat clk_ring rst_ring_n [port_names ring_in_*] [port_names ring_out_*]]
set scan_pins   [concat scan_en [port_names scan_in*] [port_names scan_out*]]

set clock_span  [expr {[llength $clock_pins] * $pin_pitch}]
set ring_span   [expr {[llength $ring_pins] * $pin_pitch}]
set scan_span   [expr {[llength $scan_pins] * $pin_pitch}]
set clock_west  [expr {$centre - $clock_span / 2.0}]
set clock_east  [expr {$centre + $clock_span / 2.0}]

set_io_pin_constraint -pin_names $clock_pins -region top:$clock_west-$clock_east
set_io_pin_constraint -pin_names $clock_pins -group -order
set_io_pin_constraint -pin_names $ring_pins \
    -region top:[expr {$clock_west - $pin_pitch - $ring_span}]-[expr {$clock_west - $pin_pitch}]
set_io_pin_constraint -pin_names $scan_pins \
    -region top:[expr {$clock_east + $pin_pitch}]-[expr {$clock_east + $pin_pitch + $scan_span}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The pins keep the places that the constraints above gave them in release
# 1.0, so that a chip built around that release takes this one unchanged. The
# table was written from that release's routed DEF by flow/pin_table.py.
# Without a table the pins are placed afresh within their edges.
if {$pin_table ne ""} {
    set channel [open $pin_table r]
    set placed  0
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string match port\t* $line]} {
            continue
        }
        lassign [split $line \t] name layer x_min y_min x_max y_max
        if {[$block findBTerm $name] eq "NULL"} {
            error "pins: $name in $pin_table is no port of the design"
        }
        # Shapes of an odd width in database units have no centre on the grid,
        # so each is drawn from its corners.
        set pin [odb::dbBPin_create [$block findBTerm $name]]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
            [ord::microns_to_dbu $x_min] [ord::microns_to_dbu $y_min] \
            [ord::microns_to_dbu $x_max] [ord::microns_to_dbu $y_max]
        $pin setPlacementStatus FIRM
        incr placed
    }
    close $channel
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
            error "pins: [$bterm getName] has no row in $pin_table"
        }
    }
    puts "pins: $placed pins placed from $pin_table"
} else {
    place_pins \
        -hor_layers       $horizontal_pin_layers \
        -ver_layers       $vertical_pin_layers \
        -corner_avoidance $core_margin \
        -min_distance     2 \
        -min_distance_in_tracks \
        -exclude          bottom:*
}

close_stage 2_2_pins
