# ------------------------------------------------------------------------------
# eco3.tcl : ECO 3 on the derivative's routed database, in metal only
# ------------------------------------------------------------------------------

set out $::env(FLOW_OUT)

# ==============================================================================
# Settings of the ECO
# ==============================================================================

# New gates of the change, each on a free spare of its kind from the first
# of its spare groups that has one, the nearest to the gate's pins. Fields:
# gate, spare kind, groups, input pins with their nets, output net. An input
# given as tie stays on its group's tie cell (low). The nets of the old
# netlist are those of the terms in eco3/terms.py, as scripts/eco_terms.py
# finds them in run 39's netlist, and none of them has wiring on met4, which
# the ECO keeps. Plan section 16.3 gives the logic.
#
# DONE of each flow is next = MODE[1] and (set or (DONE and not write)), set
# being commit and MODE 3 and last position. MODE is 0 after a core reset, so
# the MODE bit clears DONE at the first edge of the reset.
set eco_gates {
    {ab1_commit  nor2_1   {ab_delay_mode}    {A _04691_ B _05006_}                                       eco3_ab1_commit}
    {ab1_mode    nand2_1  {ab_delay_mode}    {A eco3_ab1_commit B _04966_}                               eco3_ab1_commit_n}
    {ab1_set     nor2_1   {ab_delay_mode}    {A eco3_ab1_commit_n B _06685_}                             eco3_ab1_set}
    {ab1_hold    o21ai_1  {ab_delay_mode}    {A1 eco3_ab1_done A2 eco3_ab1_set B1 _03559_}               eco3_ab1_next_n}
    {ab1_mode_n  inv_1    {ab_delay_mode}    {A u_ab.u_delay.mode_q[1][1]}                               eco3_ab1_mode_n}
    {ab1_next    a21oi_1  {ab_delay_mode}    {A1 eco3_ab1_next_n A2 eco3_ab1_next_n B1 eco3_ab1_mode_n}  eco3_ab1_next}
    {ab1_done    dfxtp_1  {ab_delay_mode}    {D eco3_ab1_next}                                           eco3_ab1_done}
    {ab1_done_b  buf_4    {ab_delay_mode}    {A eco3_ab1_done}                                           eco3_ab1_done_far}

    {ab2_last    inv_1    {ab_delay_mode}    {A _06642_}                                                 eco3_ab2_last}
    {ab2_mode0   nand2_1  {ab_delay_mode}    {A u_ab.u_delay.mode_q[2][0] B eco3_ab2_last}               eco3_ab2_ready_n}
    {ab2_ready   inv_1    {ab_delay_mode}    {A eco3_ab2_ready_n}                                        eco3_ab2_ready}
    {ab2_set     mux2_1   {ab_delay_mode}    {S net88413 A0 eco3_ab2_ready A1 tie}                       eco3_ab2_set}
    {ab2_hold    o21ai_1  {ab_delay_window}  {A1 eco3_ab2_done_far A2 eco3_ab2_set B1 _04829_}       eco3_ab2_next_n}
    {ab2_mode    inv_4    {ab_delay_mode}    {A u_ab.u_delay.mode_q[2][1]}                               eco3_ab2_mode_n}
    {ab2_next    nor2_1   {ab_delay_window}  {A eco3_ab2_next_n B eco3_ab2_mode_n}                       eco3_ab2_next}
    {ab2_next_b  buf_4    {ab_delay_window}  {A eco3_ab2_next}                                           eco3_ab2_next_far}
    {ab2_done    dfxtp_1  {ab_delay_state}   {D eco3_ab2_next_far}                                       eco3_ab2_done}
    {ab2_done_b  buf_4    {ab_delay_state}   {A eco3_ab2_done}                                           eco3_ab2_done_far}

    {ab3_commit  nand2_1  {ab_delay_window}  {A _04692_ B _06046_}                                        eco3_ab3_commit_n}
    {ab3_set     nor2_1   {ab_delay_window}  {A eco3_ab3_commit_n B _06580_}                             eco3_ab3_set}
    {ab3_hold    a21oi_1  {ab_delay_window}  {A1 eco3_ab3_done A2 _04640_ B1 eco3_ab3_set}               eco3_ab3_next_n}
    {ab3_next    mux2_1   {ab_delay_window}  {S eco3_ab3_next_n A0 u_ab.u_delay.mode_q[3][1] A1 tie}     eco3_ab3_next}
    {ab3_done    dfxtp_1  {ab_delay_window}  {D eco3_ab3_next}                                           eco3_ab3_done}
    {ab3_done_b  inv_4    {ab_delay_window}  {A eco3_ab3_done}                                           eco3_ab3_done_n_far}

    {ab_read1    nand2_1  {ab_delay_window}  {A _03572_ B eco3_ab1_done_far}                                 eco3_ab_read1_n}
    {ab_read1_b  inv_1    {ab_delay_window}  {A eco3_ab_read1_n}                                         eco3_ab_read1}
    {ab_read2_n  nand2_1  {ab_delay_state}   {A _03516_ B eco3_ab2_done}                                 eco3_ab_read2_n}
    {ab_read2    nor2_1   {ab_delay_state}   {A _03502_ B eco3_ab_read2_n}                               eco3_ab_read2}
    {ab_read3    nor2_1   {ab_delay_state}   {A _03505_ B eco3_ab3_done_n_far}                           eco3_ab_read3}
    {ab_read23   a21oi_1  {ab_delay_state}   {A1 eco3_ab_read2 A2 eco3_ab_read2 B1 eco3_ab_read3}        eco3_ab_read23_n}
    {ab_read_n   mux2_1   {ab_delay_state}   {S eco3_ab_read1 A0 eco3_ab_read23_n A1 tie}                eco3_ab_read_n}
    {ab_keep_r   inv_1    {ab_delay_window}  {A net75027}                                                eco3_ab_keep_in_n}
    {ab_keep_s   inv_1    {ab_delay_state}   {A eco3_ab_keep_in_n}                                       eco3_ab_keep_in}
    {ab_keep_n   nand2_1  {ab_delay_state}   {A eco3_ab_keep_in B eco3_ab_read_n}                        eco3_ab_keep_n}
    {ab_keep     inv_4    {ab_delay_state}   {A eco3_ab_keep_n}                                          eco3_ab_keep}

    {ba1_commit_b buf_4   {ba_delay_mode}    {A net73980}                                                eco3_ba1_commit_far}
    {ba1_commit  nand2_1  {ba_delay_mode}    {A eco3_ba1_commit_far B u_ba.u_delay.mode_q[1][0]}         eco3_ba1_commit_n}
    {ba1_set     nor2_1   {ba_delay_mode}    {A eco3_ba1_commit_n B _06616_}                             eco3_ba1_set}
    {ba1_hold    o21ai_1  {ba_delay_mode}    {A1 eco3_ba1_done A2 eco3_ba1_set B1 _05276_}               eco3_ba1_next_n}
    {ba1_next    mux2_1   {ba_delay_mode}    {S eco3_ba1_next_n A0 u_ba.u_delay.mode_q[1][1] A1 tie}     eco3_ba1_next}
    {ba1_done    dfxtp_1  {ba_delay_mode}    {D eco3_ba1_next}                                           eco3_ba1_done}

    {ba2_commit  a21oi_1  {ba_delay_mode}    {A1 net88351 A2 _05302_ B1 tie}                             eco3_ba2_commit_n}
    {ba2_mode    nor2_1   {ba_delay_window}  {A eco3_ba2_commit_n B _05298_}                             eco3_ba2_ready}
    {ba2_set_n   nand2_1  {ba_delay_mode}    {A eco3_ba2_ready B _06811_}                                eco3_ba2_set_n}
    {ba2_set     inv_1    {ba_delay_mode}    {A eco3_ba2_set_n}                                          eco3_ba2_set}
    {ba2_keep    nor2_1   {ba_delay_mode}    {A _05463_ B _05329_}                                       eco3_ba2_keep}
    {ba2_hold    o21ai_1  {ba_delay_window}  {A1 eco3_ba2_done_far A2 eco3_ba2_set B1 eco3_ba2_keep}     eco3_ba2_next_n}
    {ba2_next    inv_1    {ba_delay_window}  {A eco3_ba2_next_n}                                         eco3_ba2_next}
    {ba2_done    dfxtp_1  {ba_delay_state}   {D eco3_ba2_next}                                           eco3_ba2_done}
    {ba2_done_b  buf_4    {ba_delay_state}   {A eco3_ba2_done}                                           eco3_ba2_done_far}

    {ba3_last    nor2_1   {ba_delay_window}  {A _05346_ B _06765_}                                       eco3_ba3_last}
    {ba3_commit  nand2_1  {ba_delay_window}  {A eco3_ba3_last B u_ba.u_delay.mode_q[3][0]}               eco3_ba3_set_n}
    {ba3_keep    nand2_1  {ba_delay_window}  {A eco3_ba3_done B _05244_}                                 eco3_ba3_keep_n}
    {ba3_hold    a21oi_1  {ba_delay_window}  {A1 eco3_ba3_set_n A2 eco3_ba3_keep_n B1 tie}               eco3_ba3_hold}
    {ba3_next    mux2_1   {ba_delay_window}  {S _05247_ A0 eco3_ba3_hold A1 tie}                         eco3_ba3_next}
    {ba3_done    dfxtp_1  {ba_delay_window}  {D eco3_ba3_next}                                           eco3_ba3_done}
    {ba3_done_b  inv_4    {ba_delay_window}  {A eco3_ba3_done}                                           eco3_ba3_done_n_far}
    {ba3_done_c  inv_1    {ba_delay_state}   {A eco3_ba3_done_n_far}                                     eco3_ba3_done_far}

    {ba_sel1_n   inv_1    {ba_delay_state}   {A _03922_}                                                 eco3_ba_sel1_far}
    {ba_sel1_b   inv_1    {ba_delay_state}   {A eco3_ba_sel1_far}                                        eco3_ba_sel1_back}
    {ba_read1    mux2_1   {ba_delay_state}   {S eco3_ba_sel1_far A0 tie A1 eco3_ba1_done}                eco3_ba_read1}
    {ba_read13_n a21oi_1  {ba_delay_state}   {A1 _03919_ A2 eco3_ba3_done_far B1 eco3_ba_read1}              eco3_ba_read13_n}
    {ba_read_q   nand2_1  {ba_delay_state}   {A _03755_ B _03921_}                                       eco3_ba_read_q_n}
    {ba_read13   nor2_1   {ba_delay_state}   {A eco3_ba_read_q_n B eco3_ba_read13_n}                     eco3_ba_read13}
    {ba_read2_n  nand2_1  {ba_delay_state}   {A _03942_ B eco3_ba2_done}                                 eco3_ba_read2_n}
    {ba_keep_n   o21ai_1  {ba_delay_state}   {A1 net89804 A2 net89804 B1 eco3_ba_read2_n}                eco3_ba_keep_a_n}
    {ba_keep     nor2_1   {ba_delay_state}   {A eco3_ba_keep_a_n B eco3_ba_read13}                       eco3_ba_keep}

    {rev_low     inv_1    {regs_address}     {A _01492_}                                                 eco3_rev_three_n}
    {rev_high    inv_1    {regs_address}     {A eco3_rev_three_n}                                        eco3_rev_three}
    {rev_bit0    mux2_1   {regs_address}     {S eco3_rev_three_n A0 tie A1 _01480_}                      eco3_rev_bit0_n}
}

# Pins of the derivative's cells that move to another net. Fields: instance,
# pin, its net in run 39, its new net. The read term of DONE enters each
# direction's read data bit 8 at an input of its last gate, and REVISION's
# bit 0 at the first input of its read data gate. Three weak drivers that the
# change must reach from 15 to 80 um away hand their old loads to the
# buffered copy, so that they drive the buffer alone.
set eco_moves {
    {_18039_     A   net75027  eco3_ab_keep}
    {remap90430  B1  net89804  eco3_ba_keep}
    {_15938_     C1  _01492_   eco3_rev_three}
    {_15936_     A   _01480_   eco3_rev_bit0_n}
    {_20960_     A   net73980  eco3_ba1_commit_far}
    {remap90194  B   net73980  eco3_ba1_commit_far}
    {_18297_     B   _03922_   eco3_ba_sel1_back}
    {_18299_     B   _03922_   eco3_ba_sel1_back}
    {_18331_     A_N _03922_   eco3_ba_sel1_back}
}

source flow/settings
source flow/setup.tcl

# ==============================================================================
# Spares
# ==============================================================================

# A spare is free while every input pin but the clock is on a tie net.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *_tie_low [$net getName]]} {
            return 0
        }
    }
    return 1
}

# Placed pins of the named nets, in dbu
proc net_points {nets} {
    global block
    set points {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            lappend points [[$iterm getInst] getLocation]
        }
    }
    return $points
}

proc middle {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Free spare of a kind in the first group that has one, nearest to anchor
proc take_spare {kind groups anchor used} {
    global block
    set master sky130_fd_sc_hd__$kind
    lassign $anchor anchor_x anchor_y
    foreach group $groups {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master || ![string match spare_logic_${group}_* [$inst getName]]} {
                continue
            }
            if {[dict exists $used [$inst getName]] || ![spare_free $inst]} {
                continue
            }
            lassign [$inst getLocation] x y
            lappend found [list $inst $group [um [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]]]
        }
        if {[llength $found]} {
            return [lindex [lsort -real -index 2 $found] 0]
        }
    }
    error "eco3: no free spare $kind in $groups"
}

# ==============================================================================
# Patch
# ==============================================================================

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc net_named {name {create 0}} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {!$create} {
            error "eco3: no net $name"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Every input net must exist before the patch, or be the output of a gate
# of the table, so that a misspelt name stops the ECO.
set outputs [dict create]
foreach gate $eco_gates {
    dict set outputs [lindex $gate 4] 1
}
foreach gate $eco_gates {
    foreach {pin name} [lindex $gate 3] {
        if {$name ne "tie" && ![dict exists $outputs $name] && [$block findNet $name] eq "NULL"} {
            error "eco3: no net $name for [lindex $gate 0]/$pin"
        }
    }
}

# A gate is placed for the old netlist's pins on its nets, and for those of
# the gates placed before it
set used [dict create]
set placed [dict create]
foreach gate $eco_gates {
    lassign $gate name kind groups pins output
    set points [net_points [concat $output [dict values $pins]]]
    if {![llength $points]} {
        error "eco3: no placed pin on the nets of $name"
    }
    lassign [take_spare $kind $groups [middle $points] $used] spare group distance
    dict set used [$spare getName] $name
    dict set placed $name [list $kind [$spare getName] $group $distance]
    $spare setDoNotTouch 0

    foreach {pin net_name} $pins {
        if {$net_name eq "tie"} {
            continue
        }
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco3: $kind has no pin $pin"
        }
        touch [$iterm getNet]
        $iterm disconnect
        set net [net_named $net_name 1]
        $iterm connect $net
        touch $net
    }

    if {[$block findNet $output] ne "NULL" && [llength [[$block findNet $output] getITerms]]} {
        foreach iterm [[$block findNet $output] getITerms] {
            if {[$iterm isOutputSignal]} {
                error "eco3: the output net $output of $name has a driver"
            }
        }
    }
    set net [net_named $output 1]
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    touch $net
}

foreach move $eco_moves {
    lassign $move inst_name pin old_name new_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco3: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || $old ne [$block findNet $old_name]} {
        error "eco3: $inst_name/$pin is not on $old_name"
    }
    $iterm disconnect
    touch $old
    set net [net_named $new_name]
    $iterm connect $net
    touch $net
}

# Every new net has one driver and a load
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || ($loads == 0 && ![string match *_tie_low $name])} {
        error "eco3: net $name has $drivers drivers and $loads loads"
    }
}

# A tie net whose spares are all used would keep only its tie cell's output,
# and the tie cell would count as removed. It takes over the input of a free
# spare from the nearest tie net that keeps a load of its own, in its group
# if it can.
proc tie_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![string match *_tie_low $name] || [llength [tie_loads $net]]} {
        continue
    }
    set group [regsub {_[0-9]+_tie_low$} $name ""]
    lassign [[[lindex [$net getITerms] 0] getInst] getLocation] tie_x tie_y
    set best ""
    set best_distance 0
    foreach other [$block getNets] {
        set other_name [$other getName]
        if {$other_name eq $name || ![string match *_tie_low $other_name]} {
            continue
        }
        set loads [tie_loads $other]
        if {[llength $loads] < 2} {
            continue
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[dict exists $used [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
            if {![string match ${group}_* [$inst getName]]} {
                incr distance [dbu 10000]
            }
            if {$best eq "" || $distance < $best_distance} {
                set best $iterm
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco3: tie net $name is left with its tie cell alone"
    }
    touch [$best getNet]
    set spare [$best getInst]
    $spare setDoNotTouch 0
    $best disconnect
    $best connect $net
    $spare setDoNotTouch 1
    puts "eco3: tie net $name takes the input [[$best getInst] getName]/[[$best getMTerm] getName] of a free spare"
}

puts "eco3: [llength $eco_gates] spares used, [llength $eco_moves] pins moved, [dict size $touched] nets touched"

# ==============================================================================
# Reports
# ==============================================================================

# Each used spare with its group and its distance to the middle of its pins
set report [open $out/spares_used.rpt w]
puts $report [format "%-12s %-8s %-32s %-18s %9s %9s %9s" gate kind spare group x_um y_um pins_um]
foreach name [dict keys $placed] {
    lassign [dict get $placed $name] kind spare group distance
    lassign [[$block findInst $spare] getLocation] x y
    puts $report [format "%-12s %-8s %-32s %-18s %9.2f %9.2f %9.1f" $name $kind $spare $group [um $x] [um $y] $distance]
}
close $report

# Span of each touched net over its pins (half perimeter), before routing
set report [open $out/nets_span.rpt w]
puts $report [format "%-40s %5s %9s" net pins span_um]
foreach name [lsort [dict keys $touched]] {
    set points [net_points [list $name]]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    puts $report [format "%-40s %5d %9.1f" $name [llength $points] $span]
}
close $report

# ==============================================================================
# Room for the new wires
# ==============================================================================

# The spare groups of the AB delay generator stand among the densest wiring
# of the block, where the router found no way for the new nets through the
# held wires (45 faults left). The short nets around them are routed again
# with the touched ones: every net of the old netlist whose pins and wires
# lie inside one of these windows (um), on met1 to met3 alone, other than a
# clock net.
set room_windows {
    {1140 1380 1260 1450}
    {1150 1445 1240 1495}
}
set room_layers {li1 met1 met2 met3 mcon via via2}

# Nets of the windows that keep their wires: those that a first routing
# took far round the groups (ECO3_ROOM_HELD, one net a line; see eco3/eco3.mk)
set room_held {}
if {[info exists ::env(ECO3_ROOM_HELD)] && [file exists $::env(ECO3_ROOM_HELD)]} {
    set channel [open $::env(ECO3_ROOM_HELD) r]
    set room_held [split [string trim [read $channel]] \n]
    close $channel
}

proc inside_window {box window} {
    lassign $window x0 y0 x1 y1
    return [expr {[$box xMin] >= [dbu $x0] && [$box yMin] >= [dbu $y0] && [$box xMax] <= [dbu $x1] && [$box yMax] <= [dbu $y1]}]
}

set room 0
set room_nets {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getSigType] ne "SIGNAL" || [$net getName] in $room_held} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [string match *clock* [$net getName]]} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms] || [llength [$net getBTerms]]} {
        continue
    }
    set points [net_points [list [$net getName]]]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set window_found ""
    foreach window $room_windows {
        lassign $window x0 y0 x1 y1
        if {[tcl::mathfunc::min {*}$xs] >= [dbu $x0] && [tcl::mathfunc::max {*}$xs] <= [dbu $x1] &&
            [tcl::mathfunc::min {*}$ys] >= [dbu $y0] && [tcl::mathfunc::max {*}$ys] <= [dbu $y1]} {
            set window_found $window
            break
        }
    }
    if {$window_found eq ""} {
        continue
    }
    set fits 1
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer_names {}
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                lappend layer_names [$layer getName]
            }
        } else {
            set layer_names [list [[$shape getTechLayer] getName]]
        }
        foreach name $layer_names {
            if {$name ni $room_layers} {
                set fits 0
            }
        }
        if {!$fits || ![inside_window $shape $window_found]} {
            set fits 0
            break
        }
    }
    if {$fits} {
        touch $net
        lappend room_nets [$net getName]
        incr room
    }
}
set channel [open $out/room_nets.txt w]
puts $channel [join [lsort $room_nets] \n]
close $channel
puts "eco3: $room nets around the spare groups routed again for room"

# ==============================================================================
# Wires of the touched nets
# ==============================================================================

# Every touched net is routed again, the rest keep release 3.0's wires.
set touched_file [open $out/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $touched_file $name
}
close $touched_file

write_def $out/patched.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $out/$design_top.v

# Order of the block's pins in the database, which the abstract follows
set pin_file [open $out/pin_order.txt w]
foreach bterm [$block getBTerms] {
    puts $pin_file [$bterm getName]
}
close $pin_file
