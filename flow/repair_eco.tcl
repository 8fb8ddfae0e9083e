# ------------------------------------------------------------------------------
# repair_eco.tcl : last slew repair on the routed database
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/legalize.tcl
source flow/summary.tcl
set out $::env(FLOW_OUT)

# ==============================================================================
# Violations on extracted wires
# ==============================================================================

# Pins within the repair margin of the slew limit at the slow corner, read on
# the layout's own extraction with the kit's rules. The margin counts here as
# well as in the repair, because sign-off's extraction read a port's driver
# 0.524 ns where this one read it under 0.5 ns.
proc slew_violators {} {
    define_process_corner -ext_model_index 0 $::slow_corner
    extract_parasitics -ext_model_file [dict get $::extraction_rules $::slow_corner] -for_timing
    set_max_transition [expr {$::design_slew_limit * (1.0 - $::repair_eco_slew_margin / 100.0)}] [current_design]
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set_max_transition $::design_slew_limit [current_design]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]
            && [llength [get_pins -quiet $pin]]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# ==============================================================================
# Rounds of repair
# ==============================================================================

# Each round sizes or buffers the drivers of the failing nets alone: every
# other net is held, the start cells stay where they are, and only the nets
# whose pins changed or moved are routed again.
set rounds 0
while {$rounds < $repair_eco_rounds} {
    set violators [slew_violators]
    puts "repair_eco: round $rounds, [llength $violators] pins within the margin of the slew limit at $slow_corner: [lrange $violators 0 9]"
    if {![llength $violators]} {
        break
    }
    set open_nets [dict create]
    foreach name $violators {
        set net [[get_pins $name] net]
        if {$net ne "NULL" && $net ne ""} {
            dict set open_nets [get_full_name $net] 1
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_design -slew_margin $repair_eco_slew_margin -cap_margin 0
    foreach net $held {
        $net setDoNotTouch 0
    }

    # Start cells keep their places while new and resized cells are legalized
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[dict exists $start_cells $name]} {
            $inst setPlacementStatus LOCKED
        }
    }
    legalize
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus [dict get $start_cells [$inst getName]]
        }
    }
    set rerouted {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend rerouted [$iterm getNet]
            }
        }
    }
    foreach net [lsort -unique $rerouted] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route \
        -output_drc $out/drc_$rounds.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers end] \
        -verbose 1
    puts "repair_eco: round $rounds changed [llength $changed] cells, routed [llength [lsort -unique $rerouted]] nets again"
    incr rounds
}
set violators [slew_violators]
puts "repair_eco: [llength $violators] pins within the margin of the slew limit at $slow_corner after $rounds rounds"
check_antennas -report_file $out/antenna.rpt

save_stage repair
