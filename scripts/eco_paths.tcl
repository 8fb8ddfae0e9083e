# ------------------------------------------------------------------------------
# eco_paths.tcl : worst paths through the ECO's new logic
# ------------------------------------------------------------------------------
#
# openroad -no_splash -exit scripts/eco_paths.tcl, from the project root.
# Environment: PATHS_DEF, PATHS_SPEF_DIR, PATHS_REPORT, PATHS_CELLS (the
# ECO's new cells), PATHS_NETS (a file of the nets that the ECO touched, for
# paths through them; optional) and PATHS_MODES (default func). Setup is read at the slow
# corner and hold at the fast one, in each mode, with the extracted wires.
# Exits 1 where no new cell or no path through one is found.

source flow/settings

foreach name {PATHS_DEF PATHS_SPEF_DIR PATHS_REPORT PATHS_CELLS} {
    if {![info exists ::env($name)]} {
        puts "ECO PATHS FAIL: $name is not set"
        exit 1
    }
}

# ==============================================================================
# One session a corner
# ==============================================================================

set modes [expr {[info exists ::env(PATHS_MODES)] ? $::env(PATHS_MODES) : "func"}]

if {![info exists ::env(PATHS_CORNER)]} {
    set parts {}
    foreach mode $modes {
        foreach corner [list $slow_corner $fast_corner] {
            set part [file rootname $::env(PATHS_REPORT)].$mode.$corner.rpt
            file delete $part
            set ::env(PATHS_CORNER) $corner
            set ::env(PATHS_MODE) $mode
            if {[catch {exec openroad -no_splash -threads 4 -exit [info script] >& [file rootname $part].log}] ||
                ![file readable $part]} {
                puts "ECO PATHS FAIL: no report in $mode at $corner, see [file rootname $part].log"
                exit 1
            }
            lappend parts [exec cat $part]
        }
    }
    set channel [open $::env(PATHS_REPORT) w]
    puts $channel [join $parts \n]
    close $channel
    puts [exec cat $::env(PATHS_REPORT)]
    exit 0
}

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set cell_lib [expr {$corner eq $slow_corner ? $slow_lib : $fast_lib}]
set path_delay [expr {$corner eq $slow_corner ? "max" : "min"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $sram_lib
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF_DIR)/$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# ==============================================================================
# Paths through the new cells
# ==============================================================================

set new_cells [get_cells -quiet $::env(PATHS_CELLS)]
if {[llength $new_cells] != [llength $::env(PATHS_CELLS)]} {
    puts "ECO PATHS FAIL: [llength $new_cells] of the cells [join $::env(PATHS_CELLS)] in $::env(PATHS_DEF)"
    exit 1
}
set new_pins [get_pins -of_objects $new_cells]

set paths [find_timing_paths -path_delay $path_delay -through $new_pins -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    puts "ECO PATHS FAIL: no timed path through the new cells in $mode at $corner"
    exit 1
}

set part [file rootname $::env(PATHS_REPORT)].$mode.$corner.rpt
set channel [open $part w]
puts $channel [format "ECO paths, %s, %s at %s: worst slack %.3f ns through %d new cells" \
    $mode [expr {$path_delay eq "max" ? "setup" : "hold"}] $corner [get_property [lindex $paths 0] slack] \
    [llength $new_cells]]

# Worst path through each cell, with its end
foreach cell $new_cells {
    set through [find_timing_paths -path_delay $path_delay -through [get_pins -of_objects $cell] \
        -group_path_count 1 -sort_by_slack]
    if {![llength $through]} {
        puts $channel [format "  %-24s no timed path" [get_full_name $cell]]
        continue
    }
    set path [lindex $through 0]
    puts $channel [format "  %-24s %8.3f ns  %s -> %s" [get_full_name $cell] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst path through each touched net
if {[info exists ::env(PATHS_NETS)]} {
    set names [split [string trim [exec cat $::env(PATHS_NETS)]] \n]
    puts $channel [format "  through the %d touched nets:" [llength $names]]
    foreach name $names {
        set net [get_nets -quiet $name]
        if {![llength $net]} {
            puts "ECO PATHS FAIL: no net $name in $::env(PATHS_DEF)"
            exit 1
        }
        set through [find_timing_paths -path_delay $path_delay -through $net -group_path_count 1 -sort_by_slack]
        if {![llength $through]} {
            puts $channel [format "  %-32s no timed path" $name]
            continue
        }
        set path [lindex $through 0]
        puts $channel [format "  %-32s %8.3f ns  %s -> %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $channel
report_checks -path_delay $path_delay -through $new_pins -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $part
