# ------------------------------------------------------------------------------
# eco1.tcl : ECO 1 on release 1.0's routed database
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/corners.tcl
source flow/legalize.tcl
source flow/summary.tcl
set out $::env(FLOW_OUT)

# ==============================================================================
# Settings of the ECO stage
# ==============================================================================

# New cells start at the mean place of the cells that they connect to, with
# the registers and ports of shared nets counted by their driver alone.
set placement_passes   12

# Repair of the new logic only: every start cell and net is held. The setup
# margin keeps the new paths above release 1.0's worst slack (0.387 ns), so
# that the ECO does not set the block's worst path.
set eco_slew_margin    25
set eco_cap_margin     10
set eco_setup_margin   0.50
set eco_hold_margin    0.10

# Rounds of antenna repair and detailed routing after the first route
set antenna_rounds     3

# ==============================================================================
# Start database
# ==============================================================================

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
puts "eco1: start database with [dict size $start_cells] cells"

remove_fillers
global_route -start_incremental

# ==============================================================================
# New logic from the patch table
# ==============================================================================

set touched_nets {}

proc net_of {kind target} {
    global block touched_nets
    switch $kind {
        net {
            set net [$block findNet $target]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $target]
            }
        }
        pin {
            lassign [split $target /] inst_name pin_name
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${inst_name}_${pin_name}_net]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm $target] getNet]
        }
    }
    lappend touched_nets [$net getName]
    return $net
}

set patch [open $::env(ECO_PATCH) r]
set new_cells {}
set endpoints {}
while {[gets $patch line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master_name
            set master [[ord::get_db] findMaster $master_name]
            lappend new_cells [odb::dbInst_create $block $master $name]
        }
        connect {
            lassign $fields - name pin kind target
            [[$block findInst $name] findITerm $pin] connect [net_of $kind $target]
        }
        endpoint {
            lassign $fields - name pin kind target
            set iterm [[$block findInst $name] findITerm $pin]
            lappend endpoints [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect [net_of $kind $target]
        }
    }
}
close $patch
global_connect
puts "eco1: [llength $new_cells] cells and [llength $endpoints] register inputs from the patch"

# ==============================================================================
# Gates left dead
# ==============================================================================

# A gate is dead once no pin reads any of its outputs; its inputs are then
# looked at in turn, up to the registers.
proc loaded {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set queue $endpoints
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [loaded $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
        continue
    }
    if {[[$driver getMaster] isSequential]} {
        continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loaded [$iterm getNet]]} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            lappend queue [$input getName]
            lappend touched_nets [$input getName]
        }
    }
    lappend removed [$driver getName]
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach output $outputs {
        odb::dbNet_destroy $output
    }
}
set removed_file [open $out/removed_cells.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file
puts "eco1: [llength $removed] dead cells removed"

# ==============================================================================
# Placement of the new cells
# ==============================================================================

# Shared nets count by their driver, so that a new gate on a register output
# with many loads goes to the register, not to the middle of the loads.
proc anchor_points {inst placed} {
    global block
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set others {}
        set driver ""
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {![dict exists $placed [$other_inst getName]]} {
                continue
            }
            if {[$other isOutputSignal]} {
                set driver $other_inst
            }
            lappend others $other_inst
        }
        if {[$iterm isInputSignal] && $driver ne "" && ![string match eco1_* [$driver getName]]} {
            set others [list $driver]
        }
        foreach other $others {
            lappend points [$other getLocation]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend points [list [$box xMin] [$box yMin]]
            }
        }
    }
    return $points
}

set placed [dict create]
foreach name [dict keys $start_cells] {
    dict set placed $name 1
}
for {set pass 0} {$pass < $placement_passes} {incr pass} {
    foreach inst $new_cells {
        set points [anchor_points $inst $placed]
        if {![llength $points]} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "eco1: [$inst getName] has no placed neighbour"
    }
}

# Start cells are locked while the new ones are legalized beside them.
proc hold_start_cells {hold} {
    global block start_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            continue
        }
        if {$hold} {
            $inst setPlacementStatus LOCKED
        } else {
            $inst setPlacementStatus [dict get $start_cells $name]
        }
    }
}

hold_start_cells 1
legalize
hold_start_cells 0

# ==============================================================================
# Repair of the new logic
# ==============================================================================

foreach name [dict keys $start_cells] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}

# Repair may change only the nets that the patch touched, so that every
# other path of release 1.0 keeps its signed-off timing. The nets on the pins
# are held as well, so that the abstract's antenna figures, which follow the
# gates on them, do not change.
set eco_nets [dict create]
foreach name $touched_nets {
    dict set eco_nets $name 1
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set eco_nets [[$iterm getNet] getName] 1
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $eco_nets [$net getName]] || [llength [$net getBTerms]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "eco1: [dict size $eco_nets] nets open to repair, [llength $held_nets] held"

global_route -end_incremental
estimate_parasitics -global_routing
write_summary $out/patched.rpt

# Start cells stay locked from here to the final views, since repair and the
# router's antenna jumpers and diodes would otherwise move some of them.
hold_start_cells 1
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
legalize
foreach net $held_nets {
    $net setDoNotTouch 0
}

# ==============================================================================
# Routing
# ==============================================================================

# Every net that gained or lost a pin is routed again.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
}
set rerouted 0
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco1: wires of $rerouted start nets taken off for routing"
global_route -end_incremental
estimate_parasitics -global_routing
write_summary $out/repaired.rpt

detailed_route \
    -output_drc $out/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] \
    -verbose 1

# Long new nets can break the antenna rules again.
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas -report_file $out/antenna_$round.rpt] == 0} {
        break
    }
    global_route -start_incremental
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    legalize
    global_route -end_incremental
    detailed_route \
        -output_drc $out/drc_antenna_$round.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers end] \
        -verbose 1
}
check_antennas -report_file $out/antenna.rpt

# ==============================================================================
# Fill and final views
# ==============================================================================

filler_placement $fill_cells
global_connect
hold_start_cells 0
check_placement -verbose -report_file_name $out/check_placement.rpt

write_db $out/$design_top.odb
write_def $out/$design_top.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $out/$design_top.v

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
        incr added
    }
}
puts "eco1: $added cells added, [llength $removed] removed"
