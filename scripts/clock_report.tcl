# ------------------------------------------------------------------------------
# clock_report.tcl : insertion delay, skew and clock slew per mode and corner
# ------------------------------------------------------------------------------
#
# openroad -exit scripts/clock_report.tcl
# Environment: CLOCK_DEF, CLOCK_MODE, CLOCK_CORNER, CLOCK_REPORT; CLOCK_SPEF if
# extracted parasitics exist; CLOCK_LIMITS to tighten a limit ("ts_clk {skew 0.1}"),
# CLOCK_PIN_SLEW the clock-pin slew limit at the typical corner.
# Exits 1 where a figure is over its limit or cannot be measured.

source flow/settings
set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

# ==============================================================================
# Views, layout and constraints
# ==============================================================================

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$corner eq $slow_corner} {
    read_liberty $slow_lib
} elseif {$corner eq $fast_corner} {
    read_liberty $fast_lib
} elseif {$corner eq $typical_corner} {
    read_liberty $typical_lib
} else {
    error "clock_report: unknown corner $corner"
}
read_liberty $sram_lib
read_def $::env(CLOCK_DEF)

# Slew limits as the constraints set them: on the design, or on clock paths
set design_slew_limit {}
set clock_slew_limits [dict create]
rename set_max_transition set_max_transition_of_sdc
proc set_max_transition {args} {
    set_max_transition_of_sdc {*}$args
    set words [lsearch -all -inline -not -glob $args -*]
    set value [lindex $words 0]
    set objects [lrange $words 1 end]
    if {"-data_path" in $args} {
        return
    }
    if {"-clock_path" in $args} {
        foreach clock [get_clocks -quiet {*}$objects] {
            dict set ::clock_slew_limits [get_name $clock] $value
        }
    } elseif {$objects eq [list [current_design]]} {
        set ::design_slew_limit $value
    }
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
rename set_max_transition ""
rename set_max_transition_of_sdc set_max_transition

source $rc_file
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set wires "extracted ($::env(CLOCK_SPEF))"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}

# ==============================================================================
# Limits
# ==============================================================================

set limits $clock_limits
if {[info exists ::env(CLOCK_LIMITS)]} {
    dict for {clock figures} $::env(CLOCK_LIMITS) {
        dict for {figure value} $figures {
            dict set limits $clock $figure $value
        }
    }
}

set failures {}
set lines {}

proc judge {what clock figure value} {
    if {![string is double -strict $value] || $value > 1e6 || $value < -1e6} {
        lappend ::failures "$what: no figure"
        lappend ::lines [format "%-34s %-10s %8s %8s  FAIL" $what $figure "-" "-"]
        return
    }
    set limit "-"
    set verdict ""
    if {[dict exists $::limits $clock $figure]} {
        set limit [dict get $::limits $clock $figure]
        if {$value > $limit} {
            set verdict FAIL
            lappend ::failures [format "%s: %s %.3f ns over %.3f" $what $figure $value $limit]
        } else {
            set verdict ok
        }
        set limit [format %.3f $limit]
    }
    lappend ::lines [format "%-34s %-10s %8.3f %8s  %s" $what $figure $value $limit $verdict]
}

# ==============================================================================
# Trees: sinks below each root mux, through the buffers of the tree
# ==============================================================================

set block [ord::get_db_block]

proc is_repeater {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [regexp {__(clk)?(buf|dlybuf|inv)} [$master getName]]}]
}

proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match *diode* [[$inst getMaster] getName]]} {
            continue
        }
        if {[is_repeater $inst] || [is_tree_gate $iterm]} {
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

# A clock gate of the tree passes its clock input on to its own leaves
proc is_tree_gate {iterm} {
    set name [[[$iterm getInst] getMaster] getName]
    return [expr {[string match *sdlclkp* $name] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# The controller's entry: the input of the root mux that passes the clock,
# or the clock input of the gate that drives it
proc controller_entry {root clock} {
    foreach input {A0 A1} {
        set names [lmap entry [get_property [get_pins $root/$input] clocks] {get_name $entry}]
        if {$clock ni $names} {
            continue
        }
        set net [[[$::block findInst $root] findITerm $input] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match *dlclkp* [[$inst getMaster] getName]]} {
                return [$inst getName]/CLK
            }
        }
        return $root/$input
    }
    return ""
}

# Arrivals are late ones, derates included, at this corner. The input is the
# way from the port to the controller (outside driver and port buffer), the
# controller its gate and mux, and the tree the rest, from the root mux to the
# latest sink. The latency, which counts all three, is held to the total.
set domain_arrivals [dict create]
foreach {domain root} $clock_roots {
    set mux [$block findInst $root]
    if {$mux eq "NULL"} {
        lappend failures "$domain: no root $root"
        continue
    }
    set sinks [tree_sinks [[$mux findITerm X] getNet]]
    if {![llength $sinks]} {
        lappend failures "$domain: no sinks below $root"
        continue
    }
    set clocks [lsort -unique [lmap clock [get_property [get_pins $root/X] clocks] {get_name $clock}]]
    set clock [lindex $clocks 0]
    if {[llength $clocks] != 1} {
        lappend failures "$domain: $root passes [llength $clocks] clocks in mode $mode ($clocks)"
        continue
    }
    set root_arrival [arrival $root/X]
    set entry [controller_entry $root $clock]
    if {$entry eq ""} {
        lappend failures "$domain: no controller input passes $clock"
        continue
    }
    set controller [expr {$root_arrival - [arrival $entry]}]
    set values {}
    foreach sink $sinks {
        set value [arrival $sink]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            lappend failures "$domain: no arrival at $sink"
            continue
        }
        lappend values $value
    }
    if {![llength $values]} {
        continue
    }
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    dict set domain_arrivals $domain [list $clock $earliest $latest]

    set what "$domain tree on $clock ([llength $values] sinks)"
    judge $what $clock input [arrival $entry]
    judge $what $clock controller $controller
    judge $what $clock tree [expr {$latest - $root_arrival}]
    judge $what $clock latency $latest
    judge $what $clock skew [expr {$latest - $earliest}]
    judge $what $clock mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Domains on related clocks are timed together, so they are held to one skew.
if {[dict exists $domain_arrivals core_clk] && [dict exists $domain_arrivals axi_clk]} {
    lassign [dict get $domain_arrivals core_clk] core_clock core_early core_late
    lassign [dict get $domain_arrivals axi_clk] axi_clock axi_early axi_late
    if {$axi_clock eq "axi_clk"} {
        set spread [expr {max($core_late, $axi_late) - min($core_early, $axi_early)}]
        judge "core and axi trees ($core_clock, $axi_clock)" $core_clock skew $spread
    }
}

# ==============================================================================
# Slew at every pin of the clock network, from the clock ports
# ==============================================================================

proc network_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins $iterm
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        set through [expr {[is_repeater $inst] || [string match *dlclkp* $name] || [string match *mux2* $name]}]
        if {!$through || [string match *mux2* $name] && [[$iterm getMTerm] getName] eq "S"} {
            continue
        }
        if {[string match *dlclkp* $name] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![info exists ::visited([$output getNet])]} {
                set ::visited([$output getNet]) 1
                lappend pins {*}[network_pins [$output getNet]]
            }
        }
    }
    return $pins
}

set slew_lines {}
set slew_pins 0
set slew_over 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set limit $design_slew_limit
    if {[dict exists $clock_slew_limits $clock_name]} {
        set clock_limit [dict get $clock_slew_limits $clock_name]
        set limit [expr {$limit eq "" ? $clock_limit : min($limit, $clock_limit)}]
    }
    if {[dict exists $limits $clock_name slew]} {
        set limit [dict get $limits $clock_name slew]
    }
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend failures "$clock_name: no port net"
            continue
        }
        array unset ::visited
        set worst 0.0
        set worst_pin ""
        set count 0
        foreach iterm [network_pins [$bterm getNet]] {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set slew [get_property [get_pins $pin] slew_max]
            if {![string is double -strict $slew]} {
                lappend failures "$clock_name: no slew at $pin"
                continue
            }
            incr count
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
            if {$limit ne "" && $slew > $limit} {
                incr slew_over
                if {$slew_over <= 20} {
                    lappend slew_lines [format "  over: %-60s %6.3f ns" $pin $slew]
                }
            }
        }
        incr slew_pins $count
        if {$limit eq ""} {
            lappend slew_lines [format "%-10s %6d pins, worst %.3f ns at %s, no limit in the constraints" $clock_name $count $worst $worst_pin]
        } else {
            lappend slew_lines [format "%-10s %6d pins, worst %.3f ns at %s, limit %.3f" $clock_name $count $worst $worst_pin $limit]
            if {$worst > $limit} {
                lappend failures [format "%s: clock slew %.3f ns at %s over %.3f" $clock_name $worst $worst_pin $limit]
            }
        }
    }
}
if {!$slew_pins} {
    lappend failures "no clock network pins found"
}

# At the typical corner every clock pin of the tree, of registers, SRAMs and
# clock gates alike, is held to the clock-pin slew limit
if {[info exists ::env(CLOCK_PIN_SLEW)]} {
    set typical_clock_pin_slew $::env(CLOCK_PIN_SLEW)
}
if {$corner eq $typical_corner} {
    set worst 0.0
    set worst_pin ""
    set count 0
    set over 0
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                continue
            }
            array unset ::visited
            foreach iterm [network_pins [$bterm getNet]] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                if {[info exists seen($pin)] || ![get_property [get_pins $pin] is_clock]} {
                    continue
                }
                set seen($pin) 1
                set slew [get_property [get_pins $pin] slew_max]
                if {![string is double -strict $slew]} {
                    lappend failures "no slew at clock pin $pin"
                    continue
                }
                incr count
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $pin
                }
                if {$slew > $typical_clock_pin_slew} {
                    incr over
                    if {$over <= 20} {
                        lappend slew_lines [format "  clock pin over: %-50s %6.3f ns" $pin $slew]
                    }
                }
            }
        }
    }
    lappend slew_lines [format "clock pins %6d pins, worst %.3f ns at %s, limit %.3f at %s" $count $worst $worst_pin \
        $typical_clock_pin_slew $typical_corner]
    if {!$count} {
        lappend failures "no clock pins found"
    } elseif {$over} {
        lappend failures [format "clock pin slew %.3f ns at %s over %.3f at %s, %d pins over" $worst $worst_pin \
            $typical_clock_pin_slew $typical_corner $over]
    }
}

# ==============================================================================
# Report
# ==============================================================================

set channel [open $::env(CLOCK_REPORT) w]
puts $channel "mode $mode, corner $corner, wires $wires"
puts $channel "layout $::env(CLOCK_DEF)"
puts $channel ""
puts $channel [format "%-34s %-10s %8s %8s  %s" tree figure ns limit verdict]
puts $channel [join $lines \n]
puts $channel ""
puts $channel "clock slew, late, at every pin of the clock network"
puts $channel [join $slew_lines \n]
puts $channel ""
if {[llength $failures]} {
    puts $channel "FAIL: [llength $failures] figures over their limits or not measured"
    foreach failure $failures {
        puts $channel "  $failure"
    }
} else {
    puts $channel "PASS"
}
close $channel
puts [exec cat $::env(CLOCK_REPORT)]
exit [expr {[llength $failures] ? 1 : 0}]
