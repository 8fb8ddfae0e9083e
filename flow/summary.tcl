# ------------------------------------------------------------------------------
# summary.tcl : slack, limits and area after a stage
# ------------------------------------------------------------------------------

proc worst_of {path_delay corner} {
    set paths [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return 0.0
    }
    return [get_property [lindex $paths 0] slack]
}

proc write_summary {path} {
    set channel [open $path w]
    puts $channel [format "%-14s %-6s %9s %10s" corner check wns_ns tns_ns]
    foreach corner [list $::slow_corner $::fast_corner] {
        foreach {check path_delay} {setup max hold min} {
            set wns [worst_of $path_delay $corner]
            set tns [total_negative_slack -corner $corner -$path_delay]
            puts $channel [format "%-14s %-6s %9.3f %10.3f" $corner $check $wns $tns]
        }
    }
    puts $channel ""
    puts $channel "slew violations        [sta::max_slew_violation_count]"
    puts $channel "capacitance violations [sta::max_capacitance_violation_count]"
    puts $channel "fanout violations      [sta::max_fanout_violation_count]"

    set cell_area 0.0
    set cells 0
    set buffers 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match *tapvpwrvgnd* $name] || [string match *__fill_* $name]} {
            continue
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
        if {[string match *__clkbuf_* $name] || [string match *__clkdlybuf* $name]} {
            incr buffers
        }
    }
    puts $channel "cells [format %d $cells], cell area [format %.0f $cell_area] um2 (no SRAMs, taps or fill), clkbuf and clkdlybuf cells $buffers"
    close $channel
    puts [exec cat $path]
}
