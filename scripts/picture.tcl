# ------------------------------------------------------------------------------
# picture.tcl : layout picture of a placed or routed DEF
# ------------------------------------------------------------------------------
#
# QT_QPA_PLATFORM=offscreen openroad -exit scripts/picture.tcl
# Environment: PICTURE_DEF, PICTURE_PNG

source flow/settings
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Cells, macros, blockages and pins; supply and signal wires hidden
set hidden {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock "Instances/Physical/*" "Misc/Instances/Names"} {
    lappend hidden -display_option [list $control false]
}
# The die alone, so that a place maps to a pixel by scale
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
               [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
save_image -width 1200 -area $area {*}$hidden $::env(PICTURE_PNG)
