# ============================================================================
# hold_slack.tcl  Hold slack before repair of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode      $env(HOLD_MODE)
set corner    $env(HOLD_CORNER)
set stage     [expr {[info exists env(HOLD_STAGE)] ? $env(HOLD_STAGE) : "4_2_tree_timed"}]
set endpoints $env(HOLD_CLASSES)
set out_file  $env(HOLD_SLACK)

# One corner and one mode a session, as sign-off reads them
foreach library [corner_libraries $corner] {
    read_liberty $library
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
set sdc_file constraints/ovl_$mode.sdc
read_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------

set channel [open $endpoints r]
gets $channel
set names {}
while {[gets $channel line] >= 0} {
    dict set names [lindex [split $line \t] 4] 1
}
close $channel

set channel [open $out_file w]
puts $channel "endpoint\tslack_ps"
foreach name [dict keys $names] {
    if {[regexp {/} $name]} {
        set object [get_pins -quiet $name]
    } else {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        error "hold_slack: $name not found in $stage"
    }
    set slack [get_property $object slack_min]
    if {$slack eq "" || [string is alpha $slack]} {
        set text untimed
    } else {
        set text [format %.1f $slack]
    }
    puts $channel "$name\t$text"
}
close $channel
puts "hold_slack: [dict size $names] endpoints in mode $mode at $corner written to $out_file"
