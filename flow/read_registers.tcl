# ------------------------------------------------------------------------------
# read_registers.tcl : read registers over the SRAM data pins
# ------------------------------------------------------------------------------
#
# SRAM read data settles after the falling edge and dout allows only 27.6 fF,
# so each read register stands in the nearest free place of the rows next to
# its pin, and stays there (FIRM) through placement.

set site_step [$site_master getWidth]

# Occupied stretches of each row, from the taps
set rows {}
foreach row [$block getRows] {
    lappend rows $row
}
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_at {row x width} {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        return 0
    }
    set y [$box yMin]
    if {[dict exists $::occupied $y]} {
        foreach stretch [dict get $::occupied $y] {
            lassign $stretch a b
            if {$x < $b && $x + $width > $a} {
                return 0
            }
        }
    }
    return 1
}

# Nearest legal place in the rows of a zone, searched outwards from the pin
proc place_near {inst pin_x pin_y zone} {
    lassign $zone x1 y1 x2 y2
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach row $::rows {
        set box [$row getBBox]
        if {[$box yMin] < [dbu $y1] || [$box yMax] > [dbu $y2]} {
            continue
        }
        lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row]
    }
    set candidates [lsort -integer -index 0 $candidates]
    set best {}
    foreach candidate $candidates {
        lassign $candidate distance row
        set origin [lindex [$row getOrigin] 0]
        set target [expr {$origin + round(($pin_x - $width / 2.0 - $origin) / double($::site_step)) * $::site_step}]
        for {set step 0} {$step < 200} {incr step} {
            foreach x [list [expr {$target + $step * $::site_step}] [expr {$target - $step * $::site_step}]] {
                if {[free_at $row $x $width]} {
                    set cost [expr {$distance + abs($x + $width / 2 - $pin_x)}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $row $x]
                    }
                    break
                }
            }
            if {[llength $best] && $step * $::site_step > [lindex $best 0]} {
                break
            }
        }
    }
    if {![llength $best]} {
        error "read_registers: no room for [$inst getName]"
    }
    lassign $best cost row x
    set y [lindex [$row getOrigin] 1]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::occupied $y [list $x [expr {$x + $width}]]
}

set read_pins {}
foreach {strip} [list $west_strip $east_strip] {
    foreach {name orientation} $strip {
        set sram_inst [$block findInst $name]
        foreach iterm [$sram_inst getITerms] {
            if {[string match dout* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
                && [llength [[$iterm getNet] getITerms]] > 1} {
                lappend read_pins $iterm
            }
        }
    }
}

set placed 0
foreach iterm $read_pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set zone {}
    foreach candidate $read_zones {
        lassign $candidate x1 y1 x2 y2
        if {$pin_x >= [dbu $x1] && $pin_x <= [dbu $x2] && abs($pin_y - [dbu $y1]) < [dbu [expr {2 * $sram_halo}]]
            || $pin_x >= [dbu $x1] && $pin_x <= [dbu $x2] && abs($pin_y - [dbu $y2]) < [dbu [expr {2 * $sram_halo}]]} {
            set zone $candidate
        }
    }
    if {$zone eq ""} {
        error "read_registers: no read zone beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [[$inst getMaster] isSequential]} {
            place_near $inst $pin_x $pin_y $zone
            incr placed
        }
    }
}
puts "read_registers: $placed registers placed over [llength $read_pins] read data pins"
if {$placed != [llength $read_pins]} {
    puts "read_registers: warning: [expr {[llength $read_pins] - $placed}] read data pins drive no register directly"
}
