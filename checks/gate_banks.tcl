# ============================================================================
# gate_banks.tcl  Registers and tree cells behind each clock gate
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]

read_design_def $env(DEF_FILE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Each gate's output is followed down through repeaters to its sinks. A row
# names the gate, the kind of cell and the cell.
set output [open $env(BANK_FILE) w]
puts $output "gate\tkind\tinstance"
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set gate    [plain_name [$inst getName]]
    set pending [list [[$inst findITerm GCLK] getNet]]
    puts $output "$gate\tgate\t$gate"
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [$sink getMaster]
            if {[is_repeater $sink]} {
                puts $output "$gate\ttree\t[plain_name [$sink getName]]"
                lappend pending [[repeater_output $sink] getNet]
            } elseif {[$master isBlock]} {
                puts $output "$gate\tmacro\t[plain_name [$sink getName]]"
            } elseif {[$master isSequential]} {
                puts $output "$gate\tflop\t[plain_name [$sink getName]]"
            }
        }
    }
}
close $output

if {$gates == 0} {
    record 0 gate_banks "no clock gate in $env(DEF_FILE)"
} else {
    record 1 gate_banks "$gates clock gates traced to their sinks"
}
finish gate_banks
