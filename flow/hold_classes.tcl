# ============================================================================
# hold_classes.tcl  Hold buffers of a routed database by endpoint
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage    [expr {[info exists env(HOLD_STAGE)] ? $env(HOLD_STAGE) : "5_route"}]
set out_file $env(HOLD_CLASSES)

read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Traversal
# ----------------------------------------------------------------------------

proc is_hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Timing endpoints that a net reaches through hold buffers and logic
proc endpoints_after {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend found $iterm
            continue
        }
        if {$depth > 200} {
            error "hold_classes: no endpoint within 200 cells of [$net getName]"
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[endpoints_after [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

# Driver of a net ahead of any repeaters: a port, or the first logic cell
proc source_before {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return port
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return none
    }
    set inst [$driver getInst]
    if {[is_hold_buffer $inst] || [is_repeater $inst]} {
        return [source_before [[$inst getFirstInput] getNet]]
    }
    return cell
}

proc endpoint_class {load head_net} {
    if {[string match *dbBTerm* $load]} {
        return output
    }
    set inst   [$load getInst]
    set master [$inst getMaster]
    set pin    [[$load getMTerm] getName]
    if {[$master isBlock]} {
        switch -glob $pin {
            wd_in*   { return sram_data }
            addr_in* { return sram_address }
            default  { return sram_control }
        }
    }
    if {[$master isSequential] && $pin eq "SI"} {
        return scan_stitch
    }
    if {[source_before $head_net] eq "port"} {
        return input
    }
    return other
}

proc load_name {load} {
    if {[string match *dbBTerm* $load]} {
        return [$load getName]
    }
    return "[[$load getInst] getName]/[[$load getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A chain head is a hold buffer whose input is not driven by another. Each
# buffer of a chain is counted against the endpoints that the chain reaches,
# shared out evenly where it reaches several.
set channel [open $out_file w]
puts $channel "buffer\tmaster\tclass\tshare\tendpoint"
set buffers 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr buffers
    set head $inst
    while {1} {
        set driver [[[$head getFirstInput] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_hold_buffer [$driver getInst]]} {
            break
        }
        set head [$driver getInst]
    }
    set head_net [[$head getFirstInput] getNet]
    set loads    [endpoints_after [[$inst getFirstOutput] getNet]]
    set share    [expr {1.0 / max(1, [llength $loads])}]
    foreach load $loads {
        puts $channel [format "%s\t%s\t%s\t%.4f\t%s" [$inst getName] [[$inst getMaster] getName] \
            [endpoint_class $load $head_net] $share [load_name $load]]
    }
}
close $channel
puts "hold_classes: $buffers hold buffers in $stage written to $out_file"
