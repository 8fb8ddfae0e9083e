# ------------------------------------------------------------------------------
# floorplan.tcl : outline, SRAM strips, rows, blockages and pins
# ------------------------------------------------------------------------------

source flow/setup.tcl
set out $::env(FLOW_OUT)

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ==============================================================================
# Measured cell area
# ==============================================================================

set cell_area 0.0
set outer_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    foreach prefix [concat $west_units $east_units] {
        if {[string match $prefix* [$inst getName]]} {
            set outer_area [expr {$outer_area + $area}]
        }
    }
}

# The outer channels hold a parser and a rewriter each. Their gates keep
# their instance path, so their share of the cell area is counted directly.
set outer_share [expr {$outer_area / $cell_area / 2.0}]
set projected_area [expr {$cell_area * $area_growth + $area_extra}]

# ==============================================================================
# Heights: strip of four SRAMs, channels on the routing grid
# ==============================================================================

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set site_master NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}

set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]

lassign $die_margin margin_bottom margin_top margin_left margin_right

# Bank 2 stands flush with the core's south edge: its top edge is on the
# grid, and the core starts on the row grid less than one row below it, so
# that no row fits under it.
set grid_index [expr {int(ceil(($margin_bottom + $sram_height - $sram_grid_offset) / $sram_grid_pitch - 1e-6))}]
set strip_bottom [expr {$grid_index * $sram_grid_pitch + $sram_grid_offset - $sram_height}]
set core_bottom [expr {floor($strip_bottom / $row_height + 1e-6) * $row_height}]
set sram_pitch [snap [expr {$sram_height + $channel_height}] $sram_grid_pitch]
set channel [expr {$sram_pitch - $sram_height}]

set sram_tops {}
for {set level 0} {$level < 4} {incr level} {
    lappend sram_tops [expr {$strip_bottom + $sram_height + $level * $sram_pitch}]
}
set strip_top [lindex $sram_tops end]
set core_height [expr {[snap [expr {$strip_top + $north_margin - $core_bottom}] $row_height]}]
set core_top [expr {$core_bottom + $core_height}]

# ==============================================================================
# Width from the placeable area
# ==============================================================================

# Per strip: the SRAMs with their halos from the core's south edge up to the
# halo above the profile, less the rows of the two read channels
set strip_width [expr {$sram_width + 2 * $sram_halo}]
set read_channel_rows [expr {$channel - 2 * $sram_halo}]
set strip_blocked [expr {$strip_width * ($strip_top + $sram_halo - $core_bottom - 2 * $read_channel_rows)}]

set needed_area [expr {$projected_area / $util_target}]
if {[llength $outline_fixed] == 2} {
    lassign $outline_fixed fixed_width fixed_height
    set core_width [expr {$fixed_width - [snap_up $margin_left $site_width] - $margin_right}]
} else {
    set core_width [snap_up [expr {($needed_area + 2 * $strip_blocked) / $core_height}] $site_width]
}
set channels_width [expr {$core_width - 2 * $strip_width}]
set outer_width [snap [expr {$outer_share * $channels_width}] $site_width]
set centre_width [expr {$channels_width - 2 * $outer_width}]

set core_left [snap_up $margin_left $site_width]
set core_right [expr {$core_left + $core_width}]
set die_width [expr {$core_right + $margin_right}]
set die_height [expr {$core_top + $margin_top}]
if {[llength $outline_fixed] == 2 && (abs($die_width - $fixed_width) > 0.005 || abs($die_height - $fixed_height) > 0.005)} {
    error [format "floorplan: outline %.2f x %.2f um differs from the fixed %.2f x %.2f um" $die_width $die_height $fixed_width $fixed_height]
}

set west_x [snap [expr {$core_left + $outer_width + $sram_halo}] $site_width]
set east_x [snap [expr {$core_right - $outer_width - $sram_halo - $sram_width}] $site_width]

set placeable [expr {$core_width * $core_height - 2 * $strip_blocked}]
set channel_util [expr {$projected_area / ($channels_width * $core_height)}]

# Derivation, for the report and the documents
set report [open $out/outline.rpt w]
puts $report "measured cell area          [format %10.0f $cell_area] um2 (no SRAMs)"
puts $report "projected cell area         [format %10.0f $projected_area] um2 (x $area_growth: scan, tree, repair[expr {$area_extra != 0 ? [format {; %+.0f um2 of spares over the growth's} $area_extra] : {}}])"
puts $report "outer-channel share         [format %10.3f $outer_share] each (parser and rewriter cells)"
puts $report "SRAM                        [format %10.2f $sram_width] x [format %.2f $sram_height] um"
puts $report "SRAM pitch in a strip       [format %10.2f $sram_pitch] um ([expr {round($sram_pitch / $sram_grid_pitch)}] x $sram_grid_pitch), channel [format %.2f $channel] um"
puts $report "SRAM top edges              [join [lmap top $sram_tops {format %.2f $top}] {, }] um"
puts $report "core height                 [format %10.2f $core_height] um = core edge at [format %.2f $core_bottom], bank 2 at [format %.2f $strip_bottom], 4 SRAMs, 3 channels, north margin [format %.2f [expr {$core_top - $strip_top}]]"
puts $report "strip blocked area          [format %10.0f $strip_blocked] um2 each (SRAMs, halos, write channel)"
puts $report "placeable area needed       [format %10.0f $needed_area] um2 (projected / $util_target)"
puts $report "core width                  [format %10.2f $core_width] um = 2 x [format %.2f $outer_width] outer + 2 x [format %.2f $strip_width] strip + [format %.2f $centre_width] centre"
puts $report "placeable area              [format %10.0f $placeable] um2"
puts $report "projected utilization       [format %10.3f [expr {$projected_area / $placeable}]] overall, [format %.3f $channel_util] in the channels"
puts $report "die                         [format %10.2f $die_width] x [format %.2f $die_height] um"
close $report
puts [exec cat $out/outline.rpt]

if {$channel_util > $util_region_max} {
    error "floorplan: projected channel utilization [format %.3f $channel_util] is over $util_region_max"
}

# ==============================================================================
# Die, core and tracks
# ==============================================================================

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site $site
source $platform_dir/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

# ==============================================================================
# SRAM strips
# ==============================================================================

set keepouts {}
foreach {strip x} [list $east_strip $east_x $west_strip $west_x] {
    set level 3
    foreach {name orientation} $strip {
        set top [lindex $sram_tops $level]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "floorplan: no SRAM instance $name"
        }
        $inst setOrient $orientation
        $inst setLocation [dbu $x] [dbu [expr {$top - $sram_height}]]
        $inst setPlacementStatus FIRM
        lappend keepouts [list \
            [expr {$x - $sram_halo}] [expr {$top - $sram_height - $sram_halo}] \
            [expr {$x + $sram_width + $sram_halo}] [expr {$top + $sram_halo}]]
        incr level -1
    }
}

# Write channels: whole channel across the strip and its halos
set write_channels {}
foreach x [list $west_x $east_x] {
    foreach kind $channel_kinds top [lrange $sram_tops 0 2] {
        if {$kind eq "write"} {
            lappend write_channels [list \
                [expr {$x - $sram_halo}] $top \
                [expr {$x + $sram_width + $sram_halo}] [expr {$top + $channel}]]
        }
    }
}

# ==============================================================================
# Rows: none under the SRAMs, their halos and the write channels
# ==============================================================================

proc cut_intervals {intervals low high} {
    set result {}
    foreach interval $intervals {
        lassign $interval a b
        if {$high <= $a || $low >= $b} {
            lappend result $interval
            continue
        }
        if {$low > $a} {
            lappend result [list $a $low]
        }
        if {$high < $b} {
            lappend result [list $high $b]
        }
    }
    return $result
}

set blocked [concat $keepouts $write_channels]
set row_index 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_low [um [$box yMin]]
    set row_high [um [$box yMax]]
    set intervals [list [list [$box xMin] [$box xMax]]]
    foreach area $blocked {
        lassign $area x1 y1 x2 y2
        if {$row_high > $y1 + 1e-6 && $row_low < $y2 - 1e-6} {
            set intervals [cut_intervals $intervals [dbu $x1] [dbu $x2]]
        }
    }
    set row_site [$row getSite]
    set row_orient [$row getOrient]
    set spacing [$row getSpacing]
    set row_y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    foreach interval $intervals {
        lassign $interval a b
        set first [expr {int(ceil(double($a - [dbu $core_left]) / $spacing))}]
        set last [expr {int(floor(double($b - [dbu $core_left]) / $spacing))}]
        set count [expr {$last - $first}]
        if {$count < 20} {
            continue
        }
        odb::dbRow_create $block ROW_$row_index $row_site \
            [expr {[dbu $core_left] + $first * $spacing}] $row_y $row_orient HORIZONTAL $count $spacing
        incr row_index
    }
}

# ==============================================================================
# Placement blockages
# ==============================================================================

# Halos and write channels are hard
foreach area $blocked {
    lassign $area x1 y1 x2 y2
    odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# Read channels and the north margin over the strips: soft blockages outside
# the stretch over the read data pins, so that only the read registers and
# their buffers stand there.
proc pin_span {inst pattern} {
    set low 1e12
    set high -1e12
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        if {[$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2} {
            continue
        }
        set box [$iterm getBBox]
        set low [expr {min($low, [um [$box xMin]])}]
        set high [expr {max($high, [um [$box xMax]])}]
    }
    return [list $low $high]
}

set read_zones {}
foreach x [list $west_x $east_x] strip [list $west_strip $east_strip] {
    set names [lmap {name orientation} $strip {set name}]
    set left [expr {$x - $sram_halo}]
    set right [expr {$x + $sram_width + $sram_halo}]

    # North margin over the profile, read through port 0
    set profile [$block findInst [lindex $names 0]]
    lassign [pin_span $profile dout0*] low high
    lappend read_zones [list $left [expr {$strip_top + $sram_halo}] $right $core_top $low $high]

    # Read channels, between the SRAMs whose port 1 faces them
    foreach kind $channel_kinds top [lrange $sram_tops 0 2] above [lrange $names 0 2] below [lrange $names 1 3] {
        if {$kind ne "read"} {
            continue
        }
        set low 1e12
        set high -1e12
        foreach name [list $above $below] {
            lassign [pin_span [$block findInst $name] dout1*] a b
            set low [expr {min($low, $a)}]
            set high [expr {max($high, $b)}]
        }
        lappend read_zones [list $left [expr {$top + $sram_halo}] $right [expr {$top + $channel - $sram_halo}] $low $high]
    }
}

foreach zone $read_zones {
    lassign $zone x1 y1 x2 y2 low high
    if {$low > $high} {
        # no read pin is used here: the whole stretch is soft
        set low $x2
        set high $x2
    }
    set low [expr {max($x1, $low - $read_zone_margin)}]
    set high [expr {min($x2, $high + $read_zone_margin)}]
    foreach {a b} [list $x1 $low $high $x2] {
        if {$b - $a > 1.0} {
            set blockage [odb::dbBlockage_create $block [dbu $a] [dbu $y1] [dbu $b] [dbu $y2]]
            $blockage setSoft
        }
    }
}

# ==============================================================================
# Pins
# ==============================================================================

# The chip's floorplan was made around release 1.1's abstract, so every
# signal pin stands where that release put it: the table holds each pin's
# layer and shape, read from that abstract, and each shape is drawn as it is
# there (a pin 0.485 um deep has no centre on the 1 nm grid).
# A derivative in an outline of its own keeps the table's edges: the east
# pins move with the east edge, and the north and south pins move by half the
# extra width, on the met2 track pitch, so that they stay over the centre
# channel.
set pin_shift_east 0.0
set pin_shift_middle 0.0
if {[llength $pin_table_outline] == 2} {
    lassign $pin_table_outline table_width table_height
    if {abs($table_height - $die_height) > 0.005} {
        error "floorplan: $pin_table is for a die $table_height um high, this one is $die_height um"
    }
    set pin_shift_east [expr {$die_width - $table_width}]
    set pin_shift_middle [expr {floor($pin_shift_east / 2.0 / $pin_track_pitch) * $pin_track_pitch}]
}

set channel [open $pin_table r]
set placed 0
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    lassign $line name direction use layer x0 y0 x1 y1
    if {$direction in {CLASS FOREIGN SIZE} || $use in {POWER GROUND}} {
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: $pin_table names $name, which is no port"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    if {[llength $pin_table_outline] == 2} {
        if {$x0 > $table_width - 1.0} {
            set x0 [expr {$x0 + $pin_shift_east}]
            set x1 [expr {$x1 + $pin_shift_east}]
        } elseif {$y0 < 1.0 || $y1 > $table_height - 1.0} {
            set x0 [expr {$x0 + $pin_shift_middle}]
            set x1 [expr {$x1 + $pin_shift_middle}]
        }
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $bpin setPlacementStatus FIRM
    incr placed
}
close $channel
set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$placed != $signal_ports} {
    error "floorplan: $placed pins placed from $pin_table, for $signal_ports signal ports"
}

# ==============================================================================
# Taps, power grid, scan flops, read registers
# ==============================================================================

source flow/tapcell.tcl
source flow/pdn.tcl
source flow/scan_swap.tcl
source flow/read_registers.tcl

# ==============================================================================
# Outer channels: each holds the parser of its rx port and the rewriter of its
# tx port, gates and registers.
# ==============================================================================

set outer_boxes [list \
    west [list $core_left $core_bottom [expr {$west_x - $sram_halo}] $core_top] $west_units \
    east [list [expr {$east_x + $sram_width + $sram_halo}] $core_bottom $core_right $core_top] $east_units]
foreach {side box units} $outer_boxes {
    set region [odb::dbRegion_create $block ${side}_outer]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set members 0
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach prefix $units {
            if {[string match $prefix* $name]} {
                $region addInst $inst
                incr members
            }
        }
    }
    puts "floorplan: $members cells held in the $side outer channel"
}

save_stage floorplan
