# ------------------------------------------------------------------------------
# handoff.tcl : abstract and timing model for chip integration
# ------------------------------------------------------------------------------

# Environment: HANDOFF_CORNER (one corner a session), HANDOFF_SDC (a copy of
# the func constraints without the driving cells), HANDOFF_SPEF_DIR (the
# layout's parasitics), FLOW_DB, FLOW_OUT.
source flow/settings
set corner $::env(HANDOFF_CORNER)
set out $::env(FLOW_OUT)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$corner eq $slow_corner} {
    read_liberty $slow_lib
} elseif {$corner eq $fast_corner} {
    read_liberty $fast_lib
} else {
    error "handoff: unknown corner $corner"
}
read_liberty $sram_lib
read_db $::env(FLOW_DB)

# One corner a session: with both loaded, the fast model took the slow
# corner's clock-to-output. The driving cells are left out, because the
# chip's own drivers time the ports.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF_DIR)/$corner.spef

write_timing_model -library_name ${design_top}_$corner $out/${design_top}_$corner.lib
# The abstract blocks met1 to met4 over the whole block, since the chip may
# route over it on met5 alone.
if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers $out/$design_top.lef
}
