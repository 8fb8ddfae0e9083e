# ------------------------------------------------------------------------------
# legalize.tcl : legal placement after the tree, repairs and diodes
# ------------------------------------------------------------------------------

# conb_1 beside some cells breaks npc.2 unless it keeps a site free each side.
proc legalize {} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
}
