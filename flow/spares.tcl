# ------------------------------------------------------------------------------
# spares.tcl : spare cells for metal-only changes
# ------------------------------------------------------------------------------

# Sourced by place.tcl after global placement. A cluster stands beside each
# delay generator, and groups of a few cells stand on a grid through every
# free area. Inputs are tied low through a tie cell for each set of
# spare_tie_share cells, and outputs are left open. The cells are held from
# repair, and place.tcl fixes them after their first legal placement.

source flow/clock_tree.tcl

set spare_cells {}
set spare_tie_count 0

# One spare cell of the given master near x y (um), its inputs on tie_net
proc spare_cell {name master_name x y tie_net} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        if {[$mterm getIoType] ne "INPUT"} {
            continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
            [$inst findITerm [$mterm getName]] connect $::spare_clock_net
        } else {
            [$inst findITerm [$mterm getName]] connect $tie_net
        }
    }
    lappend ::spare_cells $inst
    return $inst
}

# A tie cell near x y; returns its low output net
proc spare_tie {prefix x y} {
    set master [[ord::get_db] findMaster $::spare_tie_cell]
    set name ${prefix}_tie
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_low]
    [$inst findITerm $::spare_tie_pin] connect $net
    lappend ::spare_cells $inst
    incr ::spare_tie_count
    return $net
}

# Cells of a kind list {master count ...} as one list of masters, kinds
# interleaved so that every part of a group holds some of each
proc spare_masters {kinds} {
    set left [dict create]
    foreach {master count} $kinds {
        dict set left $master $count
    }
    set masters {}
    while {[dict size $left]} {
        foreach master [dict keys $left] {
            lappend masters $master
            dict incr left $master -1
            if {[dict get $left $master] == 0} {
                dict unset left $master
            }
        }
    }
    return $masters
}

# Cells of the list in rows of about width um, starting at x y
proc spare_block {prefix masters x y width} {
    set cells 0
    set row_x $x
    set row_y $y
    set tie_net ""
    foreach master_name $masters {
        if {$cells % $::spare_tie_share == 0} {
            set tie_net [spare_tie ${prefix}_[expr {$cells / $::spare_tie_share}] $row_x $row_y]
        }
        set cell_width [um [[[ord::get_db] findMaster $master_name] getWidth]]
        spare_cell ${prefix}_$cells $master_name $row_x $row_y $tie_net
        incr cells
        set row_x [expr {$row_x + $cell_width + 1.0}]
        if {$row_x - $x > $width} {
            set row_x $x
            set row_y [expr {$row_y + $::row_height}]
        }
    }
}

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Spare flip-flops hang on the core_clk root net and become sinks of its tree,
# so that an ECO that uses one needs no new clock wire. Their data input is
# tied low like every other input.
set spare_clock_net [[[$block findInst [dict get $clock_roots core_clk]] findITerm X] getNet]
set regions [tree_regions]

# ==============================================================================
# Clusters beside the delay generators
# ==============================================================================

foreach unit $spare_cluster_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + [um $x]}]
            set sum_y [expr {$sum_y + [um $y]}]
            incr count
        }
    }
    if {!$count} {
        error "spares: no cells of $unit"
    }
    lassign [region_snap $regions [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
    set prefix spare_[string map {. _} $unit]
    spare_block $prefix [spare_masters $spare_cluster_kinds] $x $y $spare_cluster_width
    puts [format "spares: cluster %s at %.0f %.0f um" $prefix $x $y]
}

# ==============================================================================
# Groups by the logic that a change would touch
# ==============================================================================

# One group at the centre of each named register group, so that a gate of a
# metal-only change there drives a short net: at ss an x1 gate reaches the
# slew limit at about 90 um of wire (inverter, nand2) or 50 um (the others).
foreach {name patterns} [expr {[llength $spare_logic_kinds] ? $spare_reach_groups : {}}] {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                lassign [$inst getLocation] x y
                set sum_x [expr {$sum_x + [um $x]}]
                set sum_y [expr {$sum_y + [um $y]}]
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "spares: no cells of the group $name"
    }
    lassign [region_snap $regions [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y

    # The block's rows are centred on the group's centre
    set masters [spare_masters $spare_logic_kinds]
    set row_length 0.0
    foreach master_name $masters {
        set row_length [expr {$row_length + [um [[[ord::get_db] findMaster $master_name] getWidth]] + 1.0}]
    }
    set rows [expr {int(ceil($row_length / $spare_group_width))}]
    spare_block spare_logic_$name $masters [expr {$x - $spare_group_width / 2.0}] \
        [expr {$y - $rows * $row_height / 2.0}] $spare_group_width
    puts [format "spares: group %s by %d cells at %.0f %.0f um" $name $count $x $y]
}

# ==============================================================================
# Groups on a grid through every free area
# ==============================================================================

set free_area 0.0
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$name in $spare_skip_regions} {
        continue
    }
    set free_area [expr {$free_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set group_masters [spare_masters $spare_group_kinds]
set group_index 0
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$name in $spare_skip_regions} {
        continue
    }
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set groups [expr {int(round($spare_groups * $area / $free_area))}]
    if {$groups == 0} {
        continue
    }
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set columns [expr {max(1, int(round(sqrt($groups * $width / $height))))}]
    set rows [expr {int(ceil(double($groups) / $columns))}]
    set placed 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns && $placed < $groups} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * $width / $columns}]
            set y [expr {$y0 + ($row + 0.5) * $height / $rows}]
            set masters $group_masters
            if {$group_index % $spare_flop_every == 0} {
                lappend masters $spare_flop_cell
            }
            spare_block spare_${name}_$placed $masters $x $y $spare_group_width
            incr placed
            incr group_index
        }
    }
    puts "spares: $placed groups in $name"
}

# The tree builder moves the clock pins of its sinks, which dont_touch would
# stop, so the spare flip-flops are left free; they drive nothing, so repair
# has no reason to touch them.
global_connect
foreach inst $spare_cells {
    if {[[$inst getMaster] getName] ne $spare_flop_cell} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

set spare_area 0.0
foreach inst $spare_cells {
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + [um [$box getDX]] * [um [$box getDY]]}]
}
puts [format "spares: %d cells with %d tie cells, %.0f um2" [llength $spare_cells] $spare_tie_count $spare_area]
