# ------------------------------------------------------------------------------
# eco2_route.tcl : routing of an ECO's touched nets, other wires held
# ------------------------------------------------------------------------------

# Serves ECO 2 and ECO 3. Runs in a session of its own on the patched DEF.
# The router also moves wires of nets that it was not asked to route, so every
# other net is made a special net here, with its shapes as special wires,
# which the router never moves. Only the touched nets are then routed, on the
# ECO's layers.

source flow/settings

# Prefix of the messages: the ECO's name
set label [expr {[info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "eco2"}]
set out $::env(FLOW_OUT)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ECO_DEF)

set block [ord::get_db_block]
set eco_layers [split $::env(ECO_LAYERS) -]

# ==============================================================================
# Held wires
# ==============================================================================

set touched [dict create]
set channel [open $::env(ECO_TOUCHED) r]
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
}
close $channel

set held 0
set held_nets {}
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $special $via \
                [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "$label: $held nets held as special wires ($shapes shapes), [dict size $touched] nets to route"

# ==============================================================================
# Routing of the touched nets
# ==============================================================================

# The global router wants every macro pin below its top layer, and the SRAM
# pins stand on met4, so it keeps the block's layers with no room left above
# the ECO's top layer. The detailed router stays on the ECO's layers.
set_routing_layers -signal [join $signal_layers -]
set top_index [[[$block getTech] findLayer [lindex $eco_layers end]] getRoutingLevel]
foreach layer [[$block getTech] getLayers] {
    if {[$layer getRoutingLevel] > $top_index && [$layer getRoutingLevel] <= [[[$block getTech] findLayer [lindex $signal_layers end]] getRoutingLevel]} {
        set_global_routing_layer_adjustment [$layer getName] 1.0
    }
}
# ECO 3's touched nets crowd met1 at the spare groups, where the global router
# counts the held wires as full tracks; the detailed router's DRC report is
# the judge there.
if {[info exists ::env(ECO_ALLOW_CONGESTION)]} {
    global_route -verbose -allow_congestion
} else {
    global_route -verbose
}
detailed_route \
    -output_drc $out/drc.rpt \
    -bottom_routing_layer [lindex $eco_layers 0] \
    -top_routing_layer [lindex $eco_layers end] \
    -verbose 1

# A further call goes on from the wires of the last one: up to three more
# while faults are left.
set left [expr {[file size $out/drc.rpt] > 0}]
for {set call 2} {$left && $call <= 4} {incr call} {
    detailed_route \
        -output_drc $out/drc.rpt \
        -bottom_routing_layer [lindex $eco_layers 0] \
        -top_routing_layer [lindex $eco_layers end] \
        -verbose 1
    set left [expr {[file size $out/drc.rpt] > 0}]
}

# The held shapes served as obstacles alone: this DEF carries the touched
# nets' wiring, which is spliced into the patched DEF.
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $out/routed.def
