# ------------------------------------------------------------------------------
# place_reports.tcl : timing, SRAM read loads and area after placement
# ------------------------------------------------------------------------------

set summary [open $out/summary.rpt w]

# Setup slack per clock against 5% of its period
puts $summary [format "%-10s %9s %9s %9s %7s" clock period_ns wns_ns goal_ns met]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set paths [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set goal [expr {-0.05 * $period}]
    puts $summary [format "%-10s %9.2f %9.3f %9.2f %7s" $name $period $slack $goal [expr {$slack >= $goal ? "yes" : "no"}]]
}
puts $summary "total negative slack [format %.2f [total_negative_slack -max]] ns"
puts $summary ""

# Read data loads against dout's 27.6 fF
set worst_load 0.0
set over 0
set loads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        set load [expr {1000.0 * [get_property [get_nets [$net getName]] capacitance]}]
        lappend loads [list [$inst getName]/[[$iterm getMTerm] getName] $load]
        set worst_load [expr {max($worst_load, $load)}]
        if {$load > 27.6} {
            incr over
        }
    }
}
puts $summary "SRAM read pins [llength $loads], worst load [format %.1f $worst_load] fF, [expr {$over}] over 27.6 fF"
set channel [open $out/sram_read_loads.rpt w]
foreach entry [lsort -real -decreasing -index 1 $loads] {
    puts $channel [format "%-50s %6.1f fF" {*}$entry]
}
close $channel

# Scan enable
puts $summary "scan enable: $scan_enable_loads SCE pins, largest fanout of its tree $scan_enable_worst"

# Area
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
}
puts $summary "cells [format %d $cells], cell area [format %.0f $cell_area] um2 (no SRAMs or taps)"
close $summary
puts [exec cat $out/summary.rpt]

# Failing endpoints, worst first, and the worst paths of each clock in full,
# for the owners of the RTL
with_output_to_variable paths_text {
    report_checks -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -format end
}
set channel [open $out/failing_paths.rpt w]
puts $channel $paths_text
close $channel
with_output_to_variable paths_text {
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew}
}
set channel [open $out/worst_paths.rpt w]
puts $channel $paths_text
close $channel
