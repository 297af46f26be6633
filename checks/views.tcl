# ============================================================================
# views.tcl  Hand-off views of one mode, corner and grade
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set corner_conditions  {SS {0.63 100} TT {0.70 25} FF {0.77 0}}
set mode_clocks        {hi {clk_hi clk_vid clk_ring} lo {clk_hi clk_vid clk_ring} shift {clk_scan}}
set grade_periods      {943 841}
set common_grade       841
set blocked_layers     {M1 M2 M3 M4 M5 M6 M7 M8}
set supply_layer       M9
set setup_corners      {SS}
set hold_corners       {SS FF}

# ----------------------------------------------------------------------------
# Corner, grade and views
# ----------------------------------------------------------------------------

# The grade is named by its hi period in ps, as in the views' names.
set mode   $env(VIEW_MODE)
set corner $env(VIEW_CORNER)
set period [environment_value HI_PERIOD_PS none]
if {![dict exists $corner_conditions $corner] || ![dict exists $mode_clocks $mode] || $period ni $grade_periods} {
    record 0 input "mode $mode, corner $corner and grade $period are not known"
    finish views
}
set clock_pins [dict get $mode_clocks $mode]
set prefix     "${mode}_[string tolower $corner]_$period"
set views_dir  $env(VIEWS_DIR)
set lef_file   $views_dir/ovl.lef
set lib_file   $views_dir/ovl_${mode}_${corner}_$period.lib
set netlist    $views_dir/ovl.v
set spef_file  $views_dir/ovl_rcx_patterns.spef
set sdc_file   $views_dir/ovl_${mode}_$period.sdc

# The abstract and the netlist serve every mode, corner and grade, so the
# run of mode hi at SS of one grade alone holds them to the layout. The one
# SPEF serves every corner too, and every run times with it.
set common_views [expr {$mode eq "hi" && $corner eq "SS" && $period == $common_grade}]

set inputs [list $lib_file $netlist $spef_file $sdc_file]
if {$common_views} {
    lappend inputs $lef_file
}
foreach file $inputs {
    if {![file exists $file]} {
        record 0 input "$file is missing"
        finish views
    }
}

# The tool's messages of a command are kept in the log, and its error and
# warning lines are returned.
proc messages_of {command} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $command} error]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    set found [lsearch -all -inline -regexp [split $text \n] {^\[(ERROR|WARNING)}]
    if {$failed && ![llength $found]} {
        lappend found $error
    }
    return [list $failed $found]
}

# Ports that are missing, extra or of another direction
proc port_differences {found expected} {
    set differ {}
    foreach name [lsort -unique [concat [dict keys $found] [dict keys $expected]]] {
        if {![dict exists $found $name]} {
            lappend differ "$name missing"
        } elseif {![dict exists $expected $name]} {
            lappend differ "$name extra"
        } elseif {[dict get $found $name] ne [dict get $expected $name]} {
            lappend differ "$name [dict get $found $name]"
        }
    }
    return $differ
}

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

# link_design later replaces the layout's block with the netlist, so what
# the views are held to is kept here first.
read_design_def $env(DEF_FILE)
set block [ord::get_db_block]
set die   [$block getDieArea]

set def_ports  [dict create]
set def_shapes [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set def_shapes $name supply
        continue
    }
    dict set def_ports $name [string tolower [$bterm getIoType]]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    dict set def_shapes $name [lsort $shapes]
}

set def_straps [dict create]
foreach net_name {VDD VSS} {
    set count 0
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $supply_layer} {
                    incr count
                }
            }
        }
    }
    dict set def_straps $net_name $count
}

set wired_nets [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wired_nets [$net getName] 1
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$common_views} {
    read_lef $lef_file
    set macro     [[ord::get_db] findMaster ovl]
    set tolerance [ord::microns_to_dbu 0.001]
    if {$macro eq "NULL"} {
        record 0 abstract_macro "$lef_file holds no macro ovl"
        finish views
    }

    record [expr {[$macro getWidth] == [$die dx] && [$macro getHeight] == [$die dy]}] abstract_size \
        [format "%.3f x %.3f um (die %.3f x %.3f um)" [microns [$macro getWidth]] [microns [$macro getHeight]] \
            [microns [$die dx]] [microns [$die dy]]]

    set lef_shapes [dict create]
    set lef_use    [dict create]
    foreach mterm [$macro getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set lef_shapes [$mterm getName] [lsort $shapes]
        dict set lef_use    [$mterm getName] [$mterm getSigType]
    }
    set missing [lmap name [dict keys $def_shapes] {if {[dict exists $lef_shapes $name]} continue; set name}]
    set extra   [lmap name [dict keys $lef_shapes] {if {[dict exists $def_shapes $name]} continue; set name}]
    record [expr {![llength $missing] && ![llength $extra]}] abstract_pins \
        "[dict size $lef_shapes] pins, [dict size $def_shapes] ports in the DEF,\
         [llength $missing] missing[misses $missing], [llength $extra] extra[misses $extra]"

    # Each signal pin is one shape on one layer, compared corner by corner.
    set moved {}
    dict for {name expected} $def_shapes {
        if {$expected eq "supply" || ![dict exists $lef_shapes $name]} {
            continue
        }
        set actual [dict get $lef_shapes $name]
        set same   [expr {[llength $actual] == [llength $expected]}]
        if {$same} {
            foreach shape $actual reference $expected {
                if {[lindex $shape 0] ne [lindex $reference 0]} {
                    set same 0
                }
                foreach value [lrange $shape 1 end] target [lrange $reference 1 end] {
                    if {abs($value - $target) > $tolerance} {
                        set same 0
                    }
                }
            }
        }
        if {!$same} {
            lappend moved "$name [join [lsort -unique [lmap shape $actual {lindex $shape 0}]] /]"
        }
    }
    record [expr {![llength $moved]}] abstract_pin_shapes \
        "[dict size $def_ports] signal pins, [llength $moved] off the DEF's layer or place[misses $moved]"

    set supply_detail {}
    set supply_good   1
    foreach {net_name use} {VDD POWER VSS GROUND} {
        if {![dict exists $lef_shapes $net_name]} {
            set supply_good 0
            lappend supply_detail "$net_name missing"
            continue
        }
        set layers [lsort -unique [lmap shape [dict get $lef_shapes $net_name] {lindex $shape 0}]]
        set count  [llength [dict get $lef_shapes $net_name]]
        set straps [dict get $def_straps $net_name]
        if {$layers ne $supply_layer || $count != $straps || [dict get $lef_use $net_name] ne $use} {
            set supply_good 0
        }
        lappend supply_detail "$net_name [string tolower [dict get $lef_use $net_name]] $count shapes on [join $layers /] ($straps $supply_layer straps)"
    }
    record $supply_good abstract_supply [join $supply_detail {, }]

    set blocked          {}
    set supply_blockages 0
    foreach box [$macro getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$macro getWidth] && [$box yMax] >= [$macro getHeight]} {
            lappend blocked [$layer getName]
        }
        if {[$layer getName] eq $supply_layer} {
            incr supply_blockages
        }
    }
    set unblocked [lmap layer $blocked_layers {if {$layer in $blocked} continue; set layer}]
    record [expr {![llength $unblocked] && !$supply_blockages}] abstract_blockages \
        "[llength $blocked_layers] layers to block, [llength $unblocked] not blocked over the outline[misses $unblocked],\
         $supply_blockages blockages on $supply_layer"
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The corner's cell libraries come first, as the flow reads them, so that
# their units stand.
foreach library [corner_libraries $corner] {
    read_liberty $library
}

lassign [messages_of {read_liberty $lib_file}] failed messages
record [expr {!$failed && ![llength [lsearch -all -regexp $messages {^\[ERROR}]]}] ${prefix}_liberty_read \
    "[file tail $lib_file], [llength $messages] errors and warnings"
set liberty_cell [get_lib_cells -quiet */ovl]
if {[llength $liberty_cell] != 1} {
    record 0 ${prefix}_liberty_cell "[llength $liberty_cell] cells named ovl"
    finish views
}

set liberty_ports [dict create]
set clocks        {}
foreach pin [get_lib_pins -of_objects $liberty_cell] {
    dict set liberty_ports [get_name $pin] [get_property $pin direction]
    if {[get_property $pin is_clock]} {
        lappend clocks [get_name $pin]
    }
}
set differ [port_differences $liberty_ports $def_ports]
record [expr {![llength $differ]}] ${prefix}_liberty_ports \
    "[dict size $liberty_ports] pins of [get_full_name $liberty_cell], [dict size $def_ports] signal ports in the DEF,\
     [llength $differ] differ[misses $differ]"

set not_clocks [lmap pin $clock_pins {if {$pin in $clocks} continue; set pin}]
record [expr {![llength $not_clocks]}] ${prefix}_liberty_clocks \
    "clock pins [join [lsort $clocks] {, }], [llength $not_clocks] of [llength $clock_pins] not a clock[misses $not_clocks]"

set channel [open $lib_file]
set liberty_text [read $channel]
close $channel
set voltage     none
set temperature none
regexp {nom_voltage\s*:\s*([-+0-9.eE]+)} $liberty_text -> voltage
regexp {nom_temperature\s*:\s*([-+0-9.eE]+)} $liberty_text -> temperature
lassign [dict get $corner_conditions $corner] target_voltage target_temperature
record [expr {[string is double -strict $voltage] && [string is double -strict $temperature]
              && abs($voltage - $target_voltage) < 0.001 && abs($temperature - $target_temperature) < 0.01}] \
    ${prefix}_liberty_corner "$voltage V $temperature C (target $target_voltage V $target_temperature C)"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

lassign [messages_of {read_verilog $netlist; link_design ovl}] failed messages
if {$failed} {
    record 0 ${prefix}_netlist_link "[file tail $netlist] does not link[misses $messages]"
    finish views
}
set block      [ord::get_db_block]
set unresolved {}
set masters    [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set masters $master 1
    if {[sta::find_liberty_cell $master] in {NULL {}}} {
        lappend unresolved "[$inst getName] $master"
    }
}
record [expr {![llength $unresolved]}] ${prefix}_netlist_link \
    "[llength [$block getInsts]] instances of [dict size $masters] masters, [llength $unresolved] without a Liberty cell[misses $unresolved]"

if {$common_views} {
    set netlist_ports [dict create]
    foreach bterm [$block getBTerms] {
        dict set netlist_ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
    set differ [port_differences $netlist_ports $def_ports]
    record [expr {![llength $differ]}] netlist_ports \
        "[dict size $netlist_ports] ports of ovl, [dict size $def_ports] signal ports in the DEF, [llength $differ] differ[misses $differ]"
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

lassign [messages_of {read_spef $spef_file}] failed spef_messages

# Drivers left without parasitics are listed one pin a line, and only those
# on nets with wires in the layout count as misses.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set bare     {}
set unwired  0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} {
        continue
    }
    # A driver that names no pin or port is a miss. One whose pin has no net
    # (an unused output, such as a full adder's CON) drives no wire.
    set objects [concat [get_pins -quiet $driver] [get_ports -quiet $driver]]
    if {![llength $objects]} {
        lappend bare $driver
        continue
    }
    if {[llength [get_ports -quiet $driver]]} {
        set net [get_nets -quiet -of_objects $objects]
    } else {
        set pin [lindex $objects 0]
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
        set net [expr {[$iterm getNet] eq "NULL" ? {} : [get_nets -quiet -of_objects $pin]}]
    }
    if {[llength $net] && [dict exists $wired_nets [get_full_name $net]]} {
        lappend bare $driver
    } else {
        incr unwired
    }
}
record [expr {!$failed && ![llength $spef_messages] && ![llength $bare]}] ${prefix}_parasitics \
    "[file tail $spef_file], [llength $spef_messages] errors and warnings[misses $spef_messages],\
     [llength $bare] drivers of wired nets unannotated[misses $bare], $unwired drivers of nets without wires"

lassign [messages_of {read_sdc $sdc_file}] failed sdc_messages
record [expr {!$failed && ![llength $sdc_messages]}] ${prefix}_constraints \
    "[file tail $sdc_file], [llength [all_clocks]] clocks, [llength $sdc_messages] errors and warnings[misses $sdc_messages]"

# The written constraints hold the grade's hi period, so that no view of one
# grade is handed off as the other's.
set hi_clock [get_clocks -quiet clk_hi]
set written  [expr {[llength $hi_clock] ? [get_property $hi_clock period] : "none"}]
record [expr {[string is double -strict $written] && abs($written - $period) < 0.01}] ${prefix}_hi_period \
    "clk_hi $written ps in [file tail $sdc_file] (grade $period ps)"

# A slack beyond a microsecond means that no path was timed.
foreach {side name corners} [list max setup $setup_corners min hold $hold_corners] {
    set slack [expr {1e12 * [sta::worst_slack_cmd $side]}]
    set text  [format "worst %s slack %.1f ps in mode %s" $name $slack $mode]
    if {$corner in $corners} {
        record [expr {$slack >= 0 && $slack < 1e6}] ${prefix}_$name $text
    } else {
        report_figure ${prefix}_$name $text
    }
}

finish views
