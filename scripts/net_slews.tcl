# ------------------------------------------------------------------------------
# net_slews.tcl : worst pin slew of listed nets at the slow corner
# ------------------------------------------------------------------------------
#
# Environment: SLEW_DEF, SLEW_SPEF (ss), SLEW_NETS (one net a line),
# SLEW_REPORT. Func mode, extracted wires.

source flow/settings
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $::env(SLEW_DEF)
read_sdc constraints/func.sdc
read_spef $::env(SLEW_SPEF)
report_checks -path_delay max -group_path_count 1 > /dev/null

set channel [open $::env(SLEW_NETS) r]
set names [split [string trim [read $channel]] \n]
close $channel

set report [open $::env(SLEW_REPORT) w]
puts $report [format "%-44s %8s  %s" net slew_ns pin]
set over 0
foreach name $names {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq ""} {
        close $report
        error "net_slews: no net $name"
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -quiet -of_objects $net] {
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    if {$worst > 0.5} {
        incr over
    }
    puts $report [format "%-44s %8.3f  %s" $name $worst $worst_pin]
}
puts $report "net slews: [llength $names] nets, $over over 0.5 ns at ss"
close $report
puts "net slews: [llength $names] nets, $over over 0.5 ns at ss"
