# ------------------------------------------------------------------------------
# clock_budget.tcl : insertion delay of a clock, stage by stage
# ------------------------------------------------------------------------------
#
# openroad -exit scripts/clock_budget.tcl
# Environment: BUDGET_DEF, BUDGET_SPEF, BUDGET_MODE, BUDGET_CORNER,
# BUDGET_CLOCK, BUDGET_REPORT.

source flow/settings
set mode   $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set clock  $::env(BUDGET_CLOCK)

# ==============================================================================
# Views, layout and constraints
# ==============================================================================

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {$corner eq $slow_corner} {
    read_liberty $slow_lib
} elseif {$corner eq $fast_corner} {
    read_liberty $fast_lib
} else {
    error "clock_budget: unknown corner $corner"
}
read_liberty $sram_lib
read_def $::env(BUDGET_DEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $rc_file
read_spef $::env(BUDGET_SPEF)

# ==============================================================================
# Sinks
# ==============================================================================

# Register clock pins of the tree, macros and the controller's own
# registers aside
set controller_cells {}
if {[dict exists $clock_port_cells $clock]} {
    set controller_cells [dict get $clock_port_cells $clock]
}
set sinks {}
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
        continue
    }
    set skip 0
    foreach pattern $controller_cells {
        if {[string match $pattern [get_full_name $cell]]} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        continue
    }
    lappend sinks [list [get_full_name $pin] $arrival]
}
if {![llength $sinks]} {
    error "clock_budget: no sinks of $clock"
}
set sinks [lsort -real -index 1 $sinks]
set earliest [lindex $sinks 0]
set latest [lindex $sinks end]

# The latest sink behind a clock gate, whose gate stands in the tree in place
# of a leaf buffer
proc behind_gate {pin_name} {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match *sdlclkp* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}
set latest_gated {}
for {set index [expr {[llength $sinks] - 1}]} {$index >= 0} {incr index -1} {
    if {[behind_gate [lindex $sinks $index 0]]} {
        set latest_gated [lindex $sinks $index]
        break
    }
}

set block [ord::get_db_block]

proc location {pin_name} {
    if {[llength [get_ports -quiet $pin_name]]} {
        set bterm [$::block findBTerm $pin_name]
        lassign [$bterm getFirstPinLocation] found x y
    } else {
        set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
        lassign [$iterm getAvgXY] found x y
    }
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Pins from the port to the sink, following each pin's driver back
proc clock_path {sink_name} {
    set path [list $sink_name]
    set pin [get_pins $sink_name]
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            break
        }
        set driver {}
        foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set driver $candidate
        }
        if {$driver eq ""} {
            set port [get_ports -quiet -of_objects $net -filter "direction == input"]
            if {[llength $port]} {
                set path [linsert $path 0 [get_full_name $port]]
            }
            break
        }
        set path [linsert $path 0 [get_full_name $driver]]
        set cell [get_cells -of_objects $driver]
        set inputs {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set arrival [get_property $input arrival_max_rise]
            if {$arrival ne "" && $arrival < 1e6 && [sta::is_clock $input]} {
                lappend inputs [list $input $arrival]
            }
        }
        if {![llength $inputs]} {
            break
        }
        set pin [lindex [lsort -real -index 1 $inputs] end 0]
        set path [linsert $path 0 [get_full_name $pin]]
    }
    return $path
}

proc arrival {name} {
    if {[llength [get_ports -quiet $name]]} {
        return 0.0
    }
    return [get_property [get_pins $name] arrival_max_rise]
}

proc master_of {name} {
    if {[llength [get_ports -quiet $name]]} {
        return port
    }
    return [get_property [get_cells -of_objects [get_pins $name]] ref_name]
}

# ==============================================================================
# Report
# ==============================================================================

set lines {}
lappend lines "clock $clock, mode $mode, corner $corner, [llength $sinks] sinks, extracted wires"
lappend lines "layout $::env(BUDGET_DEF)"
set reported [list "latest sink" $latest "earliest sink" $earliest]
if {[llength $latest_gated]} {
    lappend reported "latest gated sink" $latest_gated
}
foreach {title sink} $reported {
    lassign $sink sink_name sink_arrival
    set path [clock_path $sink_name]
    lassign [location [lindex $path 0]] start_x start_y
    lassign [location $sink_name] end_x end_y
    lappend lines ""
    lappend lines [format "%s %s at %.3f ns, %.0f um from the port (%.0f in x, %.0f in y)" $title $sink_name $sink_arrival \
        [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}] [expr {abs($end_x - $start_x)}] [expr {abs($end_y - $start_y)}]]
    lappend lines [format "  %-44s %-30s %7s %7s %7s %8s" stage cell wire cell arrival "distance"]
    set previous_x $start_x
    set previous_y $start_y
    set previous_arrival 0.0
    set wire_total 0.0
    set cell_total 0.0
    for {set index 1} {$index < [llength $path]} {incr index 2} {
        set input [lindex $path $index]
        set output [lindex $path [expr {$index + 1}]]
        set wire [expr {[arrival $input] - $previous_arrival}]
        if {$output eq ""} {
            set cell_delay 0.0
            set at [arrival $input]
        } else {
            set cell_delay [expr {[arrival $output] - [arrival $input]}]
            set at [arrival $output]
        }
        lassign [location $input] x y
        set distance [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        lappend lines [format "  %-44s %-30s %7.3f %7.3f %7.3f %8.0f" $input [master_of $input] $wire $cell_delay $at $distance]
        set wire_total [expr {$wire_total + $wire}]
        set cell_total [expr {$cell_total + $cell_delay}]
        set previous_x $x
        set previous_y $y
        set previous_arrival $at
    }
    lappend lines [format "  %-44s %-30s %7.3f %7.3f %7.3f" total "" $wire_total $cell_total $sink_arrival]
}

set report [join $lines \n]
puts $report
set out [open $::env(BUDGET_REPORT) w]
puts $out $report
close $out
