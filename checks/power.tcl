# ============================================================================
# power.tcl  Power of the routed layout from simulated activity
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set corner           TT
set mode_sources     {hi clk_hi lo clk_vid shift clk_scan}
set window_clocks    {hi pixel lo pixel shift shift}
set root_pin         u_clock_mux.u_pix_root/Y
set annotated_share  0.99
set clock_tolerance  0.01
set macro_count      10
set toggle_tolerance 0.5

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode  $env(POWER_MODE)
set label $env(POWER_LABEL)
if {![dict exists $mode_sources $mode]} {
    record 0 ${label}_inputs "mode $mode is not known"
    finish power
}

set missing {}
foreach name {DEF_FILE SPEF_FILE VCD_FILE SIM_LOG} {
    if {![info exists env($name)] || ![file isfile $env($name)] || [file size $env($name)] == 0} {
        lappend missing "$name [expr {[info exists env($name)] ? $env($name) : {}}]"
    }
}
if {[llength $missing]} {
    record 0 ${label}_inputs "missing or empty[misses $missing]"
    finish power
}
record 1 ${label}_inputs "routed DEF, SPEF, activity dump and simulation log present"

# The bench prints the window that its dump spans.
set log [open $env(SIM_LOG)]
set text [read $log]
close $log
set unit   [dict get $window_clocks $mode]
set window {}
foreach pattern [list {^WINDOW from ([0-9.]+) ns} {^WINDOW to ([0-9.]+) ns} "^WINDOW (\[0-9\]+) $unit clocks"] {
    if {[regexp -line $pattern $text line value]} {
        lappend window $value
    }
}

# The shift bench also counts the toggles of its chain flops.
if {$mode eq "shift"} {
    if {[regexp -line {^WINDOW ([0-9]+) flops, ([0-9]+) toggles} $text line bench_flops bench_toggles]} {
        lappend window $bench_flops $bench_toggles
    }
}
if {[llength $window] != ($mode eq "shift" ? 5 : 3)} {
    record 0 ${label}_window "no complete window in $env(SIM_LOG)"
    finish power
}
record 1 ${label}_window [format "%s to %s ns, %s $unit clocks, as the bench printed it" {*}[lrange $window 0 2]]

read_design_def $env(DEF_FILE)
foreach library [corner_libraries $corner] {
    read_liberty $library
}

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints ovl_$mode.sdc]
read_spef $env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# A pin with no signal of its own takes that of its net, because the dump
# holds the nets of the flat netlist and no pins of the cells.
if {[catch {read_vcd -nets -scope $env(VCD_SCOPE) $env(VCD_FILE)} message]} {
    record 0 ${label}_activity "dump cannot be read: $message"
    finish power
}

# Pins on the nets from the clock ports to the first buffers take the SDC
# clock's activity in place of the dump's. Every bench runs clk_hi, clk_vid
# and clk_ring at those periods, so both agree there.
set pins        0
set from_clocks 0
set unannotated {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ni {input output}} {
        continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "clock"} {
        incr from_clocks
    } elseif {$origin ne "vcd"} {
        lappend unannotated [get_full_name $pin]
    }
}
set annotated [expr {$pins - [llength $unannotated]}]
set share     [expr {$pins ? double($annotated) / $pins : 0.0}]
record [expr {$share >= $annotated_share}] ${label}_activity \
    [format "%d of %d cell pins annotated (%.2f %%, at least %.0f %%), %d of them from the clock definitions%s" \
        $annotated $pins [expr {100.0 * $share}] [expr {100.0 * $annotated_share}] $from_clocks \
        [misses $unannotated]]

# The mux output must toggle at the mode's clock over the whole dump, which
# shows that the dump belongs to this mode and that clk_pix ran throughout.
set period    [get_property [get_clocks [dict get $mode_sources $mode]] period]
set expected  [expr {2.0 / ($period * 1e-12)}]
set activity  [get_property [get_pins $root_pin] activity]
set density   [lindex $activity 0]
set deviation [expr {abs($density - $expected) / $expected}]
record [expr {[lindex $activity 2] eq "vcd" && $deviation <= $clock_tolerance}] ${label}_pixel_clock \
    [format "clk_pix toggles at %.1f MHz in the dump, %.1f MHz expected in mode %s (within %.0f %%)" \
        [expr {$density / 2e6}] [expr {$expected / 2e6}] $mode [expr {100.0 * $clock_tolerance}]]

# Chain flops
# Every scan flop outside the spare clusters is on a chain. Its share of
# toggles in a clock, from the dump, must match the bench's own count, which
# shows that the dump spans the bench's window.
if {$mode eq "shift"} {
    set flops   0
    set toggles 0.0
    foreach inst [get_cells *] {
        if {![string match SDF* [get_property $inst ref_name]] || [string match spare_* [get_full_name $inst]]} {
            continue
        }
        incr flops
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] eq "output"} {
                set toggles [expr {$toggles + [lindex [get_property $pin activity] 0] * $period * 1e-12}]
            }
        }
    }
    lassign [lrange $window 3 4] bench_flops bench_toggles
    set dump_share  [expr {$flops ? 100.0 * $toggles / $flops : 0.0}]
    set clocks      [lindex $window 2]
    set bench_share [expr {$bench_flops ? 100.0 * $bench_toggles / ($bench_flops * $clocks) : 0.0}]
    set agree       [expr {$flops == $bench_flops && abs($dump_share - $bench_share) <= $toggle_tolerance}]
    record $agree ${label}_flop_toggles \
        [format "%d chain flops toggle in %.2f %% of clocks in the dump, %d and %.2f %% by the bench (within %.1f)" \
            $flops $dump_share $bench_flops $bench_share $toggle_tolerance]
}

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------

report_power

set table [open $env(INSTANCE_FILE) w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set total  0.0
set macros 0.0
set found  0
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst [sta::cmd_corner]] internal switching leakage sum
    set cell [get_property $inst ref_name]
    puts $table [join [list [get_full_name $inst] $cell $internal $switching $leakage $sum] \t]
    set total [expr {$total + $sum}]
    if {[string match fakeram* $cell]} {
        set macros [expr {$macros + $sum}]
        incr found
    }
}
close $table

record [expr {$found == $macro_count && $macros > 0.0}] ${label}_macros \
    "$found SRAM instances with power from their Liberty views, $macro_count expected"
record [expr {$total - $macros > 0.0}] ${label}_logic "logic power above zero"

report_figure ${label}_basis \
    "mode $mode, $corner Liberty, routed parasitics, zero-delay activity of the routed netlist in $env(VCD_FILE)"
report_figure ${label}_total_mw  [format "%.2f" [expr {1e3 * $total}]]
report_figure ${label}_macro_mw  [format "%.2f (Liberty alone, no allowance for IR drop added)" [expr {1e3 * $macros}]]
report_figure ${label}_logic_mw  [format "%.2f" [expr {1e3 * ($total - $macros)}]]
if {$mode eq "shift"} {
    report_figure ${label}_flop_toggle_share [format "%.2f %% of %d chain flops a clock, from the dump" $dump_share $flops]
}

finish power
