# ============================================================================
# macros.tcl  Curve SRAM row and cursor buffer placement
# ============================================================================

set block       [ord::get_db_block]
set core        [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# Macro origins go on the site grid in x and on the M4 track pitch in y,
# which keeps the macros' M4 pin stubs on tracks.
set grid_x      [ord::dbu_to_microns [[[[ord::get_db] findMaster $tap_cell] getSite] getWidth]]
set grid_y      0.048

proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc find_macro {master_name instance_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name
            && [regexp "^[string map {. \\.} $instance_name]\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master_name under $instance_name"
    }
    return [lindex $found 0]
}

proc master_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Cursor buffer
# ----------------------------------------------------------------------------

# R0 puts its pins on the west edge, facing the cursor logic. It takes the
# north-east corner, flush with the core so no short rows are left beside it.
set cursor          [find_macro $cursor_macro $cursor_instance]
lassign [master_size $cursor] cursor_width cursor_height
set cursor_x        [snap [expr {$core_right - $cursor_width}] $core_left $grid_x]
set cursor_y        [snap [expr {$core_top - $cursor_height}] 0.0 $grid_y]

place_macro -macro_name [$cursor getName] -location [list $cursor_x $cursor_y] -orientation R0 -exact

# ----------------------------------------------------------------------------
# Curve SRAM row
# ----------------------------------------------------------------------------

# The nine curve SRAMs stand along the south edge in pipeline order. Pairs face
# their pin edges (MY east, R0 west) across a shared channel, the last one faces
# east to the output logic under the cursor buffer, and the free width is shared
# out evenly between the units.
set curve_insts     {}
foreach name $curve_order {
    lappend curve_insts [find_macro $curve_macro $name]
}
set curve_width     [lindex [master_size [lindex $curve_insts 0]] 0]

set pair_width      [expr {2 * $curve_width + $pin_channel}]
set units           [expr {([llength $curve_insts] + 1) / 2}]
set row_left        $core_left
set row_right       [expr {$cursor_x - $pin_channel}]
set unit_width      [expr {($units - 1) * $pair_width + $curve_width}]
set unit_gap        [expr {($row_right - $row_left - $unit_width) / ($units - 1)}]
if {$unit_gap < 0} {
    error "macros: the curve row needs [format %.1f $unit_width] um, the core gives [format %.1f [expr {$row_right - $row_left}]] um"
}
puts [format "macros: curve row %.2f to %.2f um, %.2f um between units, %.2f um channels" \
    $row_left $row_right $unit_gap $pin_channel]

set row_y           [snap $core_bottom 0.0 $grid_y]
set x               $row_left
set index           0
foreach inst $curve_insts {
    if {$index % 2 == 0} {
        set orientation MY
        set next_x      [expr {$x + $curve_width + $pin_channel}]
    } else {
        set orientation R0
        set next_x      [expr {$x + $curve_width + $unit_gap}]
    }
    place_macro -macro_name [$inst getName] -location [list [snap $x $core_left $grid_x] $row_y] \
        -orientation $orientation -exact
    set x           $next_x
    incr index
}

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------

# The channels between facing pin edges carry the macros' wires north. Global
# placement keeps logic out of them, and later buffers may still stand there.
foreach {west east} $curve_insts {
    if {$east eq ""} {
        break
    }
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    create_blockage -soft -region [list \
        [ord::dbu_to_microns [$west_box xMax]] [ord::dbu_to_microns [$west_box yMin]] \
        [ord::dbu_to_microns [$east_box xMin]] [ord::dbu_to_microns [$east_box yMax]]]
}

foreach inst [concat $curve_insts [list $cursor]] {
    $inst setPlacementStatus FIRM
}
