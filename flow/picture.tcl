# ============================================================================
# picture.tcl  Layout picture from a DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $env(DEF_FILE)

# Cells less than a pixel high are not drawn, so the picture is made at 800
# pixels over the die height and scaled down afterwards.
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set resolution [expr {$die_height / 800.0}]

# Instances named by HIGHLIGHT, the spare cells for one, stand out in colour.
set highlight [expr {[info exists env(HIGHLIGHT)] ? $env(HIGHLIGHT) : ""}]

# Cells, macros and pins, without rows, tracks, wires or the supply grid.
# The display controls exist only inside the window, so the picture is drawn
# by a script that the window runs.
gui::show "
    gui::set_display_controls {*}                        visible false
    gui::set_display_controls {Layers/*}                 visible true
    gui::set_display_controls {Instances/*}              visible true
    gui::set_display_controls {Instances/Physical/*}     visible false
    gui::set_display_controls {Nets/*}                   visible false
    gui::set_display_controls {Shape Types/*}            visible true
    gui::set_display_controls {Misc/Instances/Blockages} visible true
    gui::set_display_controls {Misc/Scale bar}           visible true
    foreach pattern {$highlight} {
        select -type Inst -name \$pattern -highlight 1
    }
    gui::fit
    save_image -resolution $resolution $env(IMAGE_FILE)
" false
