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
proc read_pin_table {path} {
    set rows    {}
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string match port\t* $line]} {
            continue
        }
        lappend rows [split $line \t]
    }
    close $channel
    return $rows
}

# Pin centres on a layer's tracks across the edge, upwards from a position
proc track_at_or_above {layer axis position} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu  [ord::microns_to_dbu $position]
    lassign [$grid getGridPattern$axis 0] origin count step
    set index [expr {int(ceil(($dbu - $origin) / double($step) - 1e-9))}]
    return [list [ord::dbu_to_microns [expr {$origin + $index * $step}]] [ord::dbu_to_microns $step]]
}

# On another outline, the table's pins keep their edge, layer and order. The
# west inputs are spread over the logic band in proportion to their places in
# the table, and the north pins keep their offsets from the middle of the
# edge. The east outputs, which the table packs below the cursor buffer, are
# spread over the whole edge below it, because on the compact outline that
# corner also takes the wires of the last curve SRAM's and the cursor
# buffer's pins. Pins of one layer stay two tracks apart, and no pin passes
# its neighbour.
proc map_pin_rows {rows} {
    set table_width  0.0
    set table_height 0.0
    foreach row $rows {
        set table_width  [expr {max($table_width,  [lindex $row 4])}]
        set table_height [expr {max($table_height, [lindex $row 5])}]
    }
    set east_low      1e9
    set east_high     -1e9
    foreach row $rows {
        if {[lindex $row 4] == $table_width} {
            set middle    [expr {([lindex $row 3] + [lindex $row 5]) / 2.0}]
            set east_low  [expr {min($east_low, $middle)}]
            set east_high [expr {max($east_high, $middle)}]
        }
    }
    set table_top     [expr {$table_height - $::core_margin}]
    set west_scale    [expr {($::west_top - $::west_bottom) / ($table_top - $::west_bottom)}]
    set east_scale    [expr {($::east_top - $::east_bottom) / ($east_high - $east_low)}]
    set shift         [expr {$::centre - $table_width / 2.0}]

    set edges [dict create]
    foreach row $rows {
        lassign $row name layer x_min y_min x_max y_max
        if {$x_min == 0.0} {
            set edge     west
            set position [expr {$::west_bottom + (($y_min + $y_max) / 2.0 - $::west_bottom) * $west_scale}]
        } elseif {$x_max == $table_width} {
            set edge     east
            set position [expr {$::east_bottom + (($y_min + $y_max) / 2.0 - $east_low) * $east_scale}]
        } elseif {$y_max == $table_height} {
            set edge     north
            set position [expr {($x_min + $x_max) / 2.0 + $shift}]
        } else {
            error "pins: $name in the table lies on no west, east or north edge"
        }
        dict lappend edges $edge [list $position $row]
    }

    set mapped {}
    dict for {edge pins} $edges {
        set last     -1e9
        set previous [dict create]
        foreach pin [lsort -real -index 0 $pins] {
            lassign $pin position row
            lassign $row name layer x_min y_min x_max y_max
            set axis   [expr {$edge eq "north" ? "X" : "Y"}]
            set lowest [expr {max($position, $last + 0.001)}]
            lassign [track_at_or_above $layer $axis $lowest] centre step
            if {[dict exists $previous $layer]} {
                lassign [track_at_or_above $layer $axis [expr {[dict get $previous $layer] + 2 * $step}]] spaced
                set centre [expr {max($centre, $spaced)}]
            }
            dict set previous $layer $centre
            set last $centre
            switch $edge {
                west {
                    set half [expr {($y_max - $y_min) / 2.0}]
                    lappend mapped [list $name $layer $x_min [expr {$centre - $half}] $x_max [expr {$centre + $half}]]
                }
                east {
                    set half  [expr {($y_max - $y_min) / 2.0}]
                    set depth [expr {$x_max - $x_min}]
                    lappend mapped [list $name $layer [expr {$::die_width - $depth}] [expr {$centre - $half}] \
                                        $::die_width [expr {$centre + $half}]]
                }
                north {
                    set half  [expr {($x_max - $x_min) / 2.0}]
                    set depth [expr {$y_max - $y_min}]
                    lappend mapped [list $name $layer [expr {$centre - $half}] [expr {$::die_height - $depth}] \
                                        [expr {$centre + $half}] $::die_height]
                }
            }
        }
        set limit [expr {$edge eq "west" ? $::west_top : $edge eq "east" ? $::east_top : $::die_width - $::core_margin}]
        if {$last > $limit} {
            error [format "pins: the %s pins end at %.3f um, beyond %.3f um" $edge $last $limit]
        }
    }
    return $mapped
}

if {$pin_table ne ""} {
    set rows [read_pin_table $pin_table]
    if {$pin_table_mapped} {
        set rows [map_pin_rows $rows]
    }
    set placed 0
    foreach row $rows {
        lassign $row name layer x_min y_min x_max y_max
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
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
            error "pins: [$bterm getName] has no row in $pin_table"
        }
    }
    puts "pins: $placed pins placed from $pin_table[expr {$pin_table_mapped ? ", mapped onto the outline" : ""}]"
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
