# ============================================================================
# hold_slack.tcl  Hold slack of buffered endpoints at one stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode       $env(HOLD_MODE)
set corner     $env(HOLD_CORNER)
set stage      $env(HOLD_STAGE)
set parasitics $env(HOLD_PARASITICS)
set endpoints  $env(HOLD_CLASSES)
set out_file   $env(HOLD_SLACK)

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

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The routing stage's repair reads global routes, which are made again here
# from the same placement and settings.
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_global_routing_layer_adjustment $signal_layers $routing_adjustment
        global_route
        estimate_parasitics -global_routing
    }
    extracted {
        read_spef $build_dir/$stage.spef
    }
    default {
        error "hold_slack: unknown parasitics $parasitics"
    }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set channel [open $endpoints r]
gets $channel
set names {}
while {[gets $channel line] >= 0} {
    dict set names [lindex [split $line \t] 4] 1
}
close $channel

# Clock pin of the register or macro that owns an endpoint pin
proc clock_pin {name} {
    set inst [[ord::get_db_block] findInst [lindex [split $name /] 0]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
            return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return ""
}

# Delay that each hold buffer on a path adds, from the point ahead of it to
# its output
proc chain_delays {path} {
    set delays {}
    set previous ""
    foreach point [get_property $path points] {
        set pin     [get_full_name [get_property $point pin]]
        set cell    [lindex [split $pin /] 0]
        set arrival [get_property $point arrival]
        if {[string match hold* $cell] && [string match */Y $pin] && $previous ne ""} {
            lappend delays [format "%s=%.1f" $cell [expr {$arrival - $previous}]]
        }
        if {![string match hold* $cell] || [string match */Y $pin]} {
            set previous $arrival
        }
    }
    return [join $delays ,]
}

set channel [open $out_file w]
puts $channel "endpoint\tslack_ps\tarrival_ps\trequired_ps\tclock_ps\thold_buffers_ps"
foreach name [dict keys $names] {
    if {[regexp {/} $name]} {
        set object [get_pins -quiet $name]
    } else {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        error "hold_slack: $name not found in $stage"
    }
    set path [lindex [find_timing_paths -path_delay min -to $object] 0]
    if {$path eq ""} {
        puts $channel "$name\tuntimed\t\t\t\t"
        continue
    }
    set clock ""
    if {[regexp {/} $name]} {
        set pin [clock_pin $name]
        if {$pin ne ""} {
            set clock [format %.1f [get_property $pin arrival_min_rise]]
        }
    }
    puts $channel [format "%s\t%.1f\t%.1f\t%.1f\t%s\t%s" $name [get_property $path slack] \
        [get_property $path arrival] [get_property $path required] $clock [chain_delays $path]]
}
close $channel
puts "hold_slack: [dict size $names] endpoints of $stage in mode $mode at $corner ($parasitics) written to $out_file"
