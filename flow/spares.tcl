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
# Density screen: with spare_room_radius above 0, each group stands at the
# point within that radius of its registers' centre where the placed cells
# leave the most room (least cell area over the group's window widened by
# spare_room_margin on each side), with a cost of spare_room_weight for each
# radius of distance, so that the wiring of a change finds free tracks. Cell
# area is counted in bins of spare_room_bin um, the groups placed so far
# included.
proc room_map {} {
    array unset ::room_area
    set blocked {}
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocked [list [expr {[um [$box xMin]] - $::sram_halo}] [expr {[um [$box yMin]] - $::sram_halo}] \
                [expr {[um [$box xMax]] + $::sram_halo}] [expr {[um [$box yMax]] + $::sram_halo}]]
        }
    }

    # Placement blockages, SRAMs and their halos hold no room
    set bin $::spare_room_bin
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        for {set ix [expr {int(floor($x0 / $bin))}]} {$ix <= int(floor(($x1 - 1e-6) / $bin))} {incr ix} {
            for {set iy [expr {int(floor($y0 / $bin))}]} {$iy <= int(floor(($y1 - 1e-6) / $bin))} {incr iy} {
                set ::room_full($ix,$iy) 1
            }
        }
    }
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        room_add [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
            [expr {[um [$box getDX]] * [um [$box getDY]]}]
    }
}

proc room_add {x y area} {
    set key [expr {int(floor($x / $::spare_room_bin))}],[expr {int(floor($y / $::spare_room_bin))}]
    if {[info exists ::room_area($key)]} {
        set ::room_area($key) [expr {$::room_area($key) + $area}]
    } else {
        set ::room_area($key) $area
    }
}

# Cell area over the bins of a window, as a share of its area
proc room_use {x0 y0 x1 y1} {
    set area 0.0
    for {set ix [expr {int(floor($x0 / $::spare_room_bin))}]} {$ix <= int(floor(($x1 - 1e-6) / $::spare_room_bin))} {incr ix} {
        for {set iy [expr {int(floor($y0 / $::spare_room_bin))}]} {$iy <= int(floor(($y1 - 1e-6) / $::spare_room_bin))} {incr iy} {
            if {[info exists ::room_full($ix,$iy)]} {
                set area [expr {$area + $::spare_room_bin * $::spare_room_bin}]
            } elseif {[info exists ::room_area($ix,$iy)]} {
                set area [expr {$area + $::room_area($ix,$iy)}]
            }
        }
    }
    set bins_x [expr {int(floor(($x1 - 1e-6) / $::spare_room_bin)) - int(floor($x0 / $::spare_room_bin)) + 1}]
    set bins_y [expr {int(floor(($y1 - 1e-6) / $::spare_room_bin)) - int(floor($y0 / $::spare_room_bin)) + 1}]
    return [expr {$area / ($bins_x * $bins_y * $::spare_room_bin * $::spare_room_bin)}]
}

# A group's rows kept inside the free area that holds its centre, clear of
# the SRAMs' halos
proc room_inside {regions x y width height} {
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
        }
        set low_x [expr {$x0 + $::sram_halo + $width / 2.0}]
        set high_x [expr {$x1 - $::sram_halo - $width / 2.0}]
        set low_y [expr {$y0 + $::sram_halo + $height / 2.0}]
        set high_y [expr {$y1 - $::sram_halo - $height / 2.0}]
        if {$low_x <= $high_x} {
            set x [expr {min(max($x, $low_x), $high_x)}]
        }
        if {$low_y <= $high_y} {
            set y [expr {min(max($y, $low_y), $high_y)}]
        }
        return [list $x $y]
    }
    return [list $x $y]
}

# The point of least cost for a group of the given width and height centred
# near x y; returns {x y use_at_centre use_taken}
proc room_screen {regions x y width height} {
    set half_x [expr {$width / 2.0 + $::spare_room_margin}]
    set half_y [expr {$height / 2.0 + $::spare_room_margin}]
    set first_use [room_use [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
    set best [list $x $y $first_use $first_use]
    set best_cost $first_use
    set radius $::spare_room_radius
    set step $::spare_room_bin
    for {set dx [expr {-$radius}]} {$dx <= $radius + 1e-6} {set dx [expr {$dx + $step}]} {
        for {set dy [expr {-$radius}]} {$dy <= $radius + 1e-6} {set dy [expr {$dy + $step}]} {
            set distance [expr {hypot($dx, $dy)}]
            if {$distance > $radius + 1e-6} {
                continue
            }
            lassign [region_snap $regions [expr {$x + $dx}] [expr {$y + $dy}]] cx cy
            if {abs($cx - $x - $dx) > 1e-6 || abs($cy - $y - $dy) > 1e-6} {
                continue
            }
            lassign [room_inside $regions $cx $cy $width $height] inside_x inside_y
            if {abs($inside_x - $cx) > 1e-6 || abs($inside_y - $cy) > 1e-6} {
                continue
            }
            set use [room_use [expr {$cx - $half_x}] [expr {$cy - $half_y}] [expr {$cx + $half_x}] [expr {$cy + $half_y}]]
            set cost [expr {$use + $::spare_room_weight * $distance / $radius}]
            if {$cost < $best_cost - 1e-9} {
                set best_cost $cost
                set best [list $cx $cy $first_use $use]
            }
        }
    }
    return $best
}

if {$spare_room_radius > 0} {
    room_map
}

# Groups by the drivers of the terms that a change reads, found in the
# synthesized netlist: a file of the make's that adds to spare_term_groups
if {$spare_term_groups_file ne ""} {
    if {![file readable $spare_term_groups_file]} {
        error "spares: cannot read $spare_term_groups_file"
    }
    source $spare_term_groups_file
}

foreach {name patterns} [expr {[llength $spare_logic_kinds] ? [concat $spare_reach_groups $spare_term_groups] : {}}] {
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

    # The block's rows are centred on the group's centre. A group named in
    # spare_logic_group_kinds takes its kinds from there.
    set kinds $spare_logic_kinds
    if {[dict exists $spare_logic_group_kinds $name]} {
        set kinds [dict get $spare_logic_group_kinds $name]
    }
    set masters [spare_masters $kinds]
    set row_length 0.0
    foreach master_name $masters {
        set row_length [expr {$row_length + [um [[[ord::get_db] findMaster $master_name] getWidth]] + 1.0}]
    }
    set rows [expr {int(ceil($row_length / $spare_group_width))}]
    set room ""
    if {$spare_room_radius > 0} {
        set block_width [expr {$spare_group_width + $spare_room_overhang}]
        lassign [room_inside $regions $x $y $block_width [expr {$rows * $row_height}]] x y
        lassign [room_screen $regions $x $y $block_width [expr {$rows * $row_height}]] room_x room_y use_centre use_taken
        set room [format ", moved %.0f um from %.0f %.0f (cell use %.2f there, %.2f here)" \
            [expr {hypot($room_x - $x, $room_y - $y)}] $x $y $use_centre $use_taken]
        set x $room_x
        set y $room_y
    }
    set first_cell [llength $spare_cells]
    spare_block spare_logic_$name $masters [expr {$x - $spare_group_width / 2.0}] \
        [expr {$y - $rows * $row_height / 2.0}] $spare_group_width
    if {$spare_room_radius > 0} {
        foreach inst [lrange $spare_cells $first_cell end] {
            set box [$inst getBBox]
            room_add [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
                [expr {[um [$box getDX]] * [um [$box getDY]]}]
        }
    }
    puts [format "spares: group %s of %d spares by %d cells at %.0f %.0f um%s" $name [llength $masters] $count $x $y $room]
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
