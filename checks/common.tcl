# ============================================================================
# common.tcl  Common procedures of the design checks
# ============================================================================

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set ::check_results {}

proc record {passed name detail} {
    lappend ::check_results [list [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    puts [format "%-4s  %-36s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# A figure against a budget is printed but never fails the script.
proc report_figure {name detail} {
    puts [format "%-4s  %-36s %s" INFO $name $detail]
}

proc misses {items} {
    if {[llength $items] == 0} {
        return ""
    }
    set shown [join [lrange $items 0 4] {, }]
    if {[llength $items] > 5} {
        append shown " and [expr {[llength $items] - 5}] more"
    }
    return " ($shown)"
}

# The closing line counts checks, and any miss makes the exit status 1.
proc finish {script} {
    set failed 0
    foreach result $::check_results {
        if {[lindex $result 0] eq "FAIL"} {
            incr failed
        }
    }
    puts "$script: [llength $::check_results] checks, $failed missed"
    exit [expr {$failed == 0 && [llength $::check_results] > 0 ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Names and units
# ----------------------------------------------------------------------------

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc raw_name {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plain_name [$inst getName]] eq $name} {
            return [$inst getName]
        }
    }
    return $name
}

proc plain_macro {inst} {
    return [regsub {\.u_macro$} [plain_name [$inst getName]] {}]
}

# Fill and decaps count neither as cells nor in the utilization.
proc is_fill {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}
                  || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc is_tap {master} {
    return [expr {[$master getType] in {CORE_WELLTAP ENDCAP} || [regexp {^TAPCELL} [$master getName]]}]
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

proc read_design_def {def_file} {
    if {![file exists $def_file]} {
        puts [format "%-4s  %-36s %s" FAIL input "$def_file is missing"]
        exit 1
    }
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_def $def_file
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# A clock pin is traced up through repeaters and clock gates to the tree
# root, which names the domain, or to a clock port.
proc clock_root {iterm} {
    if {$iterm eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return [plain_name [$bterm getName]]
            }
            return ""
        }
        set inst [$driver getInst]
        set name [plain_name [$inst getName]]
        if {$name eq "u_clock_mux.u_pix_root"} {
            return clk_pix
        }
        if {$name eq "u_clock_mux.u_ring_root"} {
            return clk_ring
        }
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[repeater_input $inst] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs and scan output ports that a net reaches through repeaters
proc scan_successors {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [plain_name [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[is_repeater $inst]} {
                lappend pending [[repeater_output $inst] getNet]
            }
        }
    }
    return $found
}

# A first synchronizer stage is the capture register of a synchronizer
# wrapper, or any register that takes its D through repeaters alone from a
# register of another domain or from an asynchronous input.
proc is_first_stage {inst} {
    if {$inst eq "NULL"} {
        return 0
    }
    if {[regexp {\.capture(\[[0-9]+\])?(\$|$)} [plain_name [$inst getName]]]} {
        return 1
    }
    set domain [clock_root [$inst findITerm CLK]]
    set net    [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[plain_name [$bterm getName]] in {rst_pix_n rst_ring_n clk_sel}} {
                    return 1
                }
            }
            return 0
        }
        set source [$driver getInst]
        if {[[$source getMaster] isSequential]} {
            return [expr {[clock_root [$source findITerm CLK]] ne $domain}]
        }
        if {![is_repeater $source]} {
            return 0
        }
        set net [[repeater_input $source] getNet]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Cells of one cluster by kind: count, master and the tie net of the inputs,
# or of the output for the tie cells
set spare_mix [dict create \
    flop   {2  SDFHx1_ASAP7_75t_L   low}  \
    nand   {4  NAND2x1_ASAP7_75t_L  low}  \
    nor    {4  NOR2x1_ASAP7_75t_L   high} \
    inv    {2  INVx1_ASAP7_75t_L    low}  \
    aoi    {1  AOI22x1_ASAP7_75t_L  low}  \
    oai    {1  OAI22x1_ASAP7_75t_L  high} \
    xor    {1  XOR2x1_ASAP7_75t_L   low}  \
    xnor   {1  XNOR2x1_ASAP7_75t_L  high} \
    mux    {1  AO22x1_ASAP7_75t_L   low}  \
    buf    {2  BUFx2_ASAP7_75t_L    low}  \
    tiehi  {1  TIEHIx1_ASAP7_75t_L  high} \
    tielo  {1  TIELOx1_ASAP7_75t_L  low}]
set spare_cluster_size 0
dict for {kind entry} $spare_mix {
    incr spare_cluster_size [lindex $entry 0]
}

proc environment_value {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Cluster, kind and index of a spare name of the mix, or nothing
proc spare_parts {name} {
    if {![regexp {^spare_(c[0-9]+)_([a-z]+)(0|[1-9][0-9]*)$} $name -> cluster kind index]} {
        return {}
    }
    if {![dict exists $::spare_mix $kind] || $index >= [lindex [dict get $::spare_mix $kind] 0]} {
        return {}
    }
    return [list $cluster $kind $index]
}

proc spare_master {kind} {
    return [lindex [dict get $::spare_mix $kind] 1]
}

proc spare_tie {kind} {
    return [lindex [dict get $::spare_mix $kind] 2]
}

# Rows of the flow's spare table by instance: cluster, grid point, pitch,
# area kind and master. A missing or unreadable table is a miss.
proc read_spare_table {file_name} {
    set table [dict create]
    if {![file readable $file_name]} {
        record 0 spare_table "$file_name is missing"
        return $table
    }
    set channel [open $file_name r]
    set header  [split [gets $channel] \t]
    set wanted  {cluster grid_x grid_y pitch kind instance master}
    set columns {}
    foreach column $wanted {
        lappend columns [lsearch -exact $header $column]
    }
    if {-1 in $columns} {
        close $channel
        record 0 spare_table "$file_name lacks a column of $wanted"
        return $table
    }
    set problems {}
    set clusters [dict create]
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        set fields [split $line \t]
        set row [dict create]
        foreach column $wanted index $columns {
            dict set row $column [lindex $fields $index]
        }
        set name  [dict get $row instance]
        set parts [spare_parts $name]
        if {![llength $parts] || [lindex $parts 0] ne [dict get $row cluster]
            || [dict get $row master] ne [spare_master [lindex $parts 1]]
            || ![string is double -strict [dict get $row grid_x]]
            || ![string is double -strict [dict get $row grid_y]]
            || ![string is double -strict [dict get $row pitch]]
            || [dict get $row kind] ni {main dense} || [dict exists $table $name]} {
            lappend problems $name
            continue
        }
        dict set table $name $row
        dict set clusters [dict get $row cluster] 1
    }
    close $channel
    record [expr {![llength $problems] && [dict size $table] > 0}] spare_table \
        "[dict size $table] spares in [dict size $clusters] clusters in $file_name, names, masters and grid points readable[misses $problems]"
    if {[llength $problems]} {
        return [dict create]
    }
    return $table
}

# The spares that a metal-only change connected, by the file named in
# USED_SPARES: one instance a line, or a table whose first column is the
# instance under the header instance. Every name must be a known spare.
proc read_used_spares {known} {
    set file_name [environment_value USED_SPARES ""]
    if {$file_name eq ""} {
        report_figure used_spares "none, USED_SPARES is not set"
        return {}
    }
    if {![file readable $file_name]} {
        record 0 used_spares "$file_name is missing"
        return {}
    }
    set channel [open $file_name r]
    set used    {}
    set unknown {}
    set first   1
    while {[gets $channel line] >= 0} {
        set name [lindex [split [string trim $line] \t] 0]
        if {$first && $name eq "instance"} {
            set first 0
            continue
        }
        set first 0
        if {$name eq "" || [string index $name 0] eq "#"} {
            continue
        }
        if {$name ni $known} {
            lappend unknown $name
        }
        lappend used $name
    }
    close $channel
    record [expr {![llength $unknown]}] used_spares \
        "[llength $used] spares used by $file_name, counted as design cells[misses $unknown]"
    return $used
}

# Place of every spare in a DEF, read as text, so that a second layout
# needs no second database
proc read_spare_places {def_file} {
    set places [dict create]
    set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
    set channel [open $def_file r]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [string match "COMPONENTS *" $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {[regexp {^\s*- (spare_\S+) (\S+) .*\+ (FIXED|PLACED|COVER) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} \
                $line -> name master status x y orient]} {
            dict set places $name [list $master $status $x $y [dict get $orients $orient]]
        }
    }
    close $channel
    return $places
}

# Instances of a scan chain table, by its instance column
proc read_chain_instances {file_name} {
    set channel [open $file_name r]
    set column  [lsearch -exact [split [gets $channel] \t] instance]
    if {$column < 0} {
        close $channel
        error "$file_name has no instance column"
    }
    set names [dict create]
    while {[gets $channel line] >= 0} {
        dict set names [lindex [split $line \t] $column] 1
    }
    close $channel
    return $names
}
