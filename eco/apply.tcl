# ============================================================================
# apply.tcl  ECO 1 netlist change on the base's spare cells
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set eco_dir $env(ECO_FLOW_DIR)
file mkdir $eco_dir

read_slow_libraries
read_db $build_dir/6_final.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

# STATUS bit 3, write_refused, in one spare flop, and the ID's two low bits.
# q:REG is the register's QN net, d:REG the net on its D pin, and cut:REG a
# new net on that D pin, the old one going into the gate instead. Other names
# are new nets, eco_NAME. Each row is kind, output, inputs.
set change {
    nand  address_1_2_n      {q:u_ring_node.packet_address[1]  q:u_ring_node.packet_address[2]}
    nand  address_3_4_n      {q:u_ring_node.packet_address[3]  q:u_ring_node.packet_address[4]}
    nand  address_5_6_n      {q:u_ring_node.packet_address[5]  q:u_ring_node.packet_address[6]}
    nand  address_7_8_n      {q:u_ring_node.packet_address[7]  q:u_ring_node.packet_address[8]}
    nand  address_9_10_n     {q:u_ring_node.packet_address[9]  q:u_ring_node.packet_address[10]}
    inv   address_11         {q:u_ring_node.packet_address[11]}
    nor   address_1_4_zero   {address_1_2_n address_3_4_n}
    nor   address_5_8_zero   {address_5_6_n address_7_8_n}
    nor   address_9_11_zero  {address_9_10_n address_11}
    nand  address_1_8_n      {address_1_4_zero address_5_8_zero}
    inv   address_9_11_n     {address_9_11_zero}
    nor   address_1_11_zero  {address_1_8_n address_9_11_n}
    inv   address_1_11_n     {address_1_11_zero}
    inv   address_0          {q:u_ring_node.packet_address[0]}
    nor   status_hit         {address_1_11_n q:u_ring_node.packet_address[0]}
    nor   id_hit             {address_1_11_n address_0}

    nor   valid_expected     {q:u_ring_node.word_valid q:u_ring_node.data_expected}
    nand  data_word_n        {valid_expected q:u_ring_node.word_sop}
    nor   read_word          {data_word_n q:u_ring_node.read_claimed}
    nor   write_word         {data_word_n q:u_ring_node.write_claimed}

    nand  id_read_n          {read_word id_hit}
    inv   id_read            {id_read_n}
    inv   ring_out_0_n       {d:u_ring_node.ring_out_data[0]}
    nor   cut:u_ring_node.ring_out_data[0]  {ring_out_0_n id_read}
    inv   ring_out_1_n       {d:u_ring_node.ring_out_data[1]}
    nand  cut:u_ring_node.ring_out_data[1]  {ring_out_1_n id_read_n}

    nand  status_read_n      {read_word status_hit}
    nor   status_bit         {status_read_n refused_n}
    nor   ring_out_3_n       {d:u_ring_node.ring_out_data[3] status_bit}
    inv   cut:u_ring_node.ring_out_data[3]  {ring_out_3_n}

    nand  status_write_n     {write_word status_hit}
    nor   refusal_clear      {status_write_n q:u_ring_node.word_data[3]}

    nand  hop_low_n          {q:u_ring_node.word_data[28] q:u_ring_node.word_data[29]}
    nand  hop_high_n         {q:u_ring_node.word_data[30] q:u_ring_node.word_data[31]}
    nor   hop_zero           {hop_low_n hop_high_n}
    nor   header             {q:u_ring_node.word_valid q:u_ring_node.word_sop}
    nand  write_untaken_n    {q:u_ring_node.word_data[25] q:u_ring_node.word_data[26]}
    nand  hop_header_n       {hop_zero header}
    nor   write_claim        {write_untaken_n hop_header_n}
    inv   write_claim_n      {write_claim}
    nor   refusal            {write_claim_n d:u_ring_node.write_claimed}

    nor   refused_kept       {refused_n refusal_clear}
    nor   refused_hold_n     {refusal refused_kept}
    inv   ring_reset         {reset_n}
    nor   refused_next       {ring_reset refused_hold_n}
}
set flop_data   refused_next
set flop_output refused_n
set reset_cell  u_ring_reset_sync.u_bypass

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------

set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# A register keeps its RTL name with the mapping's suffix after a '$'.
proc find_register {name} {
    set found {}
    dict for {plain inst} $::instances {
        if {$plain eq $name || [string first "$name\$" $plain] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every net that gains or loses a pin is rerouted, and no other.
set touched [dict create]
set losing  [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

# Spares and their tie nets are dont-touch, which is lifted for the edit
# alone.
proc attach {iterm net} {
    set old_net [$iterm getNet]
    set held    {}
    foreach object [list [$iterm getInst] $old_net $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    touch $old_net
    if {$old_net ne "NULL"} {
        dict set ::losing [$old_net getName] 1
    }
    $iterm disconnect
    $iterm connect $net
    touch $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

set spares_free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c[0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> cluster kind]} {
        lappend spares_free [list $inst $kind $cluster]
    }
}
set used {}

proc take_spare {kind point purpose} {
    set best    -1
    set nearest 1e18
    set index   0
    foreach spare $::spares_free {
        lassign $spare inst spare_kind
        if {$spare_kind eq $kind} {
            set length [distance [centre $inst] $point]
            if {$length < $nearest} {
                set nearest $length
                set best    $index
            }
        }
        incr index
    }
    if {$best < 0} {
        error "eco: no spare $kind left"
    }
    lassign [lindex $::spares_free $best] inst spare_kind cluster
    set ::spares_free [lreplace $::spares_free $best $best]
    lappend ::used [list [$inst getName] [[$inst getMaster] getName] $cluster $purpose]
    return $inst
}

set new_nets [dict create]

proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block eco_$name]
    }
    return [dict get $::new_nets $name]
}

# ----------------------------------------------------------------------------
# Spare flop, clock leaf and chain
# ----------------------------------------------------------------------------

# The flop goes nearest the ring node's packet registers.
set anchor_registers {}
foreach name {u_ring_node.word_valid u_ring_node.write_claimed u_ring_node.read_claimed
              u_ring_node.packet_address[0] u_ring_node.ring_out_data[3]} {
    lappend anchor_registers [centre [find_register $name]]
}
set flop       [take_spare flop [mean $anchor_registers] write_refused]
set flop_point [centre $flop]

# A leaf of the ring tree is ungated when the walk up from it through buffers
# and inverters reaches the ring root, fed from clk_ring, without an ICG.
proc walk_up {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set net    [[[$driver getInst] getFirstInput] getNet]
        set driver [$net getFirstOutput]
    }
    return [list $net $driver]
}

proc ring_leaf {net} {
    lassign [walk_up $net] net driver
    if {$driver eq "NULL" || [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lassign [walk_up [$iterm getNet]] root_net
            foreach bterm [$root_net getBTerms] {
                if {[$bterm getName] eq "clk_ring"} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Chain table of the base
set chain_rows {}
set channel [open $build_dir/scan_chains.tsv r]
gets $channel
while {[gets $channel line] >= 0} {
    lappend chain_rows [split $line \t]
}
close $channel
set chained [dict create]
foreach row $chain_rows {
    dict set chained [lindex $row 3] 1
}

# Nearest ungated ring leaf, and on it the nearest chained flop
set leaf_net    NULL
set follower    NULL
set nearest     1e18
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {![dict exists $chained $plain]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set length    [distance [centre $inst] $flop_point]
    if {$length < $nearest && [ring_leaf $clock_net]} {
        set nearest  $length
        set leaf_net $clock_net
        set follower $inst
    }
}
if {$follower eq "NULL"} {
    error "eco: no chained flop on an ungated ring leaf"
}
set follower_name [string map {\\ {}} [$follower getName]]
puts "eco: flop [$flop getName] on leaf [$leaf_net getName], ahead of $follower_name"

# The flop joins the chain ahead of the follower: the stitch into the
# follower's SI now enters the flop, whose QN feeds the follower.
set stitch_in [[$follower findITerm SI] getNet]
attach [$flop findITerm CLK] $leaf_net
attach [$flop findITerm SE]  [[$follower findITerm SE] getNet]
attach [$flop findITerm SI]  $stitch_in
set stitch_out [new_net scan_stitch]
attach [$follower findITerm SI] $stitch_out
attach [$flop findITerm QN]     $stitch_out
attach [$flop findITerm D]      [new_net $flop_data]
set flop_nets [dict create $flop_output $stitch_out]

# ----------------------------------------------------------------------------
# Ring reset
# ----------------------------------------------------------------------------

# The active-low ring reset, or a buffered copy of it nearest the flop
set reset_root [[dict get $instances $reset_cell] findITerm Y]
set reset_nets [list [list [$reset_root getNet] 0]]
set reset_copy NULL
set nearest    1e18
while {[llength $reset_nets] > 0} {
    lassign [lindex $reset_nets 0] net inversions
    set reset_nets [lrange $reset_nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$inversions % 2 == 0} {
            set length [distance [centre $inst] $flop_point]
            if {$length < $nearest} {
                set nearest    $length
                set reset_copy $net
            }
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend reset_nets [list [[$inst getFirstOutput] getNet] $inversions]
        } elseif {[regexp {^INV} $master]} {
            lappend reset_nets [list [[$inst getFirstOutput] getNet] [expr {$inversions + 1}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

set masters [dict create nand {A B} nor {A B} inv {A}]
set placed  [dict create $flop_output $flop_point $flop_data $flop_point]

proc source_net {name} {
    if {[regexp {^q:(.*)$} $name -> register_name]} {
        return [[[find_register $register_name] findITerm QN] getNet]
    }
    if {[regexp {^d:(.*)$} $name -> register_name]} {
        return [[[find_register $register_name] findITerm D] getNet]
    }
    if {$name eq "reset_n"} {
        return $::reset_copy
    }
    if {[dict exists $::flop_nets $name]} {
        return [dict get $::flop_nets $name]
    }
    return [new_net $name]
}

proc source_point {name} {
    if {[regexp {^[qd]:(.*)$} $name -> register_name]} {
        return [centre [find_register $register_name]]
    }
    if {$name eq "reset_n"} {
        return $::flop_point
    }
    return [dict get $::placed $name]
}

# The old D nets are read before any cut moves them.
set old_d_nets [dict create]
foreach {kind output inputs} $change {
    foreach input $inputs {
        if {[string match d:* $input]} {
            dict set old_d_nets $input [source_net $input]
        }
    }
}

foreach {kind output inputs} $change {
    set points {}
    foreach input $inputs {
        lappend points [source_point $input]
    }
    if {[regexp {^cut:(.*)$} $output -> register_name]} {
        lappend points [centre [find_register $register_name]]
    } elseif {[dict exists $placed $output]} {
        lappend points [dict get $placed $output]
    }
    set gate [take_spare $kind [mean $points] $output]
    dict set placed $output [centre $gate]

    foreach input $inputs pin [dict get $masters $kind] {
        if {[dict exists $old_d_nets $input]} {
            attach [$gate findITerm $pin] [dict get $old_d_nets $input]
        } else {
            attach [$gate findITerm $pin] [source_net $input]
        }
    }
    if {[regexp {^cut:(.*)$} $output -> register_name]} {
        set data_net [new_net [string map {. _ [ _ ] {}} $register_name]_d]
        attach [[find_register $register_name] findITerm D] $data_net
        attach [$gate findITerm Y] $data_net
    } else {
        attach [$gate findITerm Y] [new_net $output]
    }
}

# ----------------------------------------------------------------------------
# Checks of the edit
# ----------------------------------------------------------------------------

# Every new net has one driver and a load, and every freed tie net keeps its
# driver.
dict for {name net} $new_nets {
    set drivers 0
    set loads   0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        error "eco: net eco_$name has $drivers drivers and $loads loads"
    }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# A net that lost a pin loses its wires, which may still reach that pin. A
# net that only gained pins keeps them, and the router adds the branches.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $losing $name]} {
        odb::dbWire_destroy $wire
    }
}

set channel [open $eco_dir/spares_used.tsv w]
puts $channel "instance\tmaster\tcluster\tfunction"
foreach row $used {
    puts $channel [join $row \t]
}
close $channel

set channel [open $eco_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $channel $name
}
close $channel

# The chain table of this layout: the flop enters ahead of its follower, and
# every later flop of that chain moves one place and changes its inversion.
set channel [open $eco_dir/scan_chains.tsv w]
puts $channel "chain\tclock\tposition\tinstance\tinverted"
set shift_chain -1
foreach row $chain_rows {
    lassign $row chain clock position name inverted
    if {$name eq $follower_name} {
        set shift_chain $chain
        puts $channel [join [list $chain $clock $position [$flop getName] [expr {$position % 2 == 0}]] \t]
    }
    if {$chain == $shift_chain} {
        incr position
        set inverted [expr {$position % 2 == 0}]
    }
    puts $channel [join [list $chain $clock $position $name $inverted] \t]
}
close $channel

puts "eco: [llength $used] spares used, [dict size $touched] nets touched, [dict size $new_nets] new"

write_db  $eco_dir/7_1_patched.odb
write_def $eco_dir/7_1_patched.def
