# ------------------------------------------------------------------------------
# eco2.tcl : ECO 2 on release 2.0's routed database, in metal only
# ------------------------------------------------------------------------------

set out $::env(FLOW_OUT)

# ==============================================================================
# Settings of the ECO
# ==============================================================================

# New gates of the change, each on a free spare of its kind. Fields: gate,
# spare kind, the delay generator whose cluster serves it first, input pins
# with their nets, output net.
set eco_gates {
    {ab_last  nand2_1  u_ab.u_delay  {A _05657_ B _05636_}                       eco2_ab_last}
    {ab_step  nand2_1  u_ab.u_delay  {A u_ab.u_delay.mode_q[1][1] B eco2_ab_last}  eco2_ab_step}
    {ba_draw  nand2_1  u_ba.u_delay  {A _04944_ B _04953_}                       eco2_ba_draw}
    {ba_more  inv_1    u_ba.u_delay  {A _05722_}                                   eco2_ba_more}
    {rev_low  inv_1    u_regs        {A _01593_}                                   eco2_rev_low}
    {rev_odd  nand2_1  u_regs        {A eco2_rev_low B _01556_}                    eco2_rev_odd}
}

# A gate takes a spare of its delay generator's cluster when one lies within
# this distance of the gate's pins (Manhattan, um), about as far as an x1
# inverter or nand drives within the slew limit at ss, and otherwise the
# nearest free spare of any group. The flow registers sit by the register
# bus, 400 um (AB) and 900 um (BA) north of the clusters, which stand at the
# middle of each delay generator's cells.
set cluster_reach 90.0

# Pins of release 2.0's cells that move to another net, in this order.
# Fields: instance, pin, its net in release 2.0, its new net. The gates that
# drove the old profile-read terms stand beside the logic that the change
# touches, while spares stand 100 um or more away, farther than an x1 cell
# drives within the slew limit at ss, so these gates are reused in place.
# _16135_ takes mode bit 1 and its inverse on its B pins, which makes it
# NOR(mode[0], mode[1]); _16466_ becomes the BA position step.
set eco_moves {
    {_16135_  B1  _04565_                     u_ab.u_delay.mode_q[1][1]}
    {_17102_  B   _04017_                     eco2_ab_step}
    {_16466_  Y   _05008_                     eco2_ba_step}
    {rebuffer75609  A  _05008_                eco2_ba_draw}
    {_16466_  A1  _04944_                     _05742_}
    {_16466_  A2  u_ba.u_delay.mode_q[1][1]   eco2_ba_more}
    {_16466_  B1  _05007_                     u_ba.u_delay.mode_q[1][1]}
    {_17156_  B   _04953_                     eco2_ba_step}
    {_13152_  B   _01557_                     _01556_}
    {_13116_  A2  _01557_                     _01556_}
    {_13161_  A1  _01601_                     eco2_rev_odd}
}

source flow/settings
source flow/setup.tcl

# ==============================================================================
# Spares
# ==============================================================================

set spare_prefix "spare_"

# A spare is free while every input pin is on a tie net.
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

# Middle of the cells that drive or read the gate's nets, in dbu
proc gate_anchor {nets} {
    global block
    set sum_x 0
    set sum_y 0
    set count 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        error "eco2: no placed cell on nets $nets"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Free spares of a kind whose names match pattern, nearest to anchor first
proc free_spares {kind pattern anchor used} {
    global block
    set master sky130_fd_sc_hd__$kind
    lassign $anchor anchor_x anchor_y
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} {
            continue
        }
        if {[dict exists $used [$inst getName]] || ![spare_free $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend found [list $inst [um [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]]]
    }
    return [lsort -real -index 1 $found]
}

proc nearest_spare {kind cluster anchor used} {
    global spare_prefix cluster_reach
    set own [free_spares $kind ${spare_prefix}[string map {. _} $cluster]_* $anchor $used]
    if {[llength $own] && [lindex $own 0 1] <= $cluster_reach} {
        return [concat [lindex $own 0] cluster [lindex $own 0 1]]
    }
    set any [free_spares $kind ${spare_prefix}* $anchor $used]
    if {![llength $any]} {
        error "eco2: no free spare $kind"
    }
    set cluster_distance [expr {[llength $own] ? [lindex $own 0 1] : -1}]
    return [concat [lindex $any 0] group $cluster_distance]
}

# ==============================================================================
# Patch
# ==============================================================================

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}

# An input's net must exist, the output of an earlier gate included, so that
# a misspelt name stops the ECO; an output's net is made where it is new.
proc net_named {name {create 0}} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {!$create} {
            error "eco2: no net $name"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

set used [dict create]
set removed_nets [dict create]
set report [open $out/spares_used.rpt w]
puts $report [format "%-8s %-8s %-24s %-8s %9s %9s %9s %9s" gate kind spare from x_um y_um pins_um cluster_um]
# A gate that feeds another new gate is placed for both, with the nets of
# the gate that it feeds, so that the net between them stays in one group.
proc gate_nets {gate} {
    lassign $gate name kind cluster pins output
    set nets [list $output]
    foreach {pin net_name} $pins {
        lappend nets $net_name
    }
    return $nets
}

foreach gate $eco_gates {
    lassign $gate name kind cluster pins output
    set nets [gate_nets $gate]
    foreach reader $eco_gates {
        if {$output in [lrange [gate_nets $reader] 1 end]} {
            lappend nets {*}[gate_nets $reader]
        }
    }
    set anchor [gate_anchor $nets]
    lassign [nearest_spare $kind $cluster $anchor $used] spare distance source cluster_distance
    dict set used [$spare getName] $name

    # Spares are held from repair; a used one is logic like any other
    $spare setDoNotTouch 0

    # Inputs leave the tie net for the gate's nets
    foreach {pin net_name} $pins {
        set iterm [$spare findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        set net [net_named $net_name]
        $iterm connect $net
        touch $net
    }

    # The output drives the gate's net, which is new
    if {[$block findNet $output] ne "NULL"} {
        error "eco2: the output net $output of $name exists"
    }
    set net [net_named $output 1]
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    touch $net
    lassign [$spare getLocation] x y
    puts $report [format "%-8s %-8s %-24s %-8s %9.2f %9.2f %9.1f %9.1f" $name $kind [$spare getName] $source [um $x] [um $y] $distance $cluster_distance]
}
close $report

foreach move $eco_moves {
    lassign $move inst_name pin old_name new_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || $old ne [$block findNet $old_name]} {
        error "eco2: $inst_name/$pin is not on $old_name"
    }
    $iterm disconnect
    touch $old
    set net [net_named $new_name [$iterm isOutputSignal]]
    foreach other [$net getITerms] {
        if {[$iterm isOutputSignal] && [$other isOutputSignal]} {
            error "eco2: $inst_name/$pin would be a second driver of $new_name"
        }
    }
    $iterm connect $net
    touch $net
}

# A net that the moves left with no pin goes
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        puts "eco2: net $name is left with no pin and goes"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        dict unset touched $name
        dict set removed_nets $name 1
    }
}

puts "eco2: [llength $eco_gates] spares used, [llength $eco_moves] pins moved, [dict size $touched] nets touched"

# ==============================================================================
# Wires of the touched nets
# ==============================================================================

# Every touched net is routed again, the rest keep release 2.0's wires.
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
