# ============================================================================
# scan.tcl  Scan flop replacement and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Replacement, after the floorplan
# ----------------------------------------------------------------------------

# Each DFFHQNx1-3 becomes the SDFHx1-3 of the same drive and Vt. Both have QN
# alone, so D, CLK and QN keep their nets. SE goes to scan_en at once, and SI
# stays open until the chains are stitched by location.
proc replace_scan_flops {} {
    set block       [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx[123]_} [[$inst getMaster] getName]]
            && ![string match $::scan_excluded [$inst getName]]} {
            lappend flops $inst
        }
    }

    foreach inst $flops {
        set name        [$inst getName]
        set scan_name   [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]
        set scan_master [[ord::get_db] findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            error "scan: no master $scan_name for $name"
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
    }
    puts "scan: [llength $flops] flops replaced by scan flops"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree of a flop is found by walking from its clock pin up through
# buffers, inverters and clock gates to the root cell, and from there to the
# clock ports that the root selects from.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst getFirstInput] getNet]
        } else {
            return $inst
        }
    }
    return NULL
}

proc root_ports {root} {
    set ports {}
    if {[string match *dbNet $root]} {
        set nets [list $root]
    } else {
        set nets {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    foreach net $nets {
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
    }
    return $ports
}

# ----------------------------------------------------------------------------
# Stitching, after global placement
# ----------------------------------------------------------------------------

# A slab's flops run in a snake of horizontal bands from its north end down.
proc snake_order {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {-int($y / $band)}]
        set key [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Flops of one tree are cut into slabs of equal count from west to east, one
# slab a chain, and each slab is ordered as a snake.
proc chains_by_location {flops count band} {
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set flops {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend flops [lindex $item 1]
    }
    set total  [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set order [snake_order [lrange $flops $first $last] $band]

        # A chain never ends on the first flop of a synchronizer, because its
        # output, which may be metastable, would then drive scan_out.
        set end [lindex $order end]
        if {[string match $::synchronizer_first_stage [$end getName]]} {
            set order [lreplace $order end-1 end $end [lindex $order end-1]]
        }
        lappend chains $order
    }
    return $chains
}

# Removes buffers and tie cells left driving nothing.
proc remove_dead_drivers {net} {
    if {[$net getBTermCount] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach input $inputs {
                remove_dead_drivers $input
            }
        }
    }
    odb::dbNet_destroy $net
}

proc stitch_scan_chains {chain_file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Scan flops by clock tree
    set ring_flops  {}
    set pixel_flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
            continue
        }
        set ports [root_ports [clock_root [$inst findITerm CLK]]]
        if {"clk_ring" in $ports} {
            lappend ring_flops $inst
        } elseif {"clk_hi" in $ports && "clk_vid" in $ports} {
            lappend pixel_flops $inst
        } else {
            error "scan: [$inst getName] is on no known clock tree (root ports: $ports)"
        }
    }

    # Chains 0 to 11 run on the pixel tree and 12 to 15 on the ring tree, as
    # the scan ports' constraints assume.
    set band   [expr {int($::scan_band * $dbu)}]
    set chains [concat \
        [chains_by_location $pixel_flops $::pixel_chains $band] \
        [chains_by_location $ring_flops  $::ring_chains  $band]]

    set report [open $chain_file w]
    puts $report "chain\tclock\tposition\tinstance\tinverted"
    set index 0
    foreach chain $chains {
        set clock [expr {$index < $::pixel_chains ? "clk_pix" : "clk_ring"}]

        # scan_in[i] feeds the first SI
        set in_port [$block findBTerm "scan_in\[$index\]"]
        set in_net  [$in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
            $in_port connect $in_net
        }

        # Each QN feeds the next SI. SDFH inverts, so flop k holds the
        # complement of what entered when k is even.
        set net $in_net
        set position 0
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_QN"]
                [$inst findITerm QN] connect $net
            }
            set name [string map {\\ {}} [$inst getName]]
            puts $report "$index\t$clock\t$position\t$name\t[expr {$position % 2 == 0}]"
            incr position
        }

        # The last QN drives scan_out[i] in place of its tie-off.
        set out_port [$block findBTerm "scan_out\[$index\]"]
        set tie_net  [$out_port getNet]
        $out_port disconnect
        $out_port connect $net
        if {$tie_net ne "NULL"} {
            remove_dead_drivers $tie_net
        }
        puts [format "scan: chain %2d on %-8s %5d flops, output %s" \
            $index $clock [llength $chain] [expr {[llength $chain] % 2 ? "inverted" : "true"}]]
        incr index
    }
    close $report
}

# ----------------------------------------------------------------------------
# Stitching again by clock leaf, after the clock tree
# ----------------------------------------------------------------------------

# A stitch between two leaves of the tree adds their skew to its hold check,
# while one within a leaf meets hold with no buffer. The flops of each tree
# are therefore taken leaf by leaf from west to east and cut into chains of
# equal count again. A chain visits its leaves as a snake from north to south
# and back, and within a leaf runs from each flop to the nearest one left.
proc leaf_order {flops start} {
    set left    $flops
    set ordered {}
    lassign $start x y
    while {[llength $left] > 0} {
        set best    0
        set nearest 1e18
        set index   0
        foreach inst $left {
            lassign [$inst getLocation] fx fy
            set gap [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$gap < $nearest} {
                set nearest $gap
                set best    $index
            }
            incr index
        }
        set inst [lindex $left $best]
        lappend ordered $inst
        set left [lreplace $left $best $best]
        lassign [$inst getLocation] x y
    }
    return $ordered
}

proc chains_by_leaf {flops count} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }

    # Leaves from west to east by their centroid
    set keyed {}
    dict for {net members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set size [llength $members]
        lappend keyed [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $members]
    }
    set keyed [lsort -integer -index 0 $keyed]

    # Equal counts, a leaf split where a chain is full
    set total  [llength $flops]
    set chains {}
    set chain  {}
    set placed 0
    foreach item $keyed {
        lassign $item x y members
        foreach inst $members {
            lappend chain [list $x $y $inst]
            incr placed
            if {$placed == ([llength $chains] + 1) * $total / $count} {
                lappend chains $chain
                set chain {}
            }
        }
    }

    # Leaves in a snake, flops by nearest neighbour
    set ordered {}
    set index   0
    foreach chain $chains {
        set groups [dict create]
        foreach item $chain {
            lassign $item x y inst
            dict lappend groups [list $x $y] $inst
        }
        set centres [lsort -integer -index 1 -decreasing [dict keys $groups]]
        if {$index % 2} {
            set centres [lreverse $centres]
        }
        set order {}
        set start [lindex $centres 0]
        foreach centre $centres {
            set part  [leaf_order [dict get $groups $centre] $start]
            lappend order {*}$part
            set start [[lindex $part end] getLocation]
        }

        # A chain never ends on the first flop of a synchronizer.
        set end [lindex $order end]
        if {[string match $::synchronizer_first_stage [$end getName]]} {
            set order [lreplace $order end-1 end $end [lindex $order end-1]]
        }
        lappend ordered $order
        incr index
    }
    return $ordered
}

proc restitch_scan_chains {old_file chain_file} {
    set block [ord::get_db_block]

    # Chains as stitched after placement
    set channel [open $old_file r]
    gets $channel
    set members [dict create]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] index clock position name
        dict lappend members $index [$block findInst $name]
    }
    close $channel

    set pixel_flops {}
    set ring_flops  {}
    dict for {index chain} $members {
        if {$index < $::pixel_chains} {
            lappend pixel_flops {*}$chain
        } else {
            lappend ring_flops {*}$chain
        }
    }
    set chains [concat \
        [chains_by_leaf $pixel_flops $::pixel_chains] \
        [chains_by_leaf $ring_flops  $::ring_chains]]

    # Each chain keeps its last flop, whose output reaches scan_out through
    # repeaters that may also drive the flop's functional loads. The scan_in
    # net moves to the new first flop.
    set heads {}
    set lasts {}
    dict for {index chain} $members {
        lappend heads [[[lindex $chain 0] findITerm SI] getNet]
        lappend lasts [lindex $chain end]
    }
    set kept {}
    foreach chain $chains last $lasts {
        set chain [lmap inst $chain {if {$inst in $lasts} continue; set inst}]
        lappend kept [concat $chain [list $last]]
    }
    set chains $kept

    # Old stitches
    set touched {}
    foreach inst [concat $pixel_flops $ring_flops] {
        set si [$inst findITerm SI]
        lappend touched [$si getNet]
        $si disconnect
    }

    # New stitches
    set report [open $chain_file w]
    puts $report "chain\tclock\tposition\tinstance\tinverted"
    set index      0
    set crossings  0
    foreach chain $chains {
        set clock [expr {$index < $::pixel_chains ? "clk_pix" : "clk_ring"}]
        set net   [lindex $heads $index]
        set leaf  ""
        set position 0
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            set qn  [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_QN"]
                $qn connect $net
            }
            set clock_net [[$inst findITerm CLK] getNet]
            if {$position > 0 && $clock_net ne $leaf} {
                incr crossings
            }
            set leaf $clock_net
            set name [string map {\\ {}} [$inst getName]]
            puts $report "$index\t$clock\t$position\t$name\t[expr {$position % 2 == 0}]"
            incr position
        }
        incr index
    }
    close $report

    # Repeaters that fed only old stitches
    foreach net [lsort -unique $touched] {
        if {[$net getBTermCount] == 0 && [llength [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]]] == 0} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                remove_dead_drivers $net
            }
        }
    }
    puts "scan: chains stitched again by clock leaf, $crossings stitches between leaves"
}
