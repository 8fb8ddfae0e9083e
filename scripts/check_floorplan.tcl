# ------------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets on a placed layout
# ------------------------------------------------------------------------------
#
# openroad -exit scripts/check_floorplan.tcl
# Environment: CHECK_DEF (placed layout), CHECK_HIERARCHY (hierarchical
# netlist of synthesis), CHECK_REPORT (one line per item, PASS or FAIL).
#
# Holds the layout and the flow settings to the targets of the specification:
# SRAM strips and orientations, channels, keep-outs, rows, utilization, pin
# sides, layers and scan chains. Exits 1 if any item fails.

source flow/settings
source scripts/hierarchy.tcl

# ==============================================================================
# Targets
# ==============================================================================

set target_util          0.48
set target_region_util   0.60
set target_channel       60.0
set target_channel_slack 0.5
set target_halo          10.0
set target_row_stack     14.0
set target_signal_layers {met1 met2 met3 met4}
set target_supply_layer  met5
set target_grid_pitch    6.9
set target_grid_offset   0.8
set target_read_reach    30.0
set target_clock_spread  50.0
set target_pin_sides {
    left   {a_rx_* a_tx_*}
    right  {b_rx_* b_tx_*}
    top    {axil_* tref_* core_clk ts_clk axi_clk scan_clk core_rst_n ts_rst_n axi_rst_n}
    bottom {scan_en scan_in* scan_out* test_mode}
}
set target_chains {
    0 core u_clk_core
    1 core port
    2 core port
    3 core port
    4 core port
    5 core port
    6 ts   u_clk_ts
    7 axi  port
}
set target_east {
    u_ab.u_delay.u_profile.u_macro FS
    u_ab.u_buffer.u_bank0.u_macro  N
    u_ab.u_buffer.u_bank1.u_macro  FS
    u_ab.u_buffer.u_bank2.u_macro  N
}
set target_west {
    u_ba.u_delay.u_profile.u_macro S
    u_ba.u_buffer.u_bank0.u_macro  FN
    u_ba.u_buffer.u_bank1.u_macro  S
    u_ba.u_buffer.u_bank2.u_macro  FN
}

# ==============================================================================
# Layout
# ==============================================================================

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc plain {name} {
    return [string map {\\ ""} $name]
}

set results {}
proc result {ok item text} {
    lappend ::results [list [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x1 core_y1 core_x2 core_y2

# Orientation names as DEF writes them
set def_orient {R0 N R180 S MX FS MY FN R90 W R270 E MXR90 FW MYR90 FE}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}]
}

proc grow {box margin} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Area of a union of boxes, clipped to a window
proc union_area {boxes window} {
    lassign $window wx1 wy1 wx2 wy2
    set xs [list $wx1 $wx2]
    set ys [list $wy1 $wy2]
    set clipped {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set x1 [expr {max($x1, $wx1)}]
        set y1 [expr {max($y1, $wy1)}]
        set x2 [expr {min($x2, $wx2)}]
        set y2 [expr {min($y2, $wy2)}]
        if {$x2 <= $x1 || $y2 <= $y1} {
            continue
        }
        lappend clipped [list $x1 $y1 $x2 $y2]
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
            foreach box $clipped {
                lassign $box x1 y1 x2 y2
                if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
                    set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

# ==============================================================================
# Settings against the targets
# ==============================================================================

result [expr {$util_target <= $target_util}] settings/util_target "$util_target (target at most $target_util)"
result [expr {$util_region_max <= $target_region_util}] settings/util_region_max "$util_region_max (target at most $target_region_util)"
result [expr {abs($channel_height - $target_channel) < 1e-6}] settings/channel_height "$channel_height um (target $target_channel)"
result [expr {abs($sram_halo - $target_halo) < 1e-6}] settings/sram_halo "$sram_halo um (target $target_halo)"
result [expr {$signal_layers eq "met1 met4"}] settings/signal_layers "[join $signal_layers -] (target met1-met4)"
result [expr {$channel_kinds eq "read write read"}] settings/channel_kinds "$channel_kinds (target read write read)"
result [expr {[string map {"\n" " "} [regsub -all {\s+} [string trim $pin_sides] " "]] eq [regsub -all {\s+} [string trim $target_pin_sides] " "]}] \
    settings/pin_sides "[expr {[llength $pin_sides] / 2}] sides"

# ==============================================================================
# SRAM strips
# ==============================================================================

set srams {}
set sram_boxes {}
foreach {strip_name target} [list east $target_east west $target_west] {
    set xs {}
    set tops {}
    set level 0
    foreach {name orient} $target {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            result 0 macro/$name "missing"
            continue
        }
        lappend srams $inst
        set box [box_of $inst]
        lappend sram_boxes $box
        lassign $box x1 y1 x2 y2
        set seen [dict get $def_orient [$inst getOrient]]
        result [expr {$seen eq $orient}] macro/$name/orientation "$seen (target $orient)"
        result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro/$name/fixed [$inst getPlacementStatus]
        result [expr {$x1 >= $core_x1 - 1e-6 && $x2 <= $core_x2 + 1e-6 && $y1 >= $core_y1 - 1e-6 && $y2 <= $core_y2 + 1e-6}] \
            macro/$name/in_core [format "%.2f %.2f %.2f %.2f" {*}$box]
        set grid [expr {fmod($y2 - $target_grid_offset + 1e-6, $target_grid_pitch)}]
        result [expr {$grid < 0.002}] macro/$name/grid "top edge [format %.3f $y2] um, [format %.3f $grid] um off the grid"
        lappend xs $x1
        lappend tops [list $y1 $y2]
        incr level
    }
    result [expr {[llength [lsort -unique $xs]] == 1}] strip/$strip_name/column "left edges [join [lsort -unique $xs] {, }]"

    # From north to south: channels of the target height between the SRAMs
    for {set i 0} {$i < [llength $tops] - 1} {incr i} {
        set upper [lindex $tops $i]
        set lower [lindex $tops $i+1]
        set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
        result [expr {abs($gap - $target_channel) <= $target_channel_slack}] strip/$strip_name/channel$i \
            "[format %.2f $gap] um (target $target_channel +- $target_channel_slack)"
    }

    # The southern SRAM stands flush with the core edge: no row fits below it
    set south [lindex $tops end 0]
    result [expr {$south - $core_y1 < 2.72 + 1e-6}] strip/$strip_name/flush "[format %.2f [expr {$south - $core_y1}]] um above the core edge"
}

for {set i 0} {$i < [llength $sram_boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $sram_boxes]} {incr j} {
        if {[overlap [lindex $sram_boxes $i] [lindex $sram_boxes $j]]} {
            result 0 macro/overlap "[[lindex $srams $i] getName] and [[lindex $srams $j] getName]"
        }
    }
}

# Write channels: between the second and third SRAM of each strip, across the
# strip and its halos
set write_channels {}
foreach target [list $target_east $target_west] {
    set upper [$block findInst [lindex $target 2]]
    set lower [$block findInst [lindex $target 4]]
    if {$upper eq "NULL" || $lower eq "NULL"} {
        continue
    }
    lassign [box_of $upper] ux1 uy1 ux2 uy2
    lassign [box_of $lower] lx1 ly1 lx2 ly2
    lappend write_channels [list [expr {$ux1 - $target_halo}] $ly2 [expr {$ux2 + $target_halo}] $uy1]
}

# Hard blockage over each write channel
foreach channel $write_channels {
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set blockage_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {![$blockage isSoft] && [union_area [list $blockage_box] $channel] > 0} {
            set covered [expr {$covered + [union_area [list $blockage_box] $channel]}]
        }
    }
    lassign $channel x1 y1 x2 y2
    set whole [expr {($x2 - $x1) * ($y2 - $y1)}]
    result [expr {$covered >= 0.999 * $whole}] blockage/write_channel/[format %.0f_%.0f $x1 $y1] \
        "[format %.0f [expr {100.0 * $covered / $whole}]]% under a hard blockage"
}

# ==============================================================================
# Cells: keep-outs, rows and utilization
# ==============================================================================

set keepouts [lmap box $sram_boxes {grow $box $target_halo}]
set cell_area 0.0
set in_keepout {}
set cell_centres {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [box_of $inst]
    set physical [expr {[$master isFiller] || [string match *tapvpwrvgnd* [$master getName]] || [string match *decap* [$master getName]]}]
    foreach keepout [concat $keepouts $write_channels] {
        if {[overlap $box $keepout]} {
            lappend in_keepout [plain [$inst getName]]
            break
        }
    }
    if {!$physical} {
        lassign $box x1 y1 x2 y2
        set area [expr {($x2 - $x1) * ($y2 - $y1)}]
        set cell_area [expr {$cell_area + $area}]
        lappend cell_centres [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $area]
    }
}
result [expr {![llength $in_keepout]}] keepout/cells "[llength $in_keepout] cells in a halo or write channel[expr {[llength $in_keepout] ? ": [join [lrange $in_keepout 0 4] {, }]" : ""}]"

# Rows: stacks of rows are at least 14 um high wherever they stand
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
proc stack_height {y x1 x2 step} {
    set height 0
    foreach direction {1 -1} {
        set level $y
        set a $x1
        set b $x2
        while {1} {
            set next [expr {$direction > 0 ? $level + $step : $level - $step}]
            if {![dict exists $::rows_at $next]} {
                break
            }
            set found 0
            foreach row [dict get $::rows_at $next] {
                lassign $row rx1 rx2
                if {$rx1 < $b && $rx2 > $a} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                break
            }
            incr height
            set level $next
        }
    }
    return [expr {($height + 1) * $step}]
}
set short_rows 0
set row_step [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
dict for {y list} $rows_at {
    foreach row $list {
        lassign $row x1 x2
        if {[um [stack_height $y $x1 $x2 $row_step]] < $target_row_stack - 1e-6} {
            incr short_rows
        }
    }
}
result [expr {$short_rows == 0}] rows/stack "$short_rows rows in stacks under $target_row_stack um high"

# Rows along the read edges: in each read channel and in the north margin
foreach target [list $target_east $target_west] {
    set names [lmap {name orient} $target {set name}]
    set profile [$block findInst [lindex $names 0]]
    if {$profile eq "NULL"} {
        continue
    }
    lassign [box_of $profile] px1 py1 px2 py2
    set zones [list north [list $px1 [expr {$py2 + $target_halo}] $px2 $core_y2]]
    foreach kind {read write read} upper [lrange $names 0 2] lower [lrange $names 1 3] {
        if {$kind ne "read"} {
            continue
        }
        lassign [box_of [$block findInst $upper]] ux1 uy1 ux2 uy2
        lassign [box_of [$block findInst $lower]] lx1 ly1 lx2 ly2
        lappend zones [regsub {\..*$} [regsub {^u_[a-z]+\.u_[a-z]+\.} $lower ""] ""] [list $lx1 [expr {$ly2 + $target_halo}] $lx2 [expr {$uy1 - $target_halo}]]
    }
    foreach {zone_name zone} $zones {
        lassign $zone zx1 zy1 zx2 zy2
        set count 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[um [$box yMin]] >= $zy1 - 1e-6 && [um [$box yMax]] <= $zy2 + 1e-6 && [um [$box xMin]] < $zx2 && [um [$box xMax]] > $zx1} {
                incr count
            }
        }
        result [expr {$count > 0}] rows/read/[lindex $names 0]/$zone_name "$count rows"
    }
}

# Read registers over the read data pins
set far 0
set read_pins 0
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        incr read_pins
        set pin [$iterm getBBox]
        foreach load [$net getITerms] {
            if {[$load getInst] eq $inst} {
                continue
            }
            set box [[$load getInst] getBBox]
            set reach [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
            if {![[[$load getInst] getMaster] isSequential] || $reach > $target_read_reach} {
                incr far
            }
        }
    }
}
result [expr {$far == 0 && $read_pins > 0}] read_registers "$read_pins read data pins, $far loads that are not a register within $target_read_reach um"

# Utilization: cells over the core less SRAMs, halos and write channels
set blocked [concat $keepouts $write_channels]
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set placeable [expr {$core_area - [union_area $blocked $core_box]}]
set utilization [expr {$cell_area / $placeable}]
result [expr {$utilization <= $target_util}] utilization/total \
    "[format %.3f $utilization] = [format %.0f $cell_area] / [format %.0f $placeable] um2 (target at most $target_util)"

# Regions: outer channels, centre channel, and the rows over the strips
set west_box [lindex $sram_boxes 4]
set east_box [lindex $sram_boxes 0]
set regions [list \
    west_outer [list $core_x1 $core_y1 [expr {[lindex $west_box 0] - $target_halo}] $core_y2] \
    west_strip [list [expr {[lindex $west_box 0] - $target_halo}] $core_y1 [expr {[lindex $west_box 2] + $target_halo}] $core_y2] \
    centre     [list [expr {[lindex $west_box 2] + $target_halo}] $core_y1 [expr {[lindex $east_box 0] - $target_halo}] $core_y2] \
    east_strip [list [expr {[lindex $east_box 0] - $target_halo}] $core_y1 [expr {[lindex $east_box 2] + $target_halo}] $core_y2] \
    east_outer [list [expr {[lindex $east_box 2] + $target_halo}] $core_y1 $core_x2 $core_y2]]
foreach {region box} $regions {
    lassign $box x1 y1 x2 y2
    set area 0.0
    foreach centre $cell_centres {
        lassign $centre cx cy cell
        if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
            set area [expr {$area + $cell}]
        }
    }
    set free [expr {($x2 - $x1) * ($y2 - $y1) - [union_area $blocked $box]}]
    set local [expr {$free > 0 ? $area / $free : 0}]
    result [expr {$local <= $target_region_util}] utilization/$region \
        "[format %.3f $local] = [format %.0f $area] / [format %.0f $free] um2 (target at most $target_region_util)"
}

# ==============================================================================
# Pins and layers
# ==============================================================================

proc port_side {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}

set wrong_side {}
set wrong_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    if {![llength [$bterm getBPins]]} {
        lappend unplaced $name
        continue
    }
    set layers [lsort -unique [lmap bpin [$bterm getBPins] {
        lmap box [$bpin getBoxes] {[$box getTechLayer] getName}
    }]]
    set layers [lsort -unique [concat {*}$layers]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layers ne $target_supply_layer} {
            lappend wrong_layer "$name on $layers"
        }
        continue
    }
    foreach layer $layers {
        if {$layer ni $target_signal_layers} {
            lappend wrong_layer "$name on $layer"
        }
    }
    set expected ""
    foreach {side patterns} $target_pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {$expected ne "" && [port_side $bterm] ne $expected} {
        lappend wrong_side "$name on [port_side $bterm] (target $expected)"
    }
    if {$expected eq ""} {
        lappend wrong_side "$name has no side in the settings"
    }
}
result [expr {![llength $unplaced]}] pins/placed "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
result [expr {![llength $wrong_side]}] pins/sides "[llength $wrong_side] on the wrong side [lrange $wrong_side 0 4]"
result [expr {![llength $wrong_layer]}] pins/layers "[llength $wrong_layer] on a wrong layer [lrange $wrong_layer 0 4]"

set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach pin $clock_pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        result 0 pins/clock/$pin "no pin"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle)}]]
    result [expr {[port_side $bterm] eq "top" && $offset <= $target_clock_spread}] pins/clock/$pin \
        "[port_side $bterm] edge, [format %.1f $offset] um from its middle"
}

# Supply pins at the die edge, and no supply pin inside the die
foreach net_name [list $power_net $ground_net] {
    set bterm [$block findBTerm $net_name]
    set inside 0
    set count 0
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr count
                if {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} {
                    incr inside
                }
            }
        }
    }
    result [expr {$count > 0 && $inside == 0}] pins/supply/$net_name "$count pins, $inside away from the west and east edges"
}

# Signal wires, once routed, stay on or below the top signal layer (li1
# serves pin access under met1)
set top_level [[[ord::get_db] getTech] findLayer [lindex $target_signal_layers end]]
set top_level [$top_level getRoutingLevel]
set high_wires 0
set end_decode [expr {[info exists ::odb::dbWireDecoder_END_DECODE] ? $::odb::dbWireDecoder_END_DECODE : 12}]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $end_decode} {
        if {$op > 2} {
            continue
        }
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr high_wires
            break
        }
    }
}
result [expr {$high_wires == 0}] layers/signal_wires "$high_wires signal nets with wires above [lindex $target_signal_layers end]"

# ==============================================================================
# Scan chains
# ==============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Back from a net through buffers and inverters to the flip-flop, port or
# other cell that drives it; the last word counts the inversions on the way.
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return NULL
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]]} {
                return [list port [plain [[lindex [$net getBTerms] 0] getName]] $inversions]
            }
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv|bufinv)_\d+$} $master -> kind]} {
            if {$kind in {inv clkinv bufinv}} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list cell $inst $inversions]
    }
    return NULL
}

# Back from a clock net as source_of goes, and on through each clock gate from
# GCLK to CLK, to the root of the clock; the last word lists the gates passed.
set gate_cells sky130_fd_sc_hd__sdlclkp_*
proc clock_source_of {net} {
    set gates {}
    set inversions 0
    while {1} {
        set source [source_of $net]
        if {$source eq "NULL"} {
            return NULL
        }
        lassign $source kind object links
        incr inversions $links
        if {$kind ne "cell" || ![string match $::gate_cells [[$object getMaster] getName]] || $object in $gates} {
            return [list $kind $object $inversions $gates]
        }
        lappend gates $object
        set net [[$object findITerm CLK] getNet]
    }
}

proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $::net_domain $net]} {
        return [dict get $::net_domain $net]
    }
    set domain ""
    set source [clock_source_of $net]
    if {[lindex $source 0] eq "cell"} {
        set name [plain [[lindex $source 1] getName]]
        foreach {candidate root} $::scan_domains {
            if {[string match $root.* $name]} {
                set domain $candidate
            }
        }
    }
    dict set ::net_domain $net $domain
    return $domain
}
set net_domain [dict create]

# Synchronizer first stages
set by_parent [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict lappend by_parent [regsub {\.[^.]*$} [plain [$inst getName]] ""] $inst
    }
}
set first_stages {}
foreach path [module_paths $::env(CHECK_HIERARCHY) $design_top $sync_module] {
    if {![dict exists $by_parent $path]} {
        continue
    }
    set members [dict get $by_parent $path]
    foreach inst $members {
        set q [$inst findITerm Q]
        foreach load [expr {$q eq "NULL" || [$q getNet] eq "NULL" ? {} : [[$q getNet] getITerms]}] {
            if {[$load getInst] in $members && [$load getInst] ne $inst && [[$load getMTerm] getName] in {D}} {
                lappend first_stages $inst
            }
        }
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set in_chain [dict create]
set lengths {}
foreach {number domain start} $target_chains {
    set item chain/$number
    set bterm [$block findBTerm $scan_out_port\[$number\]]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm "$scan_out_port\\\[$number\\\]"]
    }
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result 0 $item "$scan_out_port\[$number\] is not connected"
        continue
    }
    set chain {}
    set source [source_of [$bterm getNet]]
    set problem ""
    set inversions 0
    while {1} {
        if {$source eq "NULL"} {
            set problem "broken"
            break
        }
        lassign $source kind object links
        incr inversions $links
        if {$kind eq "port"} {
            set head $object
            break
        }
        set master [[$object getMaster] getName]
        if {![string match sky130_fd_sc_hd__sdf* $master]} {
            set head [plain [$object getName]]
            break
        }
        if {[dict exists $in_chain $object]} {
            set problem "[plain [$object getName]] is in chain [dict get $in_chain $object] too"
            break
        }
        dict set in_chain $object $number
        lappend chain $object
        set source [source_of [[$object findITerm SCD] getNet]]
    }
    set chain [lreverse $chain]
    if {$problem eq ""} {
        if {$start eq "port"} {
            if {$head ne "$scan_in_port\[$number\]"} {
                set problem "starts at $head, not $scan_in_port\[$number\]"
            }
        } elseif {![string match $start.* $head]} {
            set problem "starts at $head, not in $start"
        }
    }
    set other {}
    foreach inst $chain {
        if {[domain_of $inst] ne $domain} {
            lappend other "[plain [$inst getName]] ([domain_of $inst])"
        }
    }
    if {$problem eq "" && [llength $other]} {
        set problem "[llength $other] flip-flops of another domain: [lrange $other 0 2]"
    }
    if {$problem eq "" && [lindex $chain end] in $first_stages} {
        set problem "ends on the synchronizer first stage [plain [[lindex $chain end] getName]]"
    }
    if {$problem eq "" && ![llength $chain]} {
        set problem "holds no flip-flop"
    }
    if {$problem eq "" && $inversions % 2} {
        set problem "inverts the data ($inversions inverters)"
    }
    lappend lengths [llength $chain]
    result [expr {$problem eq ""}] $item "[llength $chain] flip-flops, domain $domain, from $head[expr {$problem eq "" ? "" : ": $problem"}]"
}
set loose [expr {[llength $scan_flops] - [dict size $in_chain]}]
result [expr {$loose == 0}] chains/all_flops "[llength $scan_flops] scan flip-flops, $loose in no chain"
if {[llength $lengths]} {
    result 1 chains/balance "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# Non-scan flip-flops: only in the clock controllers
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(df|edf|sedf)} $master]} {
        set name [plain [$inst getName]]
        set allowed 0
        foreach pattern $scan_exclude {
            if {[string match $pattern $name]} {
                set allowed 1
            }
        }
        if {!$allowed} {
            lappend unscanned $name
        }
    }
}
result [expr {![llength $unscanned]}] chains/unscanned "[llength $unscanned] flip-flops outside the clock controllers without scan [lrange $unscanned 0 2]"

# Scan enable: every SCE on a buffer tree from the port
set off_tree 0
set widest 0
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    set source [source_of $net]
    if {[lrange $source 0 1] ne [list port $scan_enable_port] || [lindex $source 2] % 2} {
        incr off_tree
    }
}
foreach net [$block getNets] {
    set sce 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr sce
        }
    }
    if {$sce} {
        set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    }
}
result [expr {$off_tree == 0 && $widest <= $scan_enable_max_fanout}] scan_enable/tree \
    "$off_tree SCE pins not fed by $scan_enable_port as it is, widest net of the tree drives $widest (at most $scan_enable_max_fanout)"

# ==============================================================================
# Clock gates
# ==============================================================================

set gates {}
set copies 0
foreach inst [$block getInsts] {
    if {[string match $gate_cells [[$inst getMaster] getName]]} {
        lappend gates $inst
        if {[regexp {_copy\d+$} [$inst getName]]} {
            incr copies
        }
    }
}

# Test enable: every gate's SCE on the scan enable tree
set gates_off_tree {}
foreach inst $gates {
    set source [source_of [[$inst findITerm SCE] getNet]]
    if {[lrange $source 0 1] ne [list port $scan_enable_port] || [lindex $source 2] % 2} {
        lappend gates_off_tree [plain [$inst getName]]
    }
}
result [expr {[llength $gates] && ![llength $gates_off_tree]}] clock_gates/test_enable \
    "[llength $gates] clock gates ($copies copies), [llength $gates_off_tree] with SCE not fed by $scan_enable_port as it is[expr {[llength $gates_off_tree] ? ": [join [lrange $gates_off_tree 0 4] {, }]" : ""}]"

# Synchronizers, reset synchronizers and clock controllers
set reset_sync_module pdv_reset_sync
set controller_patterns {u_clk_core.* u_clk_ts.*}
set root_clocked [dict create]
foreach kind {sync reset} module [list $sync_module $reset_sync_module] {
    set root_clocked_count($kind) 0
    foreach path [module_paths $::env(CHECK_HIERARCHY) $design_top $module] {
        if {[dict exists $by_parent $path]} {
            foreach inst [dict get $by_parent $path] {
                dict set root_clocked $inst $kind
                incr root_clocked_count($kind)
            }
        }
    }
}
set root_clocked_count(controller) 0
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
        continue
    }
    foreach pattern $controller_patterns {
        if {[string match $pattern [plain [$inst getName]]]} {
            dict set root_clocked $inst controller
            incr root_clocked_count(controller)
            break
        }
    }
}

# No clock gate between any of them and its clock root
set gated {}
set untraced {}
foreach inst [dict keys $root_clocked] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    set source [expr {$pin eq "NULL" ? "NULL" : [clock_source_of [$pin getNet]]}]
    if {$source eq "NULL"} {
        lappend untraced [plain [$inst getName]]
    } elseif {[llength [lindex $source 3]]} {
        lappend gated "[plain [$inst getName]] behind [plain [[lindex $source 3 0] getName]]"
    }
}
set problems [concat $gated [lmap name $untraced {string cat $name " untraced"}]]
result [expr {$root_clocked_count(sync) && $root_clocked_count(reset) && $root_clocked_count(controller) && ![llength $problems]}] clock_gates/ungated_flops \
    "$root_clocked_count(sync) synchronizer, $root_clocked_count(reset) reset synchronizer and $root_clocked_count(controller) clock controller flip-flops, [llength $gated] behind a clock gate, [llength $untraced] untraced[expr {[llength $problems] ? ": [join [lrange $problems 0 4] {, }]" : ""}]"

# ==============================================================================
# Report
# ==============================================================================

set failed 0
set channel [open $::env(CHECK_REPORT) w]
foreach entry $results {
    lassign $entry state item text
    puts $channel [format "%-4s %-48s %s" $state $item $text]
    if {$state eq "FAIL"} {
        incr failed
    }
}
close $channel
puts [exec cat $::env(CHECK_REPORT)]
puts "check_floorplan: [llength $results] items, $failed failed"
if {$failed} {
    exit 1
}
