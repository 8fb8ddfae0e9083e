# ------------------------------------------------------------------------------
# port_slack_compare.tcl : port slacks, mode SDC against hand-off SDC
# ------------------------------------------------------------------------------
#
# openroad -no_splash -exit scripts/port_slack_compare.tcl, from the project root.
# Environment: COMPARE_HANDOFF (folder with the hand-off SDC, MODE.sdc for
# sessions of both corners and MODE_CORNER.sdc for sessions of one corner),
# COMPARE_OUT (work folder, report in COMPARE_OUT/ports.rpt),
# COMPARE_DEF and COMPARE_SPEF_DIR (default: the routed block), COMPARE_MODES
# (default all three), COMPARE_SESSIONS (corner: one corner in each timer
# session, as sign-off times; both: both corners in one), COMPARE_JOBS (timer
# sessions at once, default 3).
# Exits 1 where a port's worst setup or hold slack differs by more than
# COMPARE_TOLERANCE ns (default 0.001).

source flow/settings

proc fail {message} {
    puts "PORT SLACK COMPARE FAIL: $message"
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

set modes    [setting COMPARE_MODES "func shift capture"]
set corners  [list $slow_corner $fast_corner]
set def_file [setting COMPARE_DEF build/flow/final/$design_top.def]
set spef_dir [setting COMPARE_SPEF_DIR build/flow/final]

# ==============================================================================
# One session: a mode, a corner and one SDC
# ==============================================================================

# A session loads the layout at one corner, as sign-off does, so that the mode
# SDC picks its reference pins at that corner alone; with COMPARE_SESSIONS=both
# it loads both corners, as a multi-corner run does.
if {[info exists ::env(COMPARE_SESSION)]} {
    lassign $::env(COMPARE_SESSION) session_corners sdc_file result
    set libraries [dict create $slow_corner $slow_lib $fast_corner $fast_lib]
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    if {[llength $session_corners] > 1} {
        define_corners {*}$session_corners
        foreach corner $session_corners {
            read_liberty -corner $corner [dict get $libraries $corner]
            read_liberty -corner $corner $sram_lib
        }
    } else {
        read_liberty [dict get $libraries $session_corners]
        read_liberty $sram_lib
    }
    read_def $def_file
    foreach corner $session_corners {
        if {[llength $session_corners] > 1} {
            read_spef -corner $corner $spef_dir/$corner.spef
        } else {
            read_spef $spef_dir/$corner.spef
        }
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file

    # Worst slack of the paths that start or end at a data port; a clock
    # port gives the worst slack of every path its clock reaches.
    set clock_ports [lsort -unique [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
    proc worst_slack {port side corner} {
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set corner_option [expr {[llength $::session_corners] > 1 ? [list -corner $corner] : {}}]
        set slacks [lmap end [find_timing_paths $option $port -path_delay $side -group_path_count 1 {*}$corner_option] {
            expr {[$end slack] * 1e9}
        }]
        if {![llength $slacks]} {
            return INF
        }
        return [format %.6f [tcl::mathfunc::min {*}$slacks]]
    }

    set lines {}
    set ports [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]]
    foreach corner $session_corners {
        foreach port $ports {
            set name [get_full_name $port]
            if {$name in $clock_ports} {
                set slacks [list clock [get_property $port slack_max] [get_property $port slack_min]]
            } else {
                set slacks [list [get_property $port direction] \
                                [worst_slack $port max $corner] [worst_slack $port min $corner]]
            }
            lappend lines [join [list $corner $name {*}$slacks] \t]
        }
    }
    set stream [open $result.new w]
    puts $stream [join $lines \n]
    close $stream
    file rename -force $result.new $result
    exit 0
}

# ==============================================================================
# Sessions
# ==============================================================================

set handoff   [setting COMPARE_HANDOFF]
set out       [setting COMPARE_OUT]
set jobs      [setting COMPARE_JOBS 3]
set tolerance [setting COMPARE_TOLERANCE 0.001]
set grouping  [setting COMPARE_SESSIONS corner]
if {$grouping ni {corner both}} {
    fail "COMPARE_SESSIONS is corner or both, not $grouping"
}

foreach file [list $def_file {*}[lmap corner $corners { file join $spef_dir $corner.spef }]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
# Hand-off file of a mode for a session of the given corners
proc handoff_file {mode session_corners} {
    if {[llength $session_corners] > 1} {
        return [file join $::handoff $mode.sdc]
    }
    return [file join $::handoff ${mode}_$session_corners.sdc]
}

set session_groups [expr {$grouping eq "both" ? [list $corners] : $corners}]
foreach mode $modes {
    set files [list constraints/$mode.sdc]
    foreach group $session_groups {
        lappend files [handoff_file $mode $group]
    }
    foreach file $files {
        if {![file readable $file]} {
            fail "cannot read $file"
        }
    }
}
file mkdir $out

foreach stale [glob -nocomplain [file join $out *.tsv]] {
    file delete $stale
}
set sessions {}
foreach mode $modes {
    foreach group $session_groups {
        set name [expr {$grouping eq "both" ? $mode : "$mode.$group"}]
        foreach {side sdc_file} [list project constraints/$mode.sdc handoff [handoff_file $mode $group]] {
            lappend sessions [list $group [file normalize $sdc_file] [file join $out $name.$side.tsv]]
        }
    }
}

set script [file normalize [info script]]
set failed {}
for {set first 0} {$first < [llength $sessions]} {incr first $jobs} {
    set running {}
    foreach session [lrange $sessions $first [expr {$first + $jobs - 1}]] {
        set log [file rootname [lindex $session 2]].log
        set ::env(COMPARE_SESSION) $session
        lappend running [list $session \
            [open "|openroad -no_splash -exit [list $script] > [list $log] 2>@1" w]]
    }
    unset ::env(COMPARE_SESSION)
    foreach item $running {
        lassign $item session channel
        if {[catch {close $channel}]} {
            lappend failed "[lindex $session 2] ([file rootname [lindex $session 2]].log)"
        }
    }
}
foreach session $sessions {
    if {![file readable [lindex $session 2]]} {
        lappend failed "[lindex $session 2] was not written"
    }
}
if {[llength $failed]} {
    fail "sessions failed: [join [lsort -unique $failed] {, }]"
}

# ==============================================================================
# Comparison
# ==============================================================================

# corner -> port -> {direction setup hold}, from every result of the mode
proc read_slacks {mode side} {
    set found {}
    foreach file [glob -nocomplain [file join $::out $mode.*$side.tsv]] {
        set stream [open $file]
        foreach line [split [string trim [read $stream]] \n] {
            lassign [split $line \t] corner port direction setup hold
            dict set found $corner $port [list $direction $setup $hold]
        }
        close $stream
    }
    return $found
}

# Difference of two slacks in ns; INF only matches INF
proc difference {first second} {
    if {$first eq "INF" || $second eq "INF"} {
        return [expr {$first eq $second ? 0.0 : "Inf"}]
    }
    return [expr {abs($first - $second)}]
}

proc worst {values} {
    set numbers [lsearch -all -inline -not -exact $values INF]
    if {![llength $numbers]} {
        return INF
    }
    return [format %.3f [tcl::mathfunc::min {*}$numbers]]
}

set rows    {}
set summary {}
set misses  {}
foreach mode $modes {
    set project_corners [read_slacks $mode project]
    set other_corners   [read_slacks $mode handoff]
    foreach corner $corners {
        if {![dict exists $project_corners $corner] || ![dict exists $other_corners $corner]} {
            fail "$mode $corner: no slacks were written"
        }
        set project [dict get $project_corners $corner]
        set other   [dict get $other_corners $corner]
        if {[lsort [dict keys $project]] ne [lsort [dict keys $other]]} {
            fail "$mode $corner: the two sessions list different ports"
        }
        set largest 0.0
        set largest_port -
        set columns {{} {} {} {}}
        dict for {port values} $project {
            lassign $values direction setup hold
            lassign [dict get $other $port] - other_setup other_hold
            set gap [tcl::mathfunc::max [difference $setup $other_setup] [difference $hold $other_hold]]
            set gap_text Inf
            if {$gap != Inf} {
                set gap_text [format %.6f $gap]
            }
            lappend rows [format "%-8s %-13s %-24s %-6s %12s %12s %12s %12s %9s" $mode $corner $port $direction \
                              $setup $other_setup $hold $other_hold $gap_text]
            if {$gap > $largest} {
                set largest $gap
                set largest_port $port
            }
            if {$gap > $tolerance} {
                lappend misses "$mode $corner $port: setup $setup against $other_setup, hold $hold against $other_hold"
            }
            if {$direction eq "clock"} {
                continue
            }
            foreach index {0 1 2 3} value [list $setup $other_setup $hold $other_hold] {
                lset columns $index [list {*}[lindex $columns $index] $value]
            }
        }
        set largest_text Inf
        if {$largest != Inf} {
            set largest_text [format %.6f $largest]
        }
        lappend summary [format "%-8s %-13s %6d %10s %10s %10s %10s %11s  %s" $mode $corner [dict size $project] \
                             {*}[lmap column $columns { worst $column }] $largest_text $largest_port]
    }
}

set header [format "%-8s %-13s %6s %10s %10s %10s %10s %11s  %s" mode corner ports \
                setup setup hold hold "largest" "at port"]
set subheader [format "%-8s %-13s %6s %10s %10s %10s %10s %11s" "" "" "" project handoff project handoff "gap (ns)"]
set table [join [list $header $subheader {*}$summary] \n]

set stream [open [file join $out ports.rpt] w]
puts $stream "Port slacks in ns, mode SDC (project) against $handoff (handoff)"
puts $stream "layout $def_file, parasitics $spef_dir, sessions by $grouping, tolerance $tolerance ns"
puts $stream ""
puts $stream $table
puts $stream ""
puts $stream [format "%-8s %-13s %-24s %-6s %12s %12s %12s %12s %9s" mode corner port dir \
                  "setup proj" "setup hand" "hold proj" "hold hand" gap]
puts $stream [join $rows \n]
close $stream

puts $table
if {[llength $misses]} {
    puts "[llength $misses] ports differ by more than $tolerance ns, the first 20:"
    puts [join [lrange $misses 0 19] \n]
    fail "[llength $misses] port slacks differ by more than $tolerance ns"
}
puts "PORT SLACK COMPARE PASS: [llength $rows] port slacks within $tolerance ns"
