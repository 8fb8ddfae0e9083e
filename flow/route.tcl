# ------------------------------------------------------------------------------
# route.tcl : global routing, repair, antennas, detailed routing
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/legalize.tcl
source flow/summary.tcl
set out $::env(FLOW_OUT)

# ==============================================================================
# Global routing
# ==============================================================================

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $::padded_masters -left 1 -right 1

# A route that ends with overflow stops here, unless FLOW_ALLOW_OVERFLOW asks
# for a trial route of a congested layout, which is marked as such.
set trial [expr {[info exists ::env(FLOW_ALLOW_OVERFLOW)] && $::env(FLOW_ALLOW_OVERFLOW)}]
if {$trial} {
    set marker [open $out/trial_route w]
    puts $marker "global routing overflow allowed: trial route, not for sign-off"
    close $marker
    global_route -congestion_report_file $out/congestion.rpt -verbose -allow_congestion
} else {
    file delete $out/trial_route
    global_route -congestion_report_file $out/congestion.rpt -verbose
}
estimate_parasitics -global_routing
write_summary $out/global_route.rpt
save_stage global_route

# ==============================================================================
# Repair on global routes
# ==============================================================================

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
legalize
global_route -end_incremental
estimate_parasitics -global_routing

# ==============================================================================
# Antennas
# ==============================================================================

repair_antennas $diode_cell -ratio_margin $antenna_margin
legalize
check_antennas -report_file $out/antenna_global.rpt

estimate_parasitics -global_routing
write_summary $out/repaired.rpt
save_stage repaired

# ==============================================================================
# Gate for detailed routing
# ==============================================================================

set setup_wns [worst_of max $slow_corner]
set hold_wns [expr {min([worst_of min $slow_corner], [worst_of min $fast_corner])}]
if {!$trial && ($setup_wns < $route_setup_floor || $hold_wns < $route_hold_floor)} {
    puts [format "route: setup %.3f ns, hold %.3f ns on global routes; not detail-routed" $setup_wns $hold_wns]
    exit 1
}

# ==============================================================================
# Detailed routing
# ==============================================================================

detailed_route \
    -output_drc $out/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] \
    -verbose 1
check_antennas -report_file $out/antenna.rpt

save_stage route
