# ------------------------------------------------------------------------------
# setup.tcl : read the kit, the design and the constraints
# ------------------------------------------------------------------------------
#
# Environment: FLOW_SDC (one or more files), and either FLOW_NETLIST (a netlist from synthesis) or
# FLOW_DB (the database of an earlier stage).

source flow/settings

# Kit and macro views
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib

# Design
if {[info exists ::env(FLOW_DB)]} {
    read_db $::env(FLOW_DB)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design $design_top
}

# Constraints: a name or pattern that matches nothing stops the flow
proc read_constraints {file} {
    set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::unmatched {}
    foreach command $getters {
        rename $command ::flow_$command
        proc $command {args} [string map [list COMMAND $command] {
            set result [::flow_COMMAND {*}$args]
            if {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args} {
                return $result
            }
            set flags [lsearch -all -inline -glob $args -*]
            foreach pattern [concat {*}[lsearch -all -inline -not -glob $args -*]] {
                if {![llength [::flow_COMMAND -quiet {*}$flags $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
            return $result
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach command $getters {
        rename $command ""
        rename ::flow_$command $command
    }
    if {$failed} {
        error $message
    }
    if {[llength $::unmatched]} {
        error "constraints: [llength $::unmatched] names match nothing: [join [lrange $::unmatched 0 9] {, }]"
    }
}

# Constraints and wire values
foreach file $::env(FLOW_SDC) {
    read_constraints $file
}
source $rc_file
set_dont_use $dont_use
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal [join $signal_layers -]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

proc save_stage {name} {
    set out $::env(FLOW_OUT)
    write_db $out/$name.odb
    write_def $out/$name.def
}
