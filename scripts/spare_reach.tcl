# ------------------------------------------------------------------------------
# spare_reach.tcl : distance from changeable logic to free spares
# ------------------------------------------------------------------------------
#
# openroad -no_splash -exit scripts/spare_reach.tcl, from the project root.
# Environment: REACH_DEF (placed or routed layout), REACH_REPORT. Groups and
# reaches are spare_reach_groups and spare_reach of the settings. REACH_TAKE
# names a change (lines of gate, master and group) whose spares are taken
# before the groups are measured.

source flow/settings

proc fail {message} {
    puts "spare-reach: FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set def_file [setting REACH_DEF]
set report   [setting REACH_REPORT]
set take_file ""
if {[info exists ::env(REACH_TAKE)]} {
    set take_file $::env(REACH_TAKE)
}

foreach name {spare_reach spare_reach_groups clock_roots} {
    if {![info exists $name] || ![llength [set $name]]} {
        fail "no $name in the settings"
    }
}
foreach file [list $def_file $tech_lef $cell_lef $sram_lef {*}$take_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Change to take: gate, master and group on each line, # for a comment
set change {}
if {$take_file ne ""} {
    set channel [open $take_file]
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[catch {llength $line} count] || $count != 3} {
            fail "$take_file line $line_number is not gate, master and group: $line"
        }
        lappend change [list $line_number {*}$line]
    }
    close $channel
    if {![llength $change]} {
        fail "$take_file holds no gate"
    }
}

# ==============================================================================
# Layout
# ==============================================================================

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set def_digest [string range [lindex [exec sha256sum $def_file] 0] 0 11]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

# Clock of a register: the clock pin is followed up through buffers and
# clock gates to a root of clock_roots. Empty for a cell with no clock pin or
# a clock from anywhere else.
set root_clocks [dict create]
dict for {clock root} $clock_roots {
    dict set root_clocks $root $clock
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

proc register_clock {inst} {
    set pin [clock_pin $inst]
    for {set depth 0} {$pin ne "" && $depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[dict exists $::root_clocks [$driver getName]]} {
            return [dict get $::root_clocks [$driver getName]]
        }
        set pin [clock_pin $driver]
        if {$pin eq ""} {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] == 1} {
                set pin [lindex $inputs 0]
            }
        }
    }
    return ""
}

# ==============================================================================
# Free spares
# ==============================================================================

# A spare is free while its output drives no other pin. A flip-flop serves
# only registers of its own clock, since an ECO can't move its clock pin.
set kinds [dict keys $spare_reach]
set spares [dict create]
foreach kind $kinds {
    if {[[ord::get_db] findMaster $kind] eq "NULL"} {
        fail "no master $kind in the cell views"
    }
    dict set spares $kind {}
    dict set spare_total $kind 0
}

# A change may take kinds that have no reach (buf_4, inv_4)
foreach row $change {
    set kind [lindex $row 2]
    if {[dict exists $spares $kind]} {
        continue
    }
    if {[[ord::get_db] findMaster $kind] eq "NULL"} {
        fail "$take_file line [lindex $row 0]: no master $kind in the cell views"
    }
    dict set spares $kind {}
    dict set spare_total $kind 0
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set kind [[$inst getMaster] getName]
    if {![dict exists $spares $kind]} {
        continue
    }
    dict incr spare_total $kind
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set free 0
        }
    }
    if {!$free} {
        continue
    }
    set clock [register_clock $inst]
    if {$clock eq "" && [clock_pin $inst] ne ""} {
        set clock unclocked
    }
    dict lappend spares $kind [list $name {*}[centre $inst] $clock]
}

# ==============================================================================
# Register groups
# ==============================================================================

if {[llength $spare_reach_groups] % 2} {
    fail "spare_reach_groups is not a list of names and patterns"
}
set group_names {}
set patterns {}
foreach {name group_patterns} $spare_reach_groups {
    if {![llength $group_patterns]} {
        fail "group $name has no pattern"
    }
    lappend group_names $name
    dict set members $name {}
    foreach pattern $group_patterns {
        lappend patterns [list $name $pattern]
        dict set matched $name $pattern 0
    }
}

# Names are matched as the netlist writes them, without the layout's escapes
foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    set added {}
    foreach entry $patterns {
        lassign $entry name pattern
        if {[string match $pattern $inst_name]} {
            dict set matched $name $pattern [expr {[dict get $matched $name $pattern] + 1}]
            if {$name ni $added} {
                dict lappend members $name $inst
                lappend added $name
            }
        }
    }
}

proc distance {x0 y0 x1 y1} {
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Centre of a group's cells and the clocks of its registers
proc group_centre {cells} {
    set sum_x 0.0
    set sum_y 0.0
    set clocks {}
    foreach inst $cells {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set clock [register_clock $inst]
        if {$clock ne "" && $clock ni $clocks} {
            lappend clocks $clock
        }
    }
    return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] $clocks]
}

# Nearest free spare of a kind to a point, flip-flops on the given clocks
# alone; returns {index distance name}, or an empty list
proc nearest_spare {kind x0 y0 clocks} {
    set found {}
    set index 0
    foreach spare [dict get $::spares $kind] {
        lassign $spare name x y spare_clock
        if {$spare_clock eq "" || $spare_clock in $clocks} {
            set length [distance $x0 $y0 $x $y]
            if {![llength $found] || $length < [lindex $found 1]} {
                set found [list $index $length $name]
            }
        }
        incr index
    }
    return $found
}

# ==============================================================================
# Change taken first
# ==============================================================================

# Each gate in turn takes the nearest free spare of its kind to its group's
# centre, so a group that runs short hands its gates to the nearest group
# that still holds the kind, as ECO 3 did.
set taken {}
set untaken {}
foreach row $change {
    lassign $row line_number gate kind name
    if {![dict exists $members $name]} {
        fail "$take_file line $line_number: no group $name in spare_reach_groups"
    }
    set cells [dict get $members $name]
    if {![llength $cells]} {
        lappend untaken "$gate: group $name has no cell"
        continue
    }
    lassign [group_centre $cells] centre_x centre_y clocks
    set found [nearest_spare $kind $centre_x $centre_y $clocks]
    if {![llength $found]} {
        lappend untaken "$gate: no free spare of [string map {sky130_fd_sc_hd__ ""} $kind] left for $name"
        continue
    }
    lassign $found index length spare_name
    dict set spares $kind [lreplace [dict get $spares $kind] $index $index]
    set reach -
    set mark ""
    if {[dict exists $spare_reach $kind]} {
        set reach [dict get $spare_reach $kind]
        if {$length > $reach} {
            set mark "over the reach"
        }
    }
    lappend taken [format "%-14s %-10s %-24s %-36s %7.1f %5s  %s" $gate [string map {sky130_fd_sc_hd__ ""} $kind] \
        $name $spare_name $length $reach $mark]
}

set missing {}
foreach kind $kinds {
    if {![llength [dict get $spares $kind]]} {
        lappend missing "no free spare of $kind ([dict get $spare_total $kind] in the layout)"
    }
}

set rows {}
set unheld {}
set empty {}
set over {}
dict for {kind reach} $spare_reach {
    dict set worst $kind [list -1 "" ""]
}
foreach name $group_names {
    dict for {pattern count} [dict get $matched $name] {
        if {!$count} {
            lappend empty "$name: $pattern matches no cell"
        }
    }
    set cells [dict get $members $name]
    if {![llength $cells]} {
        lappend rows [format "%-24s %5d" $name 0]
        continue
    }

    lassign [group_centre $cells] centre_x centre_y clocks
    foreach inst $cells {
        set box [$inst getBBox]
        foreach {edge value} [list x0 [$box xMin] y0 [$box yMin] x1 [$box xMax] y1 [$box yMax]] {
            set value [expr {double($value) / $micron}]
            if {![info exists bound($edge)] || ($edge in {x0 y0} && $value < $bound($edge)) \
                    || ($edge in {x1 y1} && $value > $bound($edge))} {
                set bound($edge) $value
            }
        }
    }
    set span [expr {$bound(x1) - $bound(x0) + $bound(y1) - $bound(y0)}]
    array unset bound

    set row [format "%-24s %5d %8.1f %8.1f %6.0f %-9s" $name [llength $cells] $centre_x $centre_y $span \
        [expr {[llength $clocks] ? [join $clocks ,] : "-"}]]
    dict for {kind reach} $spare_reach {
        set nearest ""
        set best -1
        foreach spare [dict get $spares $kind] {
            lassign $spare spare_name x y spare_clock
            if {$spare_clock ne "" && $spare_clock ni $clocks} {
                continue
            }
            set length [distance $centre_x $centre_y $x $y]
            if {$best < 0 || $length < $best} {
                set best $length
                set nearest $spare_name
            }
        }
        if {$nearest eq "" && ![llength [dict get $spares $kind]]} {
            append row [format "  %7s %-26s" - "(none free)"]
            continue
        }
        if {$nearest eq ""} {
            set clock_names [expr {[llength $clocks] ? [join $clocks ,] : "no clock"}]
            append row [format "  %7s %-26s" - "(none on $clock_names)"]
            lappend unheld "$name: [string map {sky130_fd_sc_hd__ ""} $kind], no free spare on $clock_names"
            continue
        }
        append row [format "  %7.1f %-26s" $best $nearest]
        if {$best > $reach} {
            lappend over [format "%s: %s %.1f um from the centre, over the reach of %s um (%s)" \
                $name [string map {sky130_fd_sc_hd__ ""} $kind] $best $reach $nearest]
        }
        if {$best > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $best $name $nearest]
        }
    }
    lappend rows $row
}

# ==============================================================================
# Report
# ==============================================================================

set header [format "%-24s %5s %8s %8s %6s %-9s" group cells "x um" "y um" span clock]
dict for {kind reach} $spare_reach {
    append header [format "  %7s %-26s" [string map {sky130_fd_sc_hd__ ""} $kind] "nearest (reach $reach)"]
}

set channel [open $report w]
puts $channel "Spare reach, layout $def_file (sha256 $def_digest)"
puts $channel ""
set free_title "Free spares by kind, of those in the layout:"
if {[llength $change]} {
    puts $channel "Change taken first, $take_file ([llength $change] gates): each gate in turn takes"
    puts $channel "the nearest free spare of its kind to the centre of its group's registers."
    puts $channel "Distance in um. One over the kind's reach is marked and not held, since the"
    puts $channel "groups below are measured on the spares left."
    puts $channel [format "%-14s %-10s %-24s %-36s %7s %5s" gate kind group spare um reach]
    puts $channel [join $taken \n]
    foreach line $untaken {
        puts $channel "  not taken: $line"
    }
    puts $channel ""
    set free_title "Free spares by kind after the change, of those in the layout:"
}
puts $channel $free_title
dict for {kind reach} $spare_reach {
    puts $channel [format "  %-26s %4d of %4d, reach %3s um" $kind [llength [dict get $spares $kind]] \
        [dict get $spare_total $kind] $reach]
}
puts $channel ""
puts $channel "Groups: cells, centre (mean of the cells' centres), span (half perimeter of the"
puts $channel "cells' box, um), clock of the registers, then for each kind the Manhattan"
puts $channel "distance (um) from the centre to the nearest free spare and its name:"
puts $channel $header
puts $channel [join $rows \n]
puts $channel ""
puts $channel "Worst distance by kind:"
dict for {kind reach} $spare_reach {
    lassign [dict get $worst $kind] length name nearest
    if {$length < 0} {
        puts $channel [format "  %-26s %8s" $kind -]
    } else {
        puts $channel [format "  %-26s %8.1f um, reach %3s um, %-24s %s" $kind $length $reach $name $nearest]
    }
}
if {[llength $unheld]} {
    puts $channel ""
    puts $channel "Not held: flip-flop kinds with no free spare on the group's clock"
    foreach line $unheld {
        puts $channel "  $line"
    }
}
puts $channel ""
set failures [concat $untaken $missing $empty $over]
set counts "distances over the reach [llength $over], patterns without a cell [llength $empty],\
    kinds without a free spare [llength $missing]"
set scope "[llength $group_names] groups"
if {[llength $change]} {
    set counts "gates left without a spare [llength $untaken], $counts"
    set scope "$scope after a change of [llength $change] gates"
}
if {[llength $failures]} {
    set verdict "spare-reach: FAIL $counts"
    puts $channel $verdict
    foreach failure $failures {
        puts $channel "  $failure"
    }
} else {
    set verdict "spare-reach: PASS $scope, $counts"
    puts $channel $verdict
}
close $channel

puts [exec cat $report]
if {[llength $failures]} {
    exit 1
}
exit 0
