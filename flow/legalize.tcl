# ------------------------------------------------------------------------------
# legalize.tcl : legal placement after the tree, repairs and diodes
# ------------------------------------------------------------------------------

# Cells listed in the settings keep a site free each side (rule npc.2).
proc legalize {} {
    set_placement_padding -masters $::padded_masters -left 1 -right 1
    detailed_placement
}
