# ------------------------------------------------------------------------------
# gray_skew.tcl : tick count arrival spread at its synchronizer
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit scripts/gray_skew.tcl, from the project root.
# Environment: GRAY_DEF (placed or routed layout), GRAY_SPEF_DIR (optional,
# CORNER.spef for both corners), GRAY_SDC (default constraints/func.sdc),
# GRAY_IDEAL_CLOCKS (1 for a layout without a clock tree), GRAY_REPORT.

proc fail {message} {
    puts "GRAY SKEW FAIL: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

set def_file   [setting GRAY_DEF]
set sdc_file   [setting GRAY_SDC constraints/func.sdc]
set spef_dir   [setting GRAY_SPEF_DIR none]
set ideal      [setting GRAY_IDEAL_CLOCKS 0]
set report     [setting GRAY_REPORT build/gray_skew.rpt]

foreach file [list $def_file $sdc_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# ==============================================================================
# Kit, corners and layout
# ==============================================================================

set kit        $::env(PDK_ROOT)/sky130A/libs.ref
set sram       sky130_sram_2kbyte_1rw1r_32x512_8
set corners    {ss_100C_1v60 ff_n40C_1v95}
set platform   $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/$sram.lef

# The SRAM has a typical view only, which serves both corners.
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

read_def $def_file

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
}
if {$unplaced} {
    fail "$unplaced instances of $def_file are not placed"
}

# ==============================================================================
# Constraints and parasitics
# ==============================================================================

set ::clock_tree_built [expr {$ideal ? 0 : 1}]
read_sdc $sdc_file

# The tick paths carry a maximum delay and no hold check. Both are taken off
# here so that the first stages' own setup and hold times can be read.
set tick_launch  [get_cells u_tod.tick_gray*]
set tick_capture [get_cells u_timebase.g_tick_sync*.u_sync.stage1*]
unset_path_exceptions -setup -from $tick_launch -to $tick_capture
unset_path_exceptions -hold  -from $tick_launch -to $tick_capture

if {$spef_dir ne "none"} {
    foreach corner $corners {
        set spef $spef_dir/$corner.spef
        if {![file readable $spef]} {
            fail "cannot read $spef"
        }
        read_spef -corner $corner $spef
    }
    set wires "extracted ($spef_dir)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# ==============================================================================
# Arrivals
# ==============================================================================

# {corner min|max} -> time in ns of the paths at a pin that start at a rising
# edge of the named clock, relative to that edge
proc arrivals {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> corner name]} {
                    continue
                }
                if {$name ne $clock} {
                    continue
                }
                set time [expr {[$path arrival] * 1e9}]
                set key [list $corner $side]
                if {![dict exists $found $key]} {
                    dict set found $key $time
                } elseif {$side eq "max"} {
                    dict set found $key [expr {max($time, [dict get $found $key])}]
                } else {
                    dict set found $key [expr {min($time, [dict get $found $key])}]
                }
            }
            $paths finish
        }
    }
    return $found
}

proc margin {pin corner side} {
    set ends [find_timing_paths -to $pin -path_delay $side -corner $corner]
    if {![llength $ends]} {
        return ""
    }
    return [expr {[[lindex $ends 0] margin] * 1e9}]
}

# Clock tree pins from the clock's source to the register clock pin that
# starts the latest path to the pin
proc clock_route {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set route {}
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next] && ![llength $route]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> name] || $name ne $clock} {
                continue
            }
            foreach step [lreverse [$path pins]] {
                lappend route $step
                if {[get_property $step is_register_clock]} {
                    break
                }
            }
        }
        $paths finish
    }
    return $route
}

# Deepest pin that two routes from one source share
proc branch_point {first second} {
    set shared ""
    foreach a $first b $second {
        if {$a ne $b} {
            break
        }
        set shared $a
    }
    return $shared
}

# Late less early arrival at a shared pin: the same wire and cells for both
# bits, so it is pessimism and comes off the spread.
proc shared_pessimism {pin clock corner} {
    if {$pin eq ""} {
        return 0.0
    }
    set key [list $pin $clock $corner]
    if {![dict exists $::pessimism $key]} {
        set times [arrivals $pin $clock]
        if {![dict exists $times [list $corner max]] || ![dict exists $times [list $corner min]]} {
            fail "no arrival of $clock at [get_full_name $pin] at $corner"
        }
        dict set ::pessimism $key [expr {[dict get $times [list $corner max]] - [dict get $times [list $corner min]]}]
    }
    return [dict get $::pessimism $key]
}
set pessimism {}

sta::find_timing_cmd 1

set core_period [get_property [get_clocks core_clk] period]
set ts_period   [get_property [get_clocks ts_clk] period]

# The bound is one core period less one ts period: with a larger spread two
# samples 12.8 ns apart can see no tick, or three. The setup uncertainty of
# both clocks, 3% of each period as in the constraints, stands for their
# jitter.
set bound  [expr {$core_period - $ts_period}]
set jitter [expr {0.03 * ($core_period + $ts_period)}]

set rows {}
set summary {}
set worst 0.0
set failed {}
foreach corner $corners {
    set late  {}
    set early {}
    set launch_routes {}
    set capture_routes {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set cell [get_cells -quiet "u_timebase.g_tick_sync?$bit?.u_sync.stage1*"]
        if {[llength $cell] != 1} {
            fail "bit $bit: [llength $cell] first-stage registers found"
        }
        set data  [get_pins -of_objects $cell -filter "direction == input && name == D"]
        set clock [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
        if {[llength $data] != 1 || [llength $clock] != 1} {
            fail "bit $bit: no D and CLK pins on [get_full_name $cell]"
        }

        # An ideal clock reaches every register at its edge, and its tree
        # adds no pessimism to take off.
        set data_times [arrivals $data ts_clk]
        if {$ideal} {
            set clock_times [dict create [list $corner min] 0.0 [list $corner max] 0.0]
            set launch_route  {}
            set capture_route {}
        } else {
            set clock_times   [arrivals $clock core_clk]
            set launch_route  [clock_route $data ts_clk]
            set capture_route [clock_route $clock core_clk]
            if {![llength $launch_route] || ![llength $capture_route]} {
                fail "bit $bit: no clock tree path to [get_full_name $cell]"
            }
        }
        foreach what {data clock} times [list $data_times $clock_times] {
            foreach side {min max} {
                if {![dict exists $times [list $corner $side]]} {
                    fail "bit $bit: no $side arrival of the $what pin at $corner"
                }
            }
        }
        set setup [margin $data $corner max]
        set hold  [margin $data $corner min]
        if {$setup eq "" || $hold eq ""} {
            fail "bit $bit: no setup or hold check at $corner"
        }

        # The sampled bit changes for a core edge between these two times,
        # counted on the core clock's source.
        lappend late  [expr {[dict get $data_times [list $corner max]] - [dict get $clock_times [list $corner min]] + $setup}]
        lappend early [expr {[dict get $data_times [list $corner min]] - [dict get $clock_times [list $corner max]] - $hold}]
        lappend launch_routes $launch_route
        lappend capture_routes $capture_route
        lappend rows [format "%-14s %4d %9.3f %9.3f %9.3f %9.3f" $corner $bit \
            [dict get $data_times [list $corner max]] [dict get $clock_times [list $corner min]] \
            [lindex $early end] [lindex $late end]]
    }

    # Worst pair: one bit as late as it can be against another as early,
    # with the parts of the two clock trees that they share taken once.
    set spread -1e9
    set pair {}
    for {set one 0} {$one < 32} {incr one} {
        for {set other 0} {$other < 32} {incr other} {
            set launch_shared  [branch_point [lindex $launch_routes $one] [lindex $launch_routes $other]]
            set capture_shared [branch_point [lindex $capture_routes $one] [lindex $capture_routes $other]]
            set value [expr {[lindex $late $one] - [lindex $early $other] \
                - [shared_pessimism $launch_shared ts_clk $corner] \
                - [shared_pessimism $capture_shared core_clk $corner]}]
            if {$value > $spread} {
                set spread $value
                set pair [list $one $other]
            }
        }
    }
    set spread [expr {$spread + $jitter}]
    set worst [expr {max($worst, $spread)}]
    lappend summary [format "%-14s %9.3f %9.3f %5d %5d %9.3f" $corner [expr {$spread - $jitter}] $jitter {*}$pair $spread]
    if {$spread >= $bound} {
        lappend failed $corner
    }
}

# ==============================================================================
# Report
# ==============================================================================

file mkdir [file dirname $report]
set out [open $report w]
puts $out "layout     $def_file"
puts $out "sdc        $sdc_file"
puts $out "wires      $wires"
puts $out "clocks     [expr {$ideal ? {ideal: no clock skew counted} : {propagated}}]"
puts $out "bound      [format %.3f $bound] ns (core_clk period less ts_clk period)"
puts $out ""
puts $out "corner        window_ns jitter_ns  late early spread_ns"
puts $out [join $summary \n]
puts $out ""
puts $out "corner          bit   data_ns  clock_ns  early_ns   late_ns"
puts $out [join $rows \n]
close $out
puts [join $summary \n]

if {[llength $failed]} {
    fail "spread [format %.3f $worst] ns at [join $failed {, }] is not under [format %.3f $bound] ns; see $report"
}
puts "GRAY SKEW PASS: spread [format %.3f $worst] ns, under [format %.3f $bound] ns at every corner; see $report"
exit 0
