# ============================================================================
# cells.tcl  Cell count, utilization, SLVT share and spare cells
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set planned_cells    61000
set slvt_share_limit 32.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set def_file [expr {[info exists env(DEF_FILE)] ? $env(DEF_FILE) : "$build_dir/3_2_detail_place.def"}]
read_design_def $def_file

set block     [ord::get_db_block]
set core      [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spares that a metal-only change connected count as design cells, and
# the rules below hold for the others.
set spare_table [read_spare_table [environment_value SPARE_TABLE $build_dir/spares.tsv]]
set used_spares [read_used_spares [dict keys $spare_table]]

set spare_insts [dict create]
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {([dict exists $spare_table $name] || [llength [spare_parts $name]]) && $name ni $used_spares} {
        dict set spare_insts $name $inst
    }
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

# Taps and macros count in the utilization but not as cells. Fill and
# decaps count in neither, and unused spares apart.
set cells       0
set slvt_cells  0
set cell_area   0.0
set slvt_area   0.0
set other_area  0.0
set spare_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock] || [is_tap $master]} {
        set other_area [expr {$other_area + $area}]
        continue
    }
    if {[dict exists $spare_insts [plain_name [$inst getName]]]} {
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $area}]
    }
}

set utilization [expr {100.0 * ($cell_area + $spare_area + $other_area) / $core_area}]
set slvt_share  [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]

# The planned size is the specification's corrected plan before the clock
# tree and hold repair, so it is tracked here and not held as a limit.
report_figure placed_cells \
    [format "%d cells, %+.1f%% against the planned size of about %d" \
        $cells [expr {100.0 * ($cells - $planned_cells) / $planned_cells}] $planned_cells]
report_figure spare_cells \
    [format "%d unused spares of %.1f um2, %.2f%% of the design's cell area, %d used" \
        [dict size $spare_insts] $spare_area [expr {100.0 * $spare_area / max($cell_area, 1e-9)}] \
        [llength $used_spares]]
report_figure utilization \
    [format "%.1f%% of %.0f um2 core with taps, macros and spares" $utilization $core_area]
record [expr {$slvt_share <= $slvt_share_limit}] slvt_share \
    [format "%.1f%% of cells (%d), %.1f%% of cell area (limit %.0f%% of cells)" \
        $slvt_share $slvt_cells [expr {100.0 * $slvt_area / max($cell_area, 1e-9)}] $slvt_share_limit]

# ----------------------------------------------------------------------------
# Spare rules
# ----------------------------------------------------------------------------

# Every spare of the table stands in the layout, and no other cell has a
# spare name.
set missing {}
foreach name [dict keys $spare_table] {
    if {[$block findInst $name] eq "NULL"} {
        lappend missing $name
    }
}
set strangers {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[string match spare_* $name] && ![dict exists $spare_table $name]} {
        lappend strangers $name
    }
}
record [expr {[dict size $spare_table] > 0 && ![llength $missing] && ![llength $strangers]}] spare_instances \
    "[dict size $spare_insts] unused spares in the layout, [llength $missing] of the table missing[misses $missing], [llength $strangers] not in the table[misses $strangers]"

# Master
set swapped {}
dict for {name inst} $spare_insts {
    if {[dict exists $spare_table $name] && [[$inst getMaster] getName] ne [dict get $spare_table $name master]} {
        lappend swapped "$name [[$inst getMaster] getName]"
    }
}
record [expr {[dict size $spare_insts] > 0 && ![llength $swapped]}] spare_masters \
    "[expr {[dict size $spare_insts] - [llength $swapped]}] of [dict size $spare_insts] unused spares keep the master of the table[misses $swapped]"

# Place and orientation against the placed stage, and fixed
set place_def [environment_value SPARE_PLACE_DEF $build_dir/3_2_detail_place.def]
if {![file readable $place_def]} {
    record 0 spare_places "$place_def is missing"
} else {
    set places [read_spare_places $place_def]
    set moved {}
    dict for {name inst} $spare_insts {
        lassign [$inst getLocation] x y
        set now [list $x $y [$inst getOrient]]
        if {![dict exists $places $name]} {
            lappend moved "$name not placed in the reference"
            continue
        }
        lassign [dict get $places $name] master status ref_x ref_y ref_orient
        if {$now ne [list $ref_x $ref_y $ref_orient]} {
            lappend moved [format "%s at %.3f %.3f %s, was %.3f %.3f %s" $name \
                [microns $x] [microns $y] [lindex $now 2] [microns $ref_x] [microns $ref_y] $ref_orient]
        } elseif {![$inst isFixed] || $status ne "FIXED"} {
            lappend moved "$name [$inst getPlacementStatus]"
        }
    }
    record [expr {[dict size $spare_insts] > 0 && ![llength $moved]}] spare_places \
        "[expr {[dict size $spare_insts] - [llength $moved]}] of [dict size $spare_insts] unused spares fixed at their place in $place_def[misses $moved]"
}

# Ties. Each input of a spare, the flops' clock, scan enable and scan input
# included, is on its own cluster's tie net of its kind, and each output is
# open. A tie cell drives its own net.
proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq $direction && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend found $iterm
        }
    }
    return $found
}

proc net_name {iterm} {
    return [expr {[$iterm getNet] eq "NULL" ? "" : [plain_name [[$iterm getNet] getName]]}]
}

set wrong_ties {}
set open_misses {}
set tie_cells 0
dict for {name inst} $spare_insts {
    set parts [spare_parts $name]
    if {![llength $parts]} {
        continue
    }
    lassign $parts cluster kind
    set tie_net spare_${cluster}_[spare_tie $kind]
    if {$kind in {tiehi tielo}} {
        incr tie_cells
        set outputs [signal_iterms $inst OUTPUT]
        if {[llength $outputs] != 1 || [net_name [lindex $outputs 0]] ne $tie_net} {
            lappend wrong_ties "$name drives [net_name [lindex $outputs 0]]"
        }
        continue
    }
    foreach iterm [signal_iterms $inst INPUT] {
        if {[net_name $iterm] ne $tie_net} {
            lappend wrong_ties "$name/[[$iterm getMTerm] getName] on [expr {[net_name $iterm] eq {} ? {no net} : [net_name $iterm]}]"
        }
    }
    foreach iterm [signal_iterms $inst OUTPUT] {
        if {[net_name $iterm] ne ""} {
            lappend open_misses "$name/[[$iterm getMTerm] getName] on [net_name $iterm]"
        }
    }
}
record [expr {[dict size $spare_insts] > 0 && ![llength $wrong_ties]}] spare_ties \
    "inputs of [expr {[dict size $spare_insts] - $tie_cells}] unused spares on their own cluster's tie nets, $tie_cells tie cells[misses $wrong_ties]"
record [expr {[dict size $spare_insts] > 0 && ![llength $open_misses]}] spare_outputs \
    "outputs of unused spares unconnected[misses $open_misses]"

# A tie net holds its tie cell and inputs of its own cluster's spares alone,
# so no buffer was put on it. Where a metal-only change used the tie cell,
# its net is a design net.
set tie_nets 0
set crowded {}
dict for {name inst} $spare_insts {
    set parts [spare_parts $name]
    if {[lindex $parts 1] ni {tiehi tielo}} {
        continue
    }
    set cluster [lindex $parts 0]
    set net_name spare_${cluster}_[spare_tie [lindex $parts 1]]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend crowded "$net_name missing"
        continue
    }
    incr tie_nets
    foreach iterm [$net getITerms] {
        set other [plain_name [[$iterm getInst] getName]]
        if {$other eq $name} {
            continue
        }
        set other_parts [spare_parts $other]
        if {[lindex $other_parts 0] ne $cluster || [[$iterm getMTerm] getIoType] ne "INPUT"
            || [lindex $other_parts 1] in {tiehi tielo}} {
            lappend crowded "$net_name reaches $other/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend crowded "$net_name reaches a port"
    }
}
record [expr {$tie_nets > 0 && ![llength $crowded]}] spare_tie_nets \
    "$tie_nets tie nets hold their tie cell and their own cluster's spare inputs alone[misses $crowded]"

# Scan chains, clock trees and hold repair
proc spare_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "" : [net_name $iterm]}]
}

set chain_file [environment_value SCAN_CHAINS $build_dir/scan_chains.tsv]
set flops [dict create]
dict for {name inst} $spare_insts {
    if {[lindex [spare_parts $name] 1] eq "flop"} {
        dict set flops $name $inst
    }
}
if {![file readable $chain_file] || [catch {read_chain_instances $chain_file} chained]} {
    record 0 spare_scan_chains "chain table $chain_file is missing or has no instance column"
} else {
    set scanned {}
    dict for {name inst} $spare_insts {
        if {[dict exists $chained $name]} {
            lappend scanned "$name in the table"
        }
    }
    dict for {name inst} $flops {
        set cluster [lindex [spare_parts $name] 0]
        if {[spare_pin_net $inst SI] ne "spare_${cluster}_low"} {
            lappend scanned "$name/SI on [spare_pin_net $inst SI]"
        }
    }
    record [expr {[dict size $flops] > 0 && ![llength $scanned]}] spare_scan_chains \
        "[dict size $flops] unused spare flops, none in $chain_file and every scan input tied[misses $scanned]"
}

set clocked {}
dict for {name inst} $flops {
    set cluster [lindex [spare_parts $name] 0]
    set root    [clock_root [$inst findITerm CLK]]
    if {[spare_pin_net $inst CLK] ne "spare_${cluster}_low" || $root ne ""} {
        lappend clocked "$name/CLK on [spare_pin_net $inst CLK][expr {$root eq {} ? {} : " from $root"}]"
    }
}
record [expr {[dict size $flops] > 0 && ![llength $clocked]}] spare_clock_trees \
    "clock pins of [dict size $flops] unused spare flops tied, on no tree[misses $clocked]"

# Cells that the repair steps add carry the source TIMING, hold buffers
# among them.
set repaired {}
dict for {name inst} $spare_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[$cell getSourceType] eq "TIMING" || [regexp {^hold[0-9]+$} [$cell getName]]} {
                lappend repaired "[plain_name [$cell getName]] on [plain_name [$net getName]]"
            }
        }
    }
}
set repaired [lsort -unique $repaired]
record [expr {[dict size $spare_insts] > 0 && ![llength $repaired]}] spare_hold_repair \
    "no cell of the repair on a net of an unused spare[misses $repaired]"

finish cells
