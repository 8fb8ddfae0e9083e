# ------------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location, after global placement
# ------------------------------------------------------------------------------
#
# Environment: FLOW_HIERARCHY, the hierarchical netlist that synthesis writes.

source scripts/hierarchy.tcl

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# A flip-flop's Q net, made if the netlist left Q open
proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_q_[plain [$inst getName]]"]
        $iterm connect $net
    }
    return $net
}

# ==============================================================================
# Domains: follow each clock pin back through buffers to its root
# ==============================================================================

proc clock_root {inst} {
    set net [net_of $inst CLK]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set name [plain [$driver getName]]
        foreach {domain root} $::scan_domains {
            if {[string match $root.* $name]} {
                return $domain
            }
        }
        # a clock gate passes its clock input on
        if {[string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
            set net [net_of $driver CLK]
            continue
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_root $inst]
    if {$domain eq ""} {
        error "scan_stitch: no domain for [plain [$inst getName]]"
    }
    dict lappend flops $domain $inst
}

# ==============================================================================
# Synchronizer first stages
# ==============================================================================

set by_parent [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict lappend by_parent [regsub {\.[^.]*$} [plain [$inst getName]] ""] $inst
    }
}
set first_stages {}
foreach path [module_paths $::env(FLOW_HIERARCHY) $design_top $sync_module] {
    if {![dict exists $by_parent $path]} {
        continue
    }
    set members [dict get $by_parent $path]
    foreach inst $members {
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
            continue
        }
        foreach load [[$q getNet] getITerms] {
            if {[$load getInst] in $members && [$load getInst] ne $inst && [[$load getMTerm] getName] eq "D"} {
                lappend first_stages $inst
            }
        }
    }
}

# ==============================================================================
# Chain heads
# ==============================================================================

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Flip-flops inside a controller that a net reaches through a few gates and
# that the controller's own output clocks: the clock-control bits, not the
# sequencer, which runs on the free fast clock.
proc flops_reached {net controller} {
    set domain [dict get [lreverse $::scan_domains] $controller]
    set found {}
    set nets [list $net]
    set seen {}
    for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
        set next {}
        for {set index 0} {$index < [llength $nets]} {incr index} {
            set net [lindex $nets $index]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {$inst in $seen} {
                    continue
                }
                lappend seen $inst
                if {[[$inst getMaster] isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D" && [string match $controller.* [plain [$inst getName]]]
                        && [clock_root $inst] eq $domain} {
                        lappend found $inst
                    }
                } elseif {[output_net $inst] eq "NULL"} {
                    continue
                } elseif {[regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv)_\d+$} [[$inst getMaster] getName]]} {
                    # buffers and inverters of repair count as no gate
                    lappend nets [output_net $inst]
                } else {
                    lappend next [output_net $inst]
                }
            }
        }
        set nets $next
    }
    return $found
}

proc ccb_out {controller bit} {
    set launch [flops_reached [port_net $::scan_in_port\[$bit\]] $controller]
    if {[llength $launch] != 1} {
        error "scan_stitch: $::scan_in_port\[$bit\] reaches [llength $launch] clock-control bits in $controller, not one"
    }
    set capture [lsearch -all -inline -not [flops_reached [q_net $launch] $controller] $launch]
    if {[llength $capture] != 1} {
        error "scan_stitch: the launch bit of $controller reaches [llength $capture] other clock-control bits, not one"
    }
    return [q_net $capture]
}

# ==============================================================================
# Order by location: a Hilbert curve over the die, cut into equal chains
# ==============================================================================

proc hilbert {x y} {
    set side 65536
    set index 0
    for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set die [$block getDieArea]
set scale [expr {65535.0 / max([$die dx], [$die dy])}]
proc curve_key {inst} {
    lassign [$inst getLocation] x y
    return [hilbert [expr {int($x * $::scale)}] [expr {int($y * $::scale)}]]
}

set chains [dict create]
dict for {domain members} $flops {
    set numbers {}
    foreach {number chain_domain start} $scan_chains {
        if {$chain_domain eq $domain} {
            lappend numbers $number
        }
    }
    if {![llength $numbers]} {
        error "scan_stitch: no chain for domain $domain"
    }
    set keyed [lsort -integer -index 0 [lmap inst $members {list [curve_key $inst] $inst}]]
    set ordered [lmap pair $keyed {lindex $pair 1}]
    set count [llength $numbers]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set chain [lrange $ordered $first $last]

        # End low, near the scan pins on the south edge
        if {[lindex [[lindex $chain 0] getLocation] 1] < [lindex [[lindex $chain end] getLocation] 1]} {
            set chain [lreverse $chain]
        }

        # Never end on a synchronizer's first stage
        if {[lindex $chain end] in $first_stages} {
            for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
                if {[lindex $chain $index] ni $first_stages} {
                    set other [lindex $chain $index]
                    lset chain $index [lindex $chain end]
                    lset chain end $other
                    break
                }
            }
        }
        dict set chains [lindex $numbers $part] $chain
    }
}

# ==============================================================================
# Stitch
# ==============================================================================

set report [open $::env(FLOW_OUT)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s %10s  %-40s %s" chain domain flops wire_um head tail]
foreach {number domain start} $scan_chains {
    if {![dict exists $chains $number]} {
        error "scan_stitch: chain $number has no flip-flops"
    }
    set chain [dict get $chains $number]
    if {$start eq "port"} {
        set previous [port_net $scan_in_port\[$number\]]
        set head $scan_in_port\[$number\]
    } else {
        set previous [ccb_out $start $number]
        set head "$start ccb_out"
    }

    set wire 0.0
    set last_location {}
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [q_net $inst]
        set location [$inst getLocation]
        if {[llength $last_location]} {
            set wire [expr {$wire + abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
        }
        set last_location $location
    }

    # The port was tied low in the RTL; the chain's last Q drives it now
    set bterm [$block findBTerm $scan_out_port\[$number\]]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
            set tie [driver_of $old]
            odb::dbNet_destroy $old
            if {$tie ne "NULL" && [output_net $tie] eq "NULL"} {
                odb::dbInst_destroy $tie
            }
        }
    }
    $bterm connect $previous

    puts $report [format "%-6s %-6s %7d %10.0f  %-40s %s" $number $domain [llength $chain] [um $wire] $head [plain [[lindex $chain end] getName]]]
}
puts $report "synchronizer first stages kept off chain ends: [llength $first_stages]"
close $report
puts [exec cat $::env(FLOW_OUT)/scan_chains.rpt]
