# ============================================================================
# route.tcl  Scratch routing of the ECO's touched nets
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set eco_dir $env(ECO_FLOW_DIR)

# The router moves wires of every net near the ones it routes, clock trunks
# included, whatever their wire type. This session therefore reads the
# patched DEF, turns every other net into a special net that holds its
# wires as special shapes, routes the touched nets alone and writes a DEF
# from which only their wiring is taken.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_dir/7_1_patched.def

set block [ord::get_db_block]

set touched [dict create]
set channel [open $eco_dir/touched_nets.txt r]
while {[gets $channel name] >= 0} {
    dict set touched $name 1
}
close $channel

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

set held   0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    set iterator     [odb::new_dbWireShapeItr]
    set shape        [odb::new_dbShape]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via eq "NULL"} {
                set via [odb::dbShape_getVia $shape]
            }
            odb::dbSBox_create $special_wire $via {*}[odb::dbShape_getViaXY $shape] NONE
        } else {
            odb::dbSBox_create $special_wire [odb::dbShape_getTechLayer $shape] \
                [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
                [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
        }
        incr shapes
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco route: $held nets held with $shapes shapes, [dict size $touched] nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets that only gained pins keep their wires on every layer, while the new
# wiring keeps below the layers that the change need not open: the global
# routes get no capacity above them.
set eco_layers  M2-M4
set held_layers {M5 M6 M7}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer $held_layers {
    set_global_routing_layer_adjustment $layer 1.0
}

set report_dir $eco_dir/reports
file mkdir $report_dir

global_route -congestion_report_file $report_dir/eco_congestion.rpt -verbose
detailed_route \
    -output_drc   $report_dir/eco_drt_violations.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1

# Every touched net with more than one pin must now have wires.
set open_nets {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: touched net $name is missing"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open_nets $name
    }
}
if {[llength $open_nets] > 0} {
    error "eco route: [llength $open_nets] touched nets left unrouted: [lrange $open_nets 0 9]"
}

check_antennas -report_file $report_dir/eco_antennas.rpt

write_def $eco_dir/7_2_scratch.def
