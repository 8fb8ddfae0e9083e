# ------------------------------------------------------------------------------
# spare_terms.tcl : distance from the drivers of changeable terms to free spares
# ------------------------------------------------------------------------------
#
# openroad -no_splash -exit scripts/spare_terms.tcl, from the project root.
# Environment: TERMS_DEF (placed or routed layout), TERMS_FOUND (the report
# of scripts/eco_terms.py on the layout's netlist), TERMS_REGISTERS (lines of
# a term's name, a colon and its registers), TERMS_REPORT. Reaches are
# spare_reach of the settings.

source flow/settings

proc fail {message} {
    puts "spare-terms: FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set def_file       [setting TERMS_DEF]
set found_file     [setting TERMS_FOUND]
set registers_file [setting TERMS_REGISTERS]
set report         [setting TERMS_REPORT]

foreach name {spare_reach clock_roots} {
    if {![info exists $name] || ![llength [set $name]]} {
        fail "no $name in the settings"
    }
}
foreach file [list $def_file $found_file $registers_file $tech_lef $cell_lef $sram_lef] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# ==============================================================================
# Terms
# ==============================================================================

set term_names {}
set channel [open $registers_file]
while {[gets $channel line] >= 0} {
    if {![regexp {^(.+?): (\S.*)$} $line -> name registers]} {
        fail "$registers_file: unparsed line: $line"
    }
    lappend term_names $name
    dict set term_registers $name [split $registers]
}
close $channel
if {![llength $term_names]} {
    fail "$registers_file holds no term"
}

# Parts of a term, for a term with no net of its own (TERMS_PARTS, lines of
# a term's name, a colon and its parts separated by |). A part is searched
# like a term and held only in place of the term it belongs to.
set term_parts [dict create]
set part_names {}
if {[info exists ::env(TERMS_PARTS)] && $::env(TERMS_PARTS) ne ""} {
    if {![file readable $::env(TERMS_PARTS)]} {
        fail "cannot read $::env(TERMS_PARTS)"
    }
    set channel [open $::env(TERMS_PARTS)]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(.+?): (\S.*)$} $line -> name parts]} {
            fail "$::env(TERMS_PARTS): unparsed line: $line"
        }
        set parts [lmap part [split $parts |] {string trim $part}]
        foreach part [concat [list $name] $parts] {
            if {![dict exists $term_registers $part]} {
                fail "$::env(TERMS_PARTS): $part is not a term of $registers_file"
            }
        }
        dict set term_parts $name $parts
        lappend part_names {*}$parts
    }
    close $channel
}

# Nets found for each term: a count line, then one line for each net
set term ""
set channel [open $found_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^(.+): (\d+) nets$} $line -> term count]} {
        if {![dict exists $term_registers $term]} {
            fail "$found_file: $term is not a term of $registers_file"
        }
        dict set term_count $term $count
        dict set term_nets $term {}
    } elseif {$term ne "" && [regexp {^\s+([+-])\s+(\S+)\s+(\S+)\s+(\S+)\s+fanout (\d+)$} $line -> \
                                  polarity net master inst fanout]} {
        dict lappend term_nets $term [list $polarity $net $inst]
    } else {
        fail "$found_file: unparsed line: $line"
    }
}
close $channel
foreach name $term_names {
    if {![dict exists $term_nets $name]} {
        fail "$found_file has no search result for $name"
    }
    if {[llength [dict get $term_nets $name]] != [dict get $term_count $name]} {
        fail "$found_file: $name gives [dict get $term_count $name] nets and lists [llength [dict get $term_nets $name]]"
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

# Names as the netlist writes them, without the layout's escapes
foreach inst [$block getInsts] {
    dict set inst_by_name [string map {\\ ""} [$inst getName]] $inst
}
foreach net [$block getNets] {
    dict set net_by_name [string map {\\ ""} [$net getName]] $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock of a register, as the spare reach check traces it: up from the clock
# pin through buffers and clock gates to a root of clock_roots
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
        set driver [net_driver $net]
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

# Free as the spare reach check has it: the output drives no other pin
set spares [dict create]
foreach kind [dict keys $spare_reach] {
    if {[[ord::get_db] findMaster $kind] eq "NULL"} {
        fail "no master $kind in the cell views"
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

set missing {}
dict for {kind reach} $spare_reach {
    if {![llength [dict get $spares $kind]]} {
        lappend missing "no free spare of $kind ([dict get $spare_total $kind] in the layout)"
    }
}

# ==============================================================================
# Drivers
# ==============================================================================

proc distance {x0 y0 x1 y1} {
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# A term with no net of its own must be built from its parts, where each has
# a net, or else from its registers, so it is held at the drivers of those
# nets instead.
proc parts_found {name} {
    foreach part [dict get $::term_parts $name] {
        if {![llength [dict get $::term_nets $part]]} {
            return 0
        }
    }
    return 1
}

set points {}
set unfound {}
set by_parts {}
set lost {}
foreach name $term_names {
    if {$name in $part_names} {
        continue
    }
    set clocks {}
    foreach register [dict get $term_registers $name] {
        if {![dict exists $net_by_name $register]} {
            lappend lost "$name: no net $register in the layout"
            continue
        }
        set driver [net_driver [dict get $net_by_name $register]]
        if {$driver eq ""} {
            lappend lost "$name: net $register has no driver"
            continue
        }
        set clock [register_clock $driver]
        if {$clock ne "" && $clock ni $clocks} {
            lappend clocks $clock
        }
        dict set register_driver $name $register $driver
    }
    dict set term_clocks $name $clocks

    set nets [dict get $term_nets $name]
    if {[llength $nets]} {
        foreach entry $nets {
            lassign $entry polarity net inst_name
            if {![dict exists $inst_by_name $inst_name]} {
                lappend lost "$name: no cell $inst_name (driver of $net) in the layout"
                continue
            }
            lappend points [list $name $polarity $net [dict get $inst_by_name $inst_name]]
        }
    } elseif {[dict exists $term_parts $name] && [parts_found $name]} {
        lappend by_parts $name
        foreach part [dict get $term_parts $name] {
            foreach entry [dict get $term_nets $part] {
                lassign $entry polarity net inst_name
                if {![dict exists $inst_by_name $inst_name]} {
                    lappend lost "$name: no cell $inst_name (driver of $net, $part) in the layout"
                    continue
                }
                lappend points [list $name s $net [dict get $inst_by_name $inst_name]]
            }
        }
    } else {
        lappend unfound $name
        if {[dict exists $register_driver $name]} {
            dict for {register driver} [dict get $register_driver $name] {
                lappend points [list $name r $register $driver]
            }
        }
    }
}

set rows {}
set over {}
set unheld {}
set term_best [dict create]
set term_nearest [dict create]
dict for {kind reach} $spare_reach {
    dict set worst $kind [list -1 "" ""]
}
foreach point $points {
    lassign $point name polarity net inst
    lassign [centre $inst] x0 y0
    set clocks [dict get $term_clocks $name]
    set row [format "%-30s %1s %-26s %-12s %-20s %7.1f %7.1f" $name $polarity $net \
        [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] [string map {\\ ""} [$inst getName]] $x0 $y0]
    dict for {kind reach} $spare_reach {
        set nearest ""
        set best -1
        foreach spare [dict get $spares $kind] {
            lassign $spare spare_name x y spare_clock
            if {$spare_clock ne "" && $spare_clock ni $clocks} {
                continue
            }
            set length [distance $x0 $y0 $x $y]
            if {$best < 0 || $length < $best} {
                set best $length
                set nearest $spare_name
            }
        }
        if {$nearest eq ""} {
            append row [format " %8s" -]
            if {[llength [dict get $spares $kind]]} {
                set clock_names [expr {[llength $clocks] ? [join $clocks ,] : "no clock"}]
                lappend unheld "$name, $net: [string map {sky130_fd_sc_hd__ ""} $kind], no free spare on $clock_names"
            }
            continue
        }
        append row [format " %8.1f" $best]
        if {![dict exists $term_best $name $kind] || $best < [dict get $term_best $name $kind]} {
            dict set term_best $name $kind $best
        }
        if {![dict exists $term_nearest $name $kind] || $best < [lindex [dict get $term_nearest $name $kind] 0]} {
            dict set term_nearest $name $kind [list $best $net $nearest]
        }
    }
    lappend rows $row
}

# A change reads a term from whichever of its equal nets it chooses, so a
# term is held at its nearest driver for each kind
set held_terms [lsearch -all -inline -not -exact [lmap name $term_names {expr {$name in $part_names ? "" : $name}}] ""]
foreach name $held_terms {
    dict for {kind reach} $spare_reach {
        if {![dict exists $term_nearest $name $kind]} {
            continue
        }
        lassign [dict get $term_nearest $name $kind] best net nearest
        if {$best > $reach} {
            lappend over [format "%s: %s %.1f um from its nearest driver (net %s), over the reach of %s um (%s)" \
                $name [string map {sky130_fd_sc_hd__ ""} $kind] $best $net $reach $nearest]
        }
        if {$best > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $best "$name, $net" $nearest]
        }
    }
}

# ==============================================================================
# Report
# ==============================================================================

set header [format "%-30s %1s %-26s %-12s %-20s %7s %7s" term p net driver cell "x um" "y um"]
dict for {kind reach} $spare_reach {
    append header [format " %8s" [string map {sky130_fd_sc_hd__ ""} $kind]]
}

set channel [open $report w]
puts $channel "Spare reach from the terms' drivers, layout $def_file (sha256 $def_digest)"
puts $channel "Terms of $registers_file, nets found in $found_file"
puts $channel ""
puts $channel "Free spares by kind, of those in the layout:"
dict for {kind reach} $spare_reach {
    puts $channel [format "  %-26s %4d of %4d, reach %3s um" $kind [llength [dict get $spares $kind]] \
        [dict get $spare_total $kind] $reach]
}
puts $channel ""
puts $channel "Every net equal to a term (p +) or to its inverse (p -), at the centre of its"
puts $channel "driver. A term with no such net must be built from its parts, where each part"
puts $channel "has nets (p s), or else from its registers (p r, the net is the register's)."
puts $channel "Each kind gives the Manhattan distance (um) from the driver to the nearest free"
puts $channel "spare, flip-flops only on the clocks of the term's registers:"
puts $channel $header
puts $channel [join $rows \n]
puts $channel ""
puts $channel "Each term at its nearest driver of each kind, since a change reads the term"
puts $channel "from whichever of its nets it chooses; these distances are held to the reach:"
set header [format "%-30s %7s" term drivers]
dict for {kind reach} $spare_reach {
    append header [format " %8s" [string map {sky130_fd_sc_hd__ ""} $kind]]
}
puts $channel "$header  kinds over the reach"
set terms_beyond 0
set held_count 0
foreach name $term_names {
    if {$name in $part_names} {
        continue
    }
    incr held_count
    set count 0
    foreach point $points {
        if {[lindex $point 0] eq $name} {
            incr count
        }
    }
    set row [format "%-30s %7d" $name $count]
    set beyond {}
    dict for {kind reach} $spare_reach {
        if {[dict exists $term_best $name $kind]} {
            set best [dict get $term_best $name $kind]
            append row [format " %8.1f" $best]
            if {$best > $reach} {
                lappend beyond [string map {sky130_fd_sc_hd__ ""} $kind]
            }
        } else {
            append row [format " %8s" -]
        }
    }
    puts $channel "$row  [expr {[llength $beyond] ? [join $beyond {, }] : {none}}]"
    if {[llength $beyond]} {
        incr terms_beyond
    }
}
puts $channel "Terms with a kind over the reach at their nearest driver: $terms_beyond of $held_count"
puts $channel ""
puts $channel "Terms with no net of their own, held at their parts' drivers:"
if {[llength $by_parts]} {
    foreach name $by_parts {
        puts $channel "  $name: [join [dict get $term_parts $name] {, }]"
    }
} else {
    puts $channel "  none"
}
puts $channel ""
puts $channel "Terms with no net of their own, held at their registers' drivers:"
if {[llength $unfound]} {
    foreach name $unfound {
        puts $channel "  $name"
    }
} else {
    puts $channel "  none"
}
puts $channel ""
puts $channel "Worst distance by kind:"
dict for {kind reach} $spare_reach {
    lassign [dict get $worst $kind] length name nearest
    if {$length < 0} {
        puts $channel [format "  %-26s %8s" $kind -]
    } else {
        puts $channel [format "  %-26s %8.1f um, reach %3s um, %-44s %s" $kind $length $reach $name $nearest]
    }
}
if {[llength $unheld]} {
    puts $channel ""
    puts $channel "Not held: flip-flop kinds with no free spare on the term's clock"
    foreach line $unheld {
        puts $channel "  $line"
    }
}
puts $channel ""
set failures [concat $lost $missing $over]
set counts "distances over the reach [llength $over], drivers not in the layout [llength $lost],\
    kinds without a free spare [llength $missing]"
if {[llength $failures]} {
    set verdict "spare-terms: FAIL $counts"
    puts $channel $verdict
    foreach failure $failures {
        puts $channel "  $failure"
    }
} else {
    set verdict "spare-terms: PASS [llength $held_terms] terms, [llength $points] drivers\
        ([llength $unfound] terms at their registers), $counts"
    puts $channel $verdict
}
close $channel

puts [exec cat $report]
if {[llength $failures]} {
    exit 1
}
exit 0
