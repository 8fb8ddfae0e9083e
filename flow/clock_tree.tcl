# ------------------------------------------------------------------------------
# clock_tree.tcl : core_clk tree from the root mux to the leaves
# ------------------------------------------------------------------------------

# The tree builder's own core_clk tree had 9 to 10 levels and ran back and
# forth across the SRAM strips (5 ns at ss). This tree is built by location in
# five levels: root buffers beside the mux, one trunk buffer for each group of
# branches, branch buffers, and leaf buffers at the centre of each sink group.
# Groups never span an SRAM strip, because every level is grouped inside one
# free area of the core.

# ==============================================================================
# Free areas
# ==============================================================================

# Outer channels, centre, and the channels across each strip, as
# {name x0 y0 x1 y1} in um
proc tree_regions {} {
    set core [$::block getCoreArea]
    set core_x0 [um [$core xMin]]
    set core_y0 [um [$core yMin]]
    set core_x1 [um [$core xMax]]
    set core_y1 [um [$core yMax]]
    set middle [expr {($core_x0 + $core_x1) / 2.0}]
    set macros(west) {}
    set macros(east) {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set side [expr {[um [$box xMin]] < $middle ? "west" : "east"}]
        lappend macros($side) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }

    set regions {}
    foreach side {west east} {
        set strip [lsort -real -index 1 $macros($side)]
        set x0 [tcl::mathfunc::min {*}[lmap macro $strip {lindex $macro 0}]]
        set x1 [tcl::mathfunc::max {*}[lmap macro $strip {lindex $macro 2}]]
        set edges($side) [list $x0 $x1]
        set low $core_y0
        set index 0
        foreach macro [concat $strip [list [list $x0 $core_y1 $x1 $core_y1]]] {
            if {[lindex $macro 1] - $low > 1.0} {
                lappend regions [list ${side}_channel$index $x0 $low $x1 [lindex $macro 1]]
            }
            set low [lindex $macro 3]
            incr index
        }
    }
    lappend regions [list west_outer $core_x0 $core_y0 [lindex $edges(west) 0] $core_y1]
    lappend regions [list centre [lindex $edges(west) 1] $core_y0 [lindex $edges(east) 0] $core_y1]
    lappend regions [list east_outer [lindex $edges(east) 1] $core_y0 $core_x1 $core_y1]
    return $regions
}

proc region_distance {region x y} {
    lassign $region name x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
    return [expr {$dx + $dy}]
}

# Nearest point of any free area
proc region_snap {regions x y} {
    set best [list $x $y]
    set best_distance 1e12
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        set snapped_x [expr {min(max($x, $x0), $x1)}]
        set snapped_y [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($snapped_x - $x) + abs($snapped_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $snapped_x $snapped_y]
        }
    }
    return $best
}

# ==============================================================================
# Grouping and buffers
# ==============================================================================

# Groups of at most size items {iterm x y}: bands across the region's long
# side, each cut into lanes, so that every group stays compact
proc tree_groups {items size width height} {
    set count [llength $items]
    if {$count == 0} {
        return {}
    }
    set groups_needed [expr {int(ceil(double($count) / $size))}]
    if {$height >= $width} {
        set along 2
        set across 1
        set lanes [expr {max(1, int(round(sqrt($groups_needed * $width / $height))))}]
    } else {
        set along 1
        set across 2
        set lanes [expr {max(1, int(round(sqrt($groups_needed * $height / $width))))}]
    }
    set per_band [expr {int(ceil(double($count) / $groups_needed)) * $lanes}]
    set sorted [lsort -real -index $along $items]
    set groups {}
    for {set start 0} {$start < $count} {incr start $per_band} {
        set band [lsort -real -index $across [lrange $sorted $start [expr {$start + $per_band - 1}]]]
        set band_count [llength $band]
        set band_groups [expr {int(ceil(double($band_count) / $size))}]
        set per_group [expr {int(ceil(double($band_count) / $band_groups))}]
        for {set first 0} {$first < $band_count} {incr first $per_group} {
            lappend groups [lrange $band $first [expr {$first + $per_group - 1}]]
        }
    }
    return $groups
}

# Groups split in two, again and again, until each spans at most limit um
# (half the perimeter of its box)
proc compact_groups {groups limit} {
    set result {}
    foreach group $groups {
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] < 2 || $width + $height <= $limit} {
            lappend result $group
            continue
        }
        set half [expr {int(ceil([llength $group] / 2.0))}]
        set parts [tree_groups $group $half [expr {$width + 1.0}] [expr {$height + 1.0}]]
        lappend result {*}[compact_groups $parts $limit]
    }
    return $result
}

# The output net takes a name of its own: a net named like its driver breaks
# the netlist and the parasitics that sign-off reads.
proc tree_buffer {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend ::tree_cells $inst
    return $inst
}

# A new buffer at the centre of the group takes over its pins; returns the
# buffer's input as an item. toward {share x y regions} moves the buffer that
# share of the way to a point, into the nearest free area.
proc drive_group {name master_name group {toward {}}} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {[llength $toward]} {
        lassign $toward pull to_x to_y regions
        lassign [region_snap $regions [expr {$x + $pull * ($to_x - $x)}] [expr {$y + $pull * ($to_y - $y)}]] x y
    }
    set inst [tree_buffer $name $master_name $x $y]
    set net [[$inst findITerm X] getNet]
    foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    return [list [$inst findITerm A] $x $y]
}

# ==============================================================================
# Clock gates
# ==============================================================================

# A clock gate on the root net is a leaf of the tree: the branch buffers drive
# it beside the leaf buffers, and it drives its registers or its SRAM clock pin
# directly. A gate with more sinks than clock_gate_group_size gets copies, one
# for each group of its sinks by location, each with the gate's enable and
# test enable. Every gate takes the leaf gate cell. Returns the gates' clock
# inputs as items {iterm x y}.
proc clock_gate_leaves {root_net} {
    set master [[ord::get_db] findMaster $::clock_gate_cell]
    set gates {}
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set leaves {}
    set copies 0
    set ::gate_subtrees {}
    set gate_index 0
    set regions [tree_regions]
    foreach gate $gates {
        $gate swapMaster $master
        set output [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm [um $x] [um $y]]
            }
        }
        set xs [lmap item $sinks {lindex $item 1}]
        set ys [lmap item $sinks {lindex $item 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
        incr gate_index

        # Gate over a buffered subtree: the gate and its buffers stand at the
        # centre of its registers, and each buffer drives leaf buffers of its
        # registers by location, part of the way towards them. Driving the
        # eight leaf inputs itself, the gate's output slew at ss took repair
        # to two buffers in its net (3.705 ns of insertion delay); one buffer
        # for all eight took 0.46 ns at ss (3.577 ns).
        if {$::clock_gate_subtree_size ne "" && [llength $sinks] > $::clock_gate_group_size} {
            set sum_x 0.0
            set sum_y 0.0
            foreach item $sinks {
                set sum_x [expr {$sum_x + [lindex $item 1]}]
                set sum_y [expr {$sum_y + [lindex $item 2]}]
            }
            lassign [region_snap $regions [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]] x y
            set groups [tree_groups $sinks $::clock_gate_subtree_size $width $height]
            set leaves_of_gate {}
            set index 0
            foreach group [compact_groups $groups $::clock_gate_leaf_span] {
                lappend leaves_of_gate [drive_group core_gate_leaf_${gate_index}_$index $::clock_gate_leaf_cell $group \
                    [list $::clock_gate_leaf_pull $x $y $regions]]
                incr index
            }
            set per_buffer [expr {int(ceil(double([llength $leaves_of_gate]) / $::clock_gate_buffers))}]
            set index 0
            foreach group [tree_groups $leaves_of_gate $per_buffer $width $height] {
                set buffer [drive_group core_gate_buffer_${gate_index}_$index $::clock_gate_buffer_cell $group \
                    [list 1.0 $x $y $regions]]
                [lindex $buffer 0] connect $output
                incr index
            }
            $gate setLocation [dbu $x] [dbu $y]
            $gate setPlacementStatus PLACED
            lappend ::tree_cells $gate
            lappend ::gate_subtrees [list [$gate findITerm CLK] $x $y]
            continue
        }
        set index 0
        set groups [tree_groups $sinks $::clock_gate_group_size $width $height]
        foreach group [compact_groups $groups $::clock_gate_span] {
            if {$index == 0} {
                set inst $gate
                set net $output
            } else {
                set inst [odb::dbInst_create $::block $master [$gate getName]_copy$index]
                set net [odb::dbNet_create $::block [$gate getName]_copy${index}_clock]
                $net setSigType CLOCK
                [$inst findITerm CLK] connect $root_net
                foreach pin {GATE SCE} {
                    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$inst findITerm GCLK] connect $net
                foreach item $group {
                    set iterm [lindex $item 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach item $group {
                set sum_x [expr {$sum_x + [lindex $item 1]}]
                set sum_y [expr {$sum_y + [lindex $item 2]}]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus PLACED
            lappend ::tree_cells $inst
            lappend leaves [list [$inst findITerm CLK] $x $y]
            incr index
        }
    }
    puts [format "clock_tree: %d clock gates, %d copies, %d gate leaves, %d gates over subtrees" \
        [llength $gates] $copies [llength $leaves] [llength $::gate_subtrees]]
    return $leaves
}

# ==============================================================================
# Tree
# ==============================================================================

# root_inst: the cell whose output X is the root net. Sizes and cells come
# from the settings.
proc build_core_tree {root_inst} {
    set ::tree_cells {}
    set root_net [[$root_inst findITerm X] getNet]
    set regions [tree_regions]

    # sinks and gate leaves by free area
    foreach region $regions {
        set sinks([lindex $region 0]) {}
        set gate_leaves([lindex $region 0]) {}
    }
    set gate_items [clock_gate_leaves $root_net]
    set gate_pins [lmap item $gate_items {lindex $item 0}]
    set subtree_pins [lmap item $::gate_subtrees {lindex $item 0}]
    foreach iterm [concat [$root_net getITerms]] {
        if {![$iterm isInputSignal] || [lsearch -exact $subtree_pins $iterm] >= 0} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set x [um $x]
        set y [um $y]
        set nearest {}
        set nearest_distance 1e12
        foreach region $regions {
            set distance [region_distance $region $x $y]
            if {$distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest [lindex $region 0]
            }
        }
        if {[lsearch -exact $gate_pins $iterm] >= 0} {
            lappend gate_leaves($nearest) [list $iterm $x $y]
        } else {
            lappend sinks($nearest) [list $iterm $x $y]
        }
    }

    # leaves and branches inside each area
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        set leaves $gate_leaves($name)
        set index 0
        set groups [tree_groups $sinks($name) $::clock_leaf_size $width $height]
        if {$::clock_leaf_span ne ""} {
            set groups [compact_groups $groups $::clock_leaf_span]
        }
        foreach group $groups {
            lappend leaves [drive_group core_leaf_${name}_$index $::clock_leaf_cell $group]
            incr index
        }
        set kind [expr {$name eq "centre" ? "centre" : ([string match *_outer $name] ? "outer" : "channel")}]
        set index 0
        set groups [tree_groups $leaves [dict get $::clock_branch_sizes $kind] $width $height]
        foreach group [compact_groups $groups $::clock_branch_span] {
            lappend branches($name) [drive_group core_branch_${name}_$index [dict get $::clock_branch_cells $kind] $group]
            incr index
        }
        puts [format "clock_tree: %-16s %5d sinks %4d leaves, %3d of them gates" $name [llength $sinks($name)] \
            [llength $leaves] [llength $gate_leaves($name)]]
    }

    # Buffers beside the mux drive the root buffers, so that the mux itself
    # drives few loads. Driving the ten root buffers, the mux took the
    # controller to 0.86 ns, over its 0.75 ns. One driver for all fourteen
    # roots took 0.37 ns; each of two takes half of them.
    lassign [$root_inst getLocation] root_x root_y
    set root_x [um $root_x]
    set root_y [expr {[um $root_y] - $::clock_root_offset}]
    set driver_nets {}
    for {set index 0} {$index < $::clock_root_drivers} {incr index} {
        set driver [tree_buffer core_root_driver_$index $::clock_root_cell $root_x $root_y]
        [$driver findITerm A] connect $root_net
        lappend driver_nets [[$driver findITerm X] getNet]
    }
    set root_count 0

    # trunks inside each free area, from north to south, and their roots
    foreach part [lsort [array names branches]] {
        if {$part eq "centre"} {
            set kind centre
        } elseif {[string match *_outer $part]} {
            set kind outer
        } else {
            set kind channel
        }
        set count [llength $branches($part)]
        set per_trunk [dict get $::clock_branches_per_trunk $kind]
        set sorted [lsort -real -decreasing -index 2 $branches($part)]

        # The roots of an outer channel stand at its north end, fed by a
        # driver of their own beside the mux, and its trunks are pulled
        # towards them along the channel. Pulled towards the mux, the trunks
        # stood in the strips and the center, and their wires crossed the
        # strip through its channels, 1.5 to 1.7 mm to the branches.
        set feed_x $root_x
        set feed_y $root_y
        set feed_nets $driver_nets
        if {$kind eq "outer"} {
            foreach region $regions {
                if {[lindex $region 0] eq $part} {
                    lassign $region name x0 y0 x1 y1
                    set feed_x [expr {($x0 + $x1) / 2.0}]
                    set feed_y [expr {$y1 - $::clock_root_offset}]
                }
            }
            set side_driver [tree_buffer core_side_driver_$part $::clock_side_driver_cell $root_x $root_y]
            [$side_driver findITerm A] connect $root_net
            set feed_nets [list [[$side_driver findITerm X] getNet]]
        }

        set trunks {}
        set index 0
        for {set first 0} {$first < $count} {incr first $per_trunk} {
            set group [lrange $sorted $first [expr {$first + $per_trunk - 1}]]
            lappend trunks [drive_group core_trunk_${part}_$index $::clock_trunk_cell $group \
                [list [dict get $::clock_trunk_pull $kind] $feed_x $feed_y $regions]]
            incr index
        }
        set per_root [dict get $::clock_trunks_per_root $kind]
        set index 0
        for {set first 0} {$first < [llength $trunks]} {incr first $per_root} {
            set root [tree_buffer core_root_${part}_$index [dict get $::clock_root_cells $kind] $feed_x $feed_y]
            set root_output [[$root findITerm X] getNet]
            foreach trunk [lrange $trunks $first [expr {$first + $per_root - 1}]] {
                [lindex $trunk 0] connect $root_output
            }
            if {$kind eq "outer"} {
                [$root findITerm A] connect [lindex $feed_nets 0]
            } else {
                [$root findITerm A] connect [lindex $driver_nets [expr {$root_count % $::clock_root_drivers}]]
                incr root_count
            }
            incr index
        }
    }

    # Gates over subtrees: gate trunks of a few gates each beside them, and
    # one root for each unit's gates, part of the way from the mux, on a root
    # driver's net (or no gate root: clock_gate_root_cell empty)
    set gate_units {}
    foreach item $::gate_subtrees {
        set unit [join [lrange [split [[[lindex $item 0] getInst] getName] .] 0 1] _]
        dict lappend gate_units $unit $item
    }
    dict for {unit items} $gate_units {
        set xs [lmap item $items {lindex $item 1}]
        set ys [lmap item $items {lindex $item 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
        set trunks {}
        set index 0
        set toward {}
        if {$::clock_gate_trunk_pull > 0} {
            set toward [list $::clock_gate_trunk_pull $root_x $root_y $regions]
        }
        foreach group [tree_groups $items $::clock_gate_trunk_size $width $height] {
            lappend trunks [drive_group core_gate_trunk_${unit}_$index $::clock_gate_trunk_cell $group $toward]
            incr index
        }
        # Without a gate root, each gate trunk hangs off a root driver's net,
        # as the centre and channel roots do: the unit's trunks all on the
        # next driver, or on drivers of their own beside the mux
        if {$::clock_gate_root_cell eq ""} {
            if {$::clock_gate_drivers > 0} {
                set driver [tree_buffer core_gate_driver_$unit $::clock_gate_driver_cell $root_x $root_y]
                [$driver findITerm A] connect $root_net
                set feed [[$driver findITerm X] getNet]
            } else {
                set feed [lindex $driver_nets [expr {$root_count % $::clock_root_drivers}]]
                incr root_count
            }
            foreach trunk $trunks {
                [lindex $trunk 0] connect $feed
            }
            puts [format "clock_tree: %s gates: %d on %d gate trunks on %s" $unit [llength $items] \
                [llength $trunks] [$feed getName]]
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach trunk $trunks {
            set sum_x [expr {$sum_x + [lindex $trunk 1]}]
            set sum_y [expr {$sum_y + [lindex $trunk 2]}]
        }
        set to_x [expr {$sum_x / [llength $trunks]}]
        set to_y [expr {$sum_y / [llength $trunks]}]
        lassign [region_snap $regions [expr {$root_x + $::clock_gate_root_pull * ($to_x - $root_x)}] \
            [expr {$root_y + $::clock_gate_root_pull * ($to_y - $root_y)}]] x y
        set root [tree_buffer core_gate_root_$unit $::clock_gate_root_cell $x $y]
        foreach trunk $trunks {
            [lindex $trunk 0] connect [[$root findITerm X] getNet]
        }
        [$root findITerm A] connect [lindex $driver_nets [expr {$root_count % $::clock_root_drivers}]]
        incr root_count
        puts [format "clock_tree: %s gates: %d on %d gate trunks, root at %.0f %.0f um" $unit [llength $items] \
            [llength $trunks] $x $y]
    }

    foreach inst $::tree_cells {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                $iterm connect [$::block findNet $::power_net]
            } elseif {$type eq "GROUND"} {
                $iterm connect [$::block findNet $::ground_net]
            }
        }
    }
    return $::tree_cells
}

# ==============================================================================
# Balance
# ==============================================================================

proc latest_sink_arrival {net} {
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match core_* [$inst getName]] || [string match *_balance_* [$inst getName]]} {
            set latest [expr {max($latest, [latest_sink_arrival [[$inst findITerm X] getNet]])}]
        } elseif {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
            set latest [expr {max($latest, [latest_sink_arrival [[$inst findITerm GCLK] getNet]])}]
        } else {
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
        }
    }
    return $latest
}

# The trunks to the far corners end up to 0.8 ns after those near the root.
# A delay cell ahead of each early trunk brings its latest sink to within
# the margin of the latest sink of the whole tree; the latest trunk itself
# is left as it is, so the insertion delay does not grow. A cell goes in only
# where the gap holds the margin and a whole step, because on global routes
# a trunk read up to 0.35 ns early, and its delay cell then made the latest
# sink of the extracted tree. Arrivals are read
# on global routes, because the placement's estimate put the tree 0.8 ns
# later than the extracted layout did.
proc balance_core_trunks {margin cell step} {
    set trunks {}
    foreach inst [$::block getInsts] {
        if {[string match core_trunk_* [$inst getName]]} {
            lappend trunks $inst
        }
    }
    set added {}
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -global_routing
        set latest [dict create]
        foreach trunk $trunks {
            dict set latest [$trunk getName] [latest_sink_arrival [[$trunk findITerm X] getNet]]
        }
        set target [tcl::mathfunc::max {*}[dict values $latest]]
        set changed 0
        foreach trunk $trunks {
            set gap [expr {$target - [dict get $latest [$trunk getName]]}]
            if {$gap < $margin + $step} {
                continue
            }
            lassign [$trunk getLocation] x y
            set name [$trunk getName]_balance_$round
            global_route -start_incremental
            set buffer [insert_buffer -load_pins [list [$trunk getName]/A] -buffer_cell $cell \
                -buffer_name $name -net_name ${name}_clock -location [list [um $x] [um $y]]]
            global_route -end_incremental
            lappend added $buffer
            incr changed
        }
        puts [format "clock_tree: balance round %d, latest sink %.3f ns, %d delay cells" $round $target $changed]
        if {!$changed} {
            break
        }
    }
    return $added
}

# Clock pins below a root net, through the buffers of its tree
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match *diode* [$master getName]]} {
            continue
        }
        if {![$master isBlock] && ([string match *buf* [$master getName]]
                || [string match $::clock_gate_pattern [$master getName]])} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[tree_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# ==============================================================================
# Trim on extracted wires
# ==============================================================================

# One more delay cell ahead of each core_clk branch whose latest sink is
# earlier than the tree's latest by the margin and a whole step, read on the
# extracted layout. Trims by trunk left 0.26 ns of spread inside the center
# trunk nearest the root, whose first branches stand beside it. Returns the
# cells added.
proc trim_core_branches {margin cell step} {
    set select [get_pins [dict get $::clock_roots core_clk]/S]
    set_case_analysis 0 $select
    set latest [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[regexp {^core_branch_[a-z_0-9]+_[0-9]+$} $name]} {
            dict set latest $name [latest_sink_arrival [[$inst findITerm X] getNet]]
        }
    }
    unset_case_analysis $select
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    set added {}
    dict for {name arrival} $latest {
        set gap [expr {$target - $arrival}]
        if {$gap < $margin + $step} {
            continue
        }
        lassign [[$::block findInst $name] getLocation] x y
        unset_dont_touch [get_cells $name]
        lappend added [insert_buffer -load_pins [list $name/A] -buffer_cell $cell \
            -buffer_name ${name}_trim -net_name ${name}_trim_clock -location [list [um $x] [um $y]]]
        set_dont_touch [get_cells $name]
    }
    puts [format "clock_tree: %d of %d branches end %.2f ns or more before the latest sink (%.3f ns); one %s added to each" \
        [llength $added] [dict size $latest] [expr {$margin + $step}] $target $cell]
    return $added
}

# One delay cell for axi_clk or ts_clk where its mean arrival is earlier than
# core_clk's by more than the lead allowed: axi_clk at its mux output with the
# muxes on the fast clocks, ts_clk at its mux's scan_clk input with the muxes
# on scan_clk. Returns the cell added, or nothing.
proc trim_clock {clock cell lead} {
    set selects {}
    foreach {domain root} $::clock_roots {
        lappend selects $root/S
    }
    set select [expr {$clock eq "ts_clk"}]
    set_case_analysis $select [get_pins $selects]
    set core_sinks [tree_sinks [[[$::block findInst [dict get $::clock_roots core_clk]] findITerm X] getNet]]
    set mux [$::block findInst [dict get $::clock_roots $clock]]
    set sinks [tree_sinks [[$mux findITerm X] getNet]]
    set gap [expr {[mean_arrival $core_sinks] - [mean_arrival $sinks]}]
    unset_case_analysis [get_pins $selects]
    puts [format "clock_tree: %s arrives %.3f ns before core_clk on extracted wires" $clock $gap]
    if {$gap < $lead} {
        return {}
    }
    lassign [$mux getLocation] x y
    if {$select} {
        set where [list -load_pins [list [$mux getName]/A1]]
    } else {
        set where [list -net [[[$mux findITerm X] getNet] getName]]
    }
    return [insert_buffer {*}$where -buffer_cell $cell -buffer_name ${clock}_trim \
        -net_name ${clock}_trim_clock -location [list [um $x] [um $y]]]
}
