# ============================================================================
# clocks.tcl  Pixel clock skew, insertion delay and spare loads
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set skew_limit       80.0
set insertion_limit  350.0
set root_budget      80.0
set port_limit       30.0
set mode_sources     {hi clk_hi lo clk_vid}
set root_pin         u_clock_mux.u_pix_root/Y

# ----------------------------------------------------------------------------
# Mode and corner
# ----------------------------------------------------------------------------

set mode   $env(CLOCK_MODE)
set corner $env(CLOCK_CORNER)
if {![dict exists $mode_sources $mode] || $corner ni {SS TT FF}} {
    record 0 input "mode $mode and corner $corner are not known"
    finish clocks
}
set source_port [dict get $mode_sources $mode]

# One corner a session, so that the generated clock's source latency is
# never taken from another corner's libraries.
read_design_def $env(DEF_FILE)
foreach vt {LVT SLVT} {
    foreach library [list \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $library_dir/$library
    }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeram7_64x256.lib

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints ovl_$mode.sdc]
source $platform_dir/setRC.tcl

# The derates come off, because the stage budget counts on-chip variation
# apart from skew and insertion delay.
unset_timing_derate

# Routed designs are timed on their extracted parasitics, placed ones on
# estimates from the placement.
if {[info exists env(SPEF_FILE)] && $env(SPEF_FILE) ne ""} {
    read_spef $env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# No unused spare is a load of any clock tree. A spare that a metal-only
# change connected is a design cell, and a used spare flop a sink like any
# other.
set block       [ord::get_db_block]
set spare_names {}
foreach inst [$block getInsts] {
    if {[llength [spare_parts [plain_name [$inst getName]]]]} {
        lappend spare_names [plain_name [$inst getName]]
    }
}
set used_spares   [read_used_spares $spare_names]
set unused_spares [dict create]
foreach name $spare_names {
    if {$name ni $used_spares} {
        dict set unused_spares $name 1
    }
}
set clock_names {clk_pix clk_ring clk_hi clk_vid clk_scan}
set spare_loads {}
foreach name [dict keys $unused_spares] {
    foreach iterm [[$block findInst $name] getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set root [clock_root $iterm]
        if {$root in $clock_names} {
            lappend spare_loads "$name/[$mterm getName] from $root"
        }
    }
}
record [expr {[dict size $unused_spares] > 0 && ![llength $spare_loads]}] ${mode}_[string tolower $corner]_spare_sinks \
    "[dict size $unused_spares] unused spares, none on a clock tree, [llength $used_spares] used[misses $spare_loads]"

# ----------------------------------------------------------------------------
# Sinks of the pixel tree
# ----------------------------------------------------------------------------

# A sink is gated when a clock gate stands between it and the root.
proc behind_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            return 1
        }
        if {![is_repeater $inst]} {
            return 0
        }
        set net [[repeater_input $inst] getNet]
    }
    return 0
}

# Every register and SRAM clock pin below the mux's final cell
set gated_sinks [dict create]
set sinks    {}
set repeaters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^ICG} [$master getName]] || [dict exists $unused_spares [plain_name [$inst getName]]]} {
        continue
    }
    if {[$master isBlock]} {
        set clock_pin [$inst findITerm clk]
    } elseif {[$master isSequential]} {
        set clock_pin [$inst findITerm CLK]
    } else {
        continue
    }
    if {$clock_pin ne "NULL" && [clock_root $clock_pin] eq "clk_pix"} {
        set name "[$inst getName]/[[$clock_pin getMTerm] getName]"
        lappend sinks $name
        dict set gated_sinks $name [behind_gate $clock_pin]
    }
}

# Buffers and inverters between the root and the sinks
set pending [list [[[$block findInst u_clock_mux.u_pix_root] findITerm Y] getNet]]
while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_repeater $inst] || [regexp {^ICG} [[$inst getMaster] getName]])} {
            if {[is_repeater $inst]} {
                dict set repeaters [$inst getName] 1
            }
            lappend pending [[repeater_output $inst] getNet]
        }
    }
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------

# Curve writes reach the SRAMs of a disabled plane, so no SRAM clock may be
# taken from below a unit clock gate. The cursor buffer has a gate of its
# own, which must be the only cell besides repeaters on its way to the root.
set sram_gate      u_cursor_buffer_gate.u_gate
set cursor_sram    u_cursor_buffer.u_macro
set misrouted_srams {}
set sram_count  0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr sram_count
    set net     [[$inst findITerm clk] getNet]
    set reached 0
    set cells   {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {[plain_name [$cell getName]] eq "u_clock_mux.u_pix_root"} {
            set reached 1
            break
        }
        if {[is_repeater $cell]} {
            set net [[repeater_input $cell] getNet]
        } elseif {[regexp {^ICG} [[$cell getMaster] getName]]} {
            lappend cells [plain_name [$cell getName]]
            set net [[$cell findITerm CLK] getNet]
        } else {
            lappend cells [plain_name [$cell getName]]
            break
        }
    }
    set expected [expr {[plain_name [$inst getName]] eq $cursor_sram ? [list $sram_gate] : {}}]
    if {!$reached || $cells ne $expected} {
        lappend misrouted_srams "[plain_name [$inst getName]] through {$cells}"
    }
}
set prefix "${mode}_[string tolower $corner]"
record [expr {$sram_count == 10 && ![llength $misrouted_srams]}] ${prefix}_sram_clocks \
    "[expr {$sram_count - [llength $misrouted_srams]}] of $sram_count SRAM clock pins reach the root through repeaters alone, the cursor buffer's through its own gate[misses $misrouted_srams]"

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late arrivals of the rising edge, from the source pin at zero through the
# mux and the tree
set arrivals {}
set gated_arrivals {}
set ungated_arrivals {}
set latest_sink ""
set earliest_sink ""
foreach name $sinks {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        record 0 arrival_[plain_name $name] "no arrival of clk_pix"
        continue
    }
    if {[dict get $gated_sinks $name]} {
        lappend gated_arrivals $arrival
    } else {
        lappend ungated_arrivals $arrival
    }
    if {$arrivals eq {} || $arrival > [tcl::mathfunc::max {*}$arrivals]} {
        set latest_sink $name
    }
    if {$arrivals eq {} || $arrival < [tcl::mathfunc::min {*}$arrivals]} {
        set earliest_sink $name
    }
    lappend arrivals $arrival
}
set root_arrival [get_property [get_pins $root_pin] arrival_max_rise]

set prefix "${mode}_[string tolower $corner]"
record [expr {[dict size $repeaters] > 0}] ${prefix}_tree \
    "[dict size $repeaters] repeaters from the root to [llength $sinks] sinks"
if {[llength $arrivals]} {
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    record [expr {$latest - $earliest <= $skew_limit}] ${prefix}_skew \
        [format "%.1f ps over %d sinks, earliest %.1f ps at %s (limit %.0f ps)" \
            [expr {$latest - $earliest}] [llength $arrivals] $earliest [plain_name $earliest_sink] $skew_limit]
    record [expr {$latest <= $insertion_limit}] ${prefix}_insertion \
        [format "%.1f ps from %s to %s (limit %.0f ps)" \
            $latest $source_port [plain_name $latest_sink] $insertion_limit]
    foreach {kind group} [list gated $gated_arrivals ungated $ungated_arrivals] {
        if {![llength $group]} {
            record 0 ${prefix}_${kind}_sinks "no $kind sink of clk_pix found"
            continue
        }
        set group_latest   [tcl::mathfunc::max {*}$group]
        set group_earliest [tcl::mathfunc::min {*}$group]
        record [expr {$group_latest - $group_earliest <= $skew_limit}] ${prefix}_${kind}_skew \
            [format "%.1f ps over %d %s sinks, %.1f to %.1f ps (limit %.0f ps)" \
                [expr {$group_latest - $group_earliest}] [llength $group] $kind $group_earliest $group_latest $skew_limit]
        record [expr {$group_latest <= $insertion_limit}] ${prefix}_${kind}_insertion \
            [format "%.1f ps from %s to the latest %s sink (limit %.0f ps)" $group_latest $source_port $kind $insertion_limit]
    }
    report_figure ${prefix}_root \
        [format "%.1f ps from %s to %s (budget %.0f ps)" $root_arrival $source_port $root_pin $root_budget]
} else {
    record 0 ${prefix}_sinks "no sink of clk_pix found"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Registers that take the west inputs or drive the east outputs, found through
# the port buffers, held to their mean arrival
set port_registers [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^(in_|cur_|out_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set pending [list [$bterm getNet]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$input && ![$iterm isInputSignal]} {
                continue
            }
            if {!$input && ![$iterm isOutputSignal]} {
                continue
            }
            if {[[$inst getMaster] isSequential]} {
                dict set port_registers [$inst getName] 1
            } elseif {[is_repeater $inst]} {
                set next [expr {$input ? [repeater_output $inst] : [repeater_input $inst]}]
                if {$next ne "NULL"} {
                    lappend pending [$next getNet]
                }
            }
        }
    }
}
set port_arrivals {}
foreach name [dict keys $port_registers] {
    set arrival [get_property [get_pins -quiet $name/CLK] arrival_max_rise]
    if {[string is double -strict $arrival]} {
        lappend port_arrivals $arrival
    }
}
if {[llength $port_arrivals] < [dict size $port_registers] || ![llength $port_arrivals]} {
    record 0 ${prefix}_port_registers \
        "[llength $port_arrivals] of [dict size $port_registers] port registers have a clk_pix arrival"
} else {
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$port_arrivals]] / [llength $port_arrivals]}]
    set spread 0.0
    foreach arrival $port_arrivals {
        set spread [expr {max($spread, abs($arrival - $mean))}]
    }
    record [expr {$spread <= $port_limit}] ${prefix}_port_registers \
        [format "%d registers within %.1f ps of their mean %.1f ps (limit %.0f ps)" \
            [llength $port_arrivals] $spread $mean $port_limit]
}

finish clocks
