# ------------------------------------------------------------------------------
# eco_paths.tcl : worst paths through the ECO's new logic
# ------------------------------------------------------------------------------
#
# openroad -no_splash -exit scripts/eco_paths.tcl, from the project root.
# Environment: PATHS_DEF, PATHS_SPEF_DIR, PATHS_REPORT. Setup is read at the
# slow corner and hold at the fast one, in func, with the extracted wires.
# Exits 1 where no new cell or no path through one is found.

source flow/settings

foreach name {PATHS_DEF PATHS_SPEF_DIR PATHS_REPORT} {
    if {![info exists ::env($name)]} {
        puts "ECO PATHS FAIL: $name is not set"
        exit 1
    }
}

# ==============================================================================
# One session a corner
# ==============================================================================

if {![info exists ::env(PATHS_CORNER)]} {
    set parts {}
    foreach corner [list $slow_corner $fast_corner] {
        set part [file rootname $::env(PATHS_REPORT)].$corner.rpt
        file delete $part
        set ::env(PATHS_CORNER) $corner
        if {[catch {exec openroad -no_splash -threads 4 -exit [info script] >& [file rootname $part].log}] ||
            ![file readable $part]} {
            puts "ECO PATHS FAIL: no report at $corner, see [file rootname $part].log"
            exit 1
        }
        lappend parts [exec cat $part]
    }
    set channel [open $::env(PATHS_REPORT) w]
    puts $channel [join $parts \n]
    close $channel
    puts [exec cat $::env(PATHS_REPORT)]
    exit 0
}

set corner $::env(PATHS_CORNER)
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
read_sdc constraints/func.sdc

# ==============================================================================
# Paths through the copied gates
# ==============================================================================

set new_pins [get_pins -quiet eco1_g*/*]
if {![llength $new_pins]} {
    puts "ECO PATHS FAIL: no cell eco1_g* in $::env(PATHS_DEF)"
    exit 1
}

set paths [find_timing_paths -path_delay $path_delay -through $new_pins -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    puts "ECO PATHS FAIL: no timed path through the new cells at $corner"
    exit 1
}

set part [file rootname $::env(PATHS_REPORT)].$corner.rpt
set channel [open $part w]
puts $channel [format "ECO paths, func, %s at %s: worst slack %.3f ns through %d new cells" \
    [expr {$path_delay eq "max" ? "setup" : "hold"}] $corner [get_property [lindex $paths 0] slack] \
    [llength [get_cells eco1_g*]]]
close $channel
report_checks -path_delay $path_delay -through $new_pins -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $part
