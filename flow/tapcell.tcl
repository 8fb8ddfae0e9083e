# ------------------------------------------------------------------------------
# tapcell.tcl : well taps in every row
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master
