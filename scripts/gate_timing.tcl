# ------------------------------------------------------------------------------
# gate_timing.tcl : enable setup and hold at the clock gates
# ------------------------------------------------------------------------------
#
# openroad -no_splash -exit scripts/gate_timing.tcl, from the project root.
# Environment: GATE_DEF, GATE_SPEF_DIR, GATE_REPORT. Setup is read at the slow
# corner and hold at both, in func and capture (shift holds every gate open),
# on the extracted wires, each mode and corner in a session of its own.
# Exits 1 where a slack is below GATE_MARGIN (0 ns unless set) or no gate is
# found.

source flow/settings

foreach name {GATE_DEF GATE_SPEF_DIR GATE_REPORT} {
    if {![info exists ::env($name)]} {
        puts "GATE TIMING FAIL: $name is not set"
        exit 1
    }
}

# ==============================================================================
# One session a mode and corner
# ==============================================================================

if {![info exists ::env(GATE_MODE)]} {
    set lines {}
    set failed 0
    foreach mode {func capture} {
        foreach corner [list $slow_corner $fast_corner] {
            set part [file rootname $::env(GATE_REPORT)].$mode.$corner
            file delete $part.rpt
            set ::env(GATE_MODE) $mode
            set ::env(GATE_CORNER) $corner
            if {[catch {exec openroad -no_splash -exit [info script] >& $part.log}] || ![file readable $part.rpt]} {
                lappend lines "$mode $corner: no result (see $part.log)"
                set failed 1
                continue
            }
            set channel [open $part.rpt r]
            set text [string trim [read $channel]]
            close $channel
            lappend lines $text
            if {[string match *FAIL* $text]} {
                set failed 1
            }
        }
    }
    set channel [open $::env(GATE_REPORT) w]
    puts $channel [join $lines \n]
    puts $channel [expr {$failed ? "GATE TIMING FAIL" : "GATE TIMING PASS"}]
    close $channel
    puts [join $lines \n]
    exit $failed
}

# ==============================================================================
# Views, layout, constraints and wires
# ==============================================================================

set mode $::env(GATE_MODE)
set corner $::env(GATE_CORNER)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [expr {$corner eq $slow_corner ? $slow_lib : $fast_lib}]
read_liberty $sram_lib
read_def $::env(GATE_DEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $::env(GATE_SPEF_DIR)/$corner.spef

# ==============================================================================
# Worst slack at the enables of the tree's gates
# ==============================================================================

set pins {}
foreach inst [get_cells -hierarchical *] {
    if {[string match $clock_gate_pattern [get_property $inst ref_name]]} {
        lappend pins [get_pins -of_objects $inst -filter "name == GATE"]
    }
}
set margin [expr {[info exists ::env(GATE_MARGIN)] ? $::env(GATE_MARGIN) : 0.0}]
set result "$mode $corner: [llength $pins] gates"
if {![llength $pins]} {
    set result "$result FAIL: no clock gate"
} else {
    foreach {check delay} {setup max hold min} {
        if {$check eq "setup" && $corner ne $slow_corner} {
            continue
        }
        set path [lindex [find_timing_paths -path_delay $delay -to $pins -group_path_count 1] 0]
        if {$path eq ""} {
            set result "$result, $check FAIL: no timed path"
            continue
        }
        set slack [get_property $path slack]
        set pin [get_full_name [get_property $path endpoint]]
        set result [format "%s, %s %.3f ns at %s" $result $check $slack $pin]
        if {$slack < $margin} {
            set result [format "%s FAIL (below %.3f)" $result $margin]
        }
    }
}
set channel [open [file rootname $::env(GATE_REPORT)].$mode.$corner.rpt w]
puts $channel $result
close $channel
