# ------------------------------------------------------------------------------
# write_sdf.tcl : routed delays and clock leaves of one corner
# ------------------------------------------------------------------------------
#
# openroad -no_splash -exit scripts/write_sdf.tcl, from the project root, one
# corner per session. Environment: SDF_DEF, SDF_SPEF, SDF_CORNER, SDF_OUT,
# SDF_LEAVES (Verilog include naming each domain's earliest and latest leaf,
# and the core domain's gated leaves).
# Exits 1 where a file, a root, a clock gate or an arrival is missing.

source flow/settings

proc fail {message} {
    puts "WRITE SDF FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set def_file    [setting SDF_DEF]
set spef_file   [setting SDF_SPEF]
set corner      [setting SDF_CORNER]
set sdf_file    [setting SDF_OUT]
set leaves_file [setting SDF_LEAVES]

foreach file [list $def_file $spef_file $sram_lef $sram_lib] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# ==============================================================================
# Views, layout, constraints and parasitics
# ==============================================================================

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$corner eq $slow_corner} {
    read_liberty $slow_lib
} elseif {$corner eq $fast_corner} {
    read_liberty $fast_lib
} else {
    fail "unknown corner $corner"
}
read_liberty $sram_lib
read_def $def_file

# The flow constraints leave test_mode and scan_en free, so every arc of the
# clock muxes gets its delay.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $rc_file
read_spef $spef_file

# ==============================================================================
# SDF
# ==============================================================================

file mkdir [file dirname $sdf_file]
write_sdf -divider . -digits 4 -no_timestamp $sdf_file
puts "write_sdf: $corner to $sdf_file"

# ==============================================================================
# Earliest and latest leaf of each domain
# ==============================================================================

# Capture selection: the fast clocks through their controllers, scan_clk
# through the axi mux. The tree below each root is the same in every mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
foreach root {u_clk_core.u_mux.u_cell u_clk_ts.u_mux.u_cell} {
    set_case_analysis 0 [get_pins $root/S]
}

# Arrivals without the derates of the constraints, as the SDF has them
foreach early_late {-early -late} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate $early_late $kind 1.0
    }
}

set block [ord::get_db_block]

proc is_repeater {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [regexp {__(clk)?(buf|dlybuf|inv|clkinv)} [$master getName]]}]
}

# Register clock pins below a net, through the tree's repeaters
proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[register_pins [$output getNet]]
                }
            }
        } elseif {![$master isBlock] && [regexp {__s?(df|edf|sedf)} [$master getName]]
                  && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [list [$inst getName] [$master getName]]
        }
    }
    return $pins
}

proc is_clock_gate {inst} {
    return [string match $::clock_gate_pattern [[$inst getMaster] getName]]
}

# Clock gates on a net, through the tree's repeaters
proc clock_gates {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend gates {*}[clock_gates [$output getNet]]
                }
            }
        } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates $inst
        }
    }
    return $gates
}

# SRAM clock pins below a net, through the tree's repeaters
proc macro_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[macro_pins [$output getNet]]
                }
            }
        } elseif {[[$inst getMaster] isBlock] && [regexp {^clk[0-9]$} [[$iterm getMTerm] getName]]} {
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no arrival at $pin"
    }
    return $value
}

# Verilog reference of a flat instance, whose name keeps the hierarchy
proc plain {name} {
    return [string map {\\ {}} $name]
}

set lines {}
foreach {domain root} $clock_roots {
    set mux [$block findInst $root]
    if {$mux eq "NULL"} {
        fail "no root $root"
    }
    set registers [register_pins [[$mux findITerm X] getNet]]
    if {![llength $registers]} {
        fail "no registers below $root"
    }
    set root_arrival [arrival $root/X]
    set earliest ""
    set latest ""
    foreach register $registers {
        lassign $register name master
        set value [expr {[arrival $name/CLK] - $root_arrival}]
        if {$earliest eq "" || $value < [lindex $earliest 1]} {
            set earliest [list $name $value $master]
        }
        if {$latest eq "" || $value > [lindex $latest 1]} {
            set latest [list $name $value $master]
        }
    }
    set prefix [string toupper [lindex [split $domain _] 0]]
    foreach {position leaf} [list EARLY $earliest LATE $latest] {
        lassign $leaf name value master
        lappend lines "`define ${prefix}_${position}_LEAF \\[plain $name] .CLK"
        lappend lines "`define ${prefix}_${position}_NAME \"[plain $name]/CLK\""
        lappend lines "`define ${prefix}_${position}_DELAY [format %.3f $value]"
        puts [format "%-8s %-5s leaf %-60s %-26s %.3f ns after the root" $domain $position $name $master $value]
    }
    puts [format "%-8s %d register clock pins below %s" $domain [llength $registers] $root]
}

# ==============================================================================
# Gated leaves of the core domain
# ==============================================================================

# Register and SRAM clock pins behind the clock gates, found by walking from
# each gate's output. The earliest and latest gated registers, the latest
# register behind a target table gate on another enable than the latest
# gated register, and the latest SRAM clock pin behind a port gate are
# written with the gate, original or copy, that drives them.
set core_root [dict get $clock_roots core_clk]
set gates [clock_gates [[[$block findInst $core_root] findITerm X] getNet]]
if {![llength $gates]} {
    fail "no clock gates below $core_root"
}

# A gate whose enable is constant low passes no clock with scan_en low, so
# its pins have no arrival here and are left out.
proc gated_leaf {gate name master pin} {
    set value [get_property [get_pins $name/$pin] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        incr ::closed_pins
        return {}
    }
    set enable [[$gate findITerm GATE] getNet]
    return [list [list $name [expr {$value - $::root_arrival}] $master $pin [$gate getName] [$enable getName]]]
}

set root_arrival [arrival $core_root/X]
set closed_pins 0
set gated {}
set gated_macros {}
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    foreach register [register_pins $output] {
        lappend gated {*}[gated_leaf $gate {*}$register CLK]
    }
    foreach macro [macro_pins $output] {
        lappend gated_macros {*}[gated_leaf $gate {*}$macro]
    }
}
if {![llength $gated]} {
    fail "no registers behind the clock gates below $core_root"
}

# Latest of the leaves whose gate matches a pattern, on another enable net
# than the one given
proc latest {leaves pattern {other_enable ""}} {
    set found {}
    foreach leaf $leaves {
        if {[regexp $pattern [plain [lindex $leaf 4]]] && [lindex $leaf 5] ne $other_enable} {
            lappend found $leaf
        }
    }
    return [lindex [lsort -real -index 1 $found] end]
}

set sorted [lsort -real -index 1 $gated]
set table_leaf [latest $gated {\.g_table\[[0-9]+\]\.u_gate\.u_cell} [lindex $sorted end 5]]
set sram_leaf [latest $gated_macros {_port[01]_gate\.u_cell}]
if {![llength $table_leaf]} {
    fail "no registers behind a target table gate"
}
if {![llength $sram_leaf]} {
    fail "no SRAM clock pins behind a port gate"
}
foreach {position leaf} [list GATED_EARLY [lindex $sorted 0] GATED_LATE [lindex $sorted end] \
                             TABLE $table_leaf SRAM $sram_leaf] {
    lassign $leaf name value master pin gate enable
    lappend lines "`define CORE_${position}_LEAF \\[plain $name] .$pin"
    lappend lines "`define CORE_${position}_NAME \"[plain $name]/$pin\""
    lappend lines "`define CORE_${position}_DELAY [format %.3f $value]"
    lappend lines "`define CORE_${position}_GATE \\[plain $gate] "
    lappend lines "`define CORE_${position}_GATE_NAME \"[plain $gate]\""
    lappend lines "`define CORE_${position}_ENABLE_NAME \"[plain $enable]\""
    puts [format "core_clk %-11s leaf %-60s %-26s %.3f ns after the root, behind %s" $position $name/$pin $master \
        $value $gate]
}
puts [format "core_clk %d clock gates, %d register and %d SRAM clock pins behind them, %d more without arrival" \
    [llength $gates] [llength $gated] [llength $gated_macros] $closed_pins]

# First stage of each controller's scan_en synchronizer, whose sampling edge
# sets the launch slot
foreach {prefix controller} {CORE u_clk_core TS u_clk_ts} {
    set net [$block findNet $controller.u_scan_en_sync.stage1]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        fail "no synchronizer stage in $controller"
    }
    set name [[[$net getFirstOutput] getInst] getName]
    lappend lines "`define ${prefix}_SYNC_FLOP \\[plain $name] "
    lappend lines "`define ${prefix}_SYNC_NAME \"[plain $name]\""
    puts [format "%-8s synchronizer stage %s" $controller $name]
}

file mkdir [file dirname $leaves_file]
set channel [open $leaves_file w]
puts $channel "// Generated by scripts/write_sdf.tcl from $def_file, corner $corner"
puts $channel [join $lines \n]
close $channel
puts "write_sdf: leaves to $leaves_file"
