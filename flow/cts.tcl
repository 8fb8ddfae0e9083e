# ------------------------------------------------------------------------------
# cts.tcl : clock trees, timing repair, legal placement
# ------------------------------------------------------------------------------

source flow/corners.tcl
source flow/legalize.tcl
source flow/summary.tcl
set out $::env(FLOW_OUT)

# ==============================================================================
# Clock trees
# ==============================================================================

# The outer-channel regions held the parsers and rewriters during placement.
# Kept, they bar tree buffers from the outer channels, and the tree of those
# registers then runs through the read channels of the strips.
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}

# Clock ports: each gets a buffer at its pin, and the cells of its controller
# stand beside that buffer. Placed for their data, the controllers stood
# 300 um from the pins, and the weak outside driver took 1 ns to reach the
# gates. Without the buffer the tree is 0.1 ns shorter, but sign-off wants a
# buffer between each port and its logic, and a tree ahead of the
# controller's own registers.
foreach {port cells} $clock_port_cells {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$pin_box yMin] - [dbu $clock_port_inset]}]
    foreach inst [$block getInsts] {
        if {[string match $cells [$inst getName]]} {
            $inst setLocation $x $y
        }
    }
    set buffer [insert_buffer -net $port -buffer_cell $clock_port_buffer \
        -buffer_name ${port}_port -net_name ${port}_buffered -location [list [um $x] [um $y]]]
    set_dont_touch $buffer

    # The port buffer drives the controller's gate and mux, and one more
    # buffer for the controller's registers, which halves its load.
    set registers {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && ![string match *dlclkp* [[$inst getMaster] getName]]} {
            lappend registers [$inst getName]/CLK
        }
    }
    if {[llength $registers]} {
        set register_buffer [insert_buffer -load_pins $registers -buffer_cell $clock_register_buffer \
            -buffer_name ${port}_registers -net_name ${port}_registers_clock -location [list [um $x] [um $y]]]
        set_dont_touch $register_buffer
    }
}
legalize

# Test mode select of the axi clock mux
# test_mode moves the axi mux between axi_clk and scan_clk, and the test
# protocol changes it while axi_clk is low. On the port's shared net, buffered
# for all its loads, the select reached the mux 4.65 ns after the pin at ss,
# so a change late in the low phase cut the next high phase. The select gets
# a net of its own from a buffer beside the port buffer to one beside the mux.
set select_pin [[$block findInst $axi_select_mux] findITerm S]
set port_net [[$block findBTerm $axi_select_port] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set port_output [[$port_buffer findITerm X] getNet]
set select_master [[ord::get_db] findMaster $axi_select_buffer]
set select_net [odb::dbNet_create $block ${axi_select_port}_axi_select_net]
set far_net [odb::dbNet_create $block ${axi_select_port}_axi_select_far_net]
set near [odb::dbInst_create $block $select_master ${axi_select_port}_axi_select_near]
set far [odb::dbInst_create $block $select_master ${axi_select_port}_axi_select_far]
$near setLocation {*}[$port_buffer getLocation]
$far setLocation {*}[[$block findInst $axi_select_mux] getLocation]
$near setPlacementStatus PLACED
$far setPlacementStatus PLACED
[$near findITerm A] connect $port_output
[$near findITerm X] connect $far_net
[$far findITerm A] connect $far_net
$select_pin disconnect
$select_pin connect $select_net
[$far findITerm X] connect $select_net
global_connect
legalize

# Without dont_touch the repair below took both buffers out again and put
# the select back on the shared net. Its nets stay free for repair.
set_dont_touch [$near getName]
set_dont_touch [$far getName]

# Each domain's tree starts at the output of its root mux, so the gate and
# the mux of each controller stay at the root, unbuffered and uncopied. The
# core_clk tree is built by location; the smaller trees come from the tree
# builder, each in a call of its own, because built together they shared one
# reserve for routing skew and grew deeper.
source flow/clock_tree.tcl
estimate_parasitics -placement
foreach {clock root} $clock_roots {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        error "cts: no clock root $root"
    }
    if {$clock eq "core_clk"} {
        continue
    }
    clock_tree_synthesis \
        -clk_nets [list [[[$inst findITerm X] getNet] getName]] \
        -buf_list $clock_buffers \
        -root_buf $clock_root_buffer \
        -max_skew $clock_tree_skew \
        -distance_between_buffers $clock_buffer_distance \
        -sink_clustering_size $clock_cluster_size \
        -no_gate_clones \
        -apply_ndr none
}

# The root buffer of each builder's tree beside its mux, so that the mux, the
# controller's last cell, drives a short net
if {$clock_builder_root_at_mux} {
    foreach {clock root} $clock_roots {
        if {$clock eq "core_clk"} {
            continue
        }
        set mux [$block findInst $root]
        foreach iterm [[[$mux findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                [$iterm getInst] setLocation {*}[$mux getLocation]
                puts "cts: [[$iterm getInst] getName] moved beside $root"
            }
        }
    }
}
set core_tree [build_core_tree [$block findInst [dict get $clock_roots core_clk]]]
legalize

# Spaced wires on the nets of the root drivers, roots and trunks
# A third to two fifths of these nets' capacitance is coupling to their
# neighbours at minimum spacing, and the far end of the longest trunk net
# read 0.525 ns of slew in sign-off's extraction. Wider wires added as much
# capacitance to ground as they took off the coupling.
create_ndr -name $clock_wire_rule -spacing $clock_wire_spacing
set spaced_nets 0
foreach inst $core_tree {
    if {![regexp {^core_(root|trunk|side_driver|gate_root|gate_driver)_} [$inst getName]]} {
        continue
    }
    assign_ndr -ndr $clock_wire_rule -net [[[$inst findITerm X] getNet] getName]
    incr spaced_nets
}
puts "cts: $spaced_nets core_clk nets on rule $clock_wire_rule"
set_propagated_clock [all_clocks]
global_route -allow_congestion
set core_select [get_pins [dict get $clock_roots core_clk]/S]
set_case_analysis 0 $core_select
set core_balance [balance_core_trunks $clock_trunk_margin $clock_trunk_delay_cell $clock_trunk_delay_step]
unset_case_analysis $core_select
legalize
foreach inst $core_tree {
    set_dont_touch [get_cells [$inst getName]]
}
foreach buffer $core_balance {
    set_dont_touch $buffer
}

# ==============================================================================
# ts_clk and axi_clk trees balanced to core_clk
# ==============================================================================

# axi_clk paths to core_clk are timed at 12.8 ns, so the axi_clk tree is
# delayed to the core_clk tree's mean arrival by delay cells after its mux,
# with the muxes selecting the fast clocks. ts_clk is asynchronous to core_clk
# outside test mode, but in shift mode scan_clk reaches all three trees
# through their muxes, and a ts_clk tree 3.4 ns ahead of core_clk broke hold
# on the tick crossing and the scan_clk port skew. Its delay cells therefore
# stand on the scan_clk input of its mux, and it is measured with the muxes
# selecting scan_clk, which leaves its func insertion delay as built.
# Arrivals are read on global routes.
set selects {}
foreach {clock root} $clock_roots {
    lappend selects $root/S
}

set core_root [[[$block findInst [dict get $clock_roots core_clk]] findITerm X] getNet]
set core_sinks [tree_sinks $core_root]
foreach {clock select} {axi_clk 0 ts_clk 1} {
    set_case_analysis $select [get_pins $selects]
    set mux [$block findInst [dict get $clock_roots $clock]]
    set sinks [tree_sinks [[$mux findITerm X] getNet]]
    lassign [$mux getLocation] mux_x mux_y
    set where [list -load_pins [list [$mux getName]/A1]]
    set delays {}
    foreach {cell step} $clock_balance_cells {
        for {set count 0} {$count < 16} {incr count} {
            estimate_parasitics -global_routing
            set gap [expr {[mean_arrival $core_sinks] - [mean_arrival $sinks]}]
            puts [format "cts: %s arrives %.3f ns before core_clk" $clock $gap]
            # A cell goes in only where the gap holds its whole step, so no
            # cell leaves the tree later than core_clk; the fine cells, and
            # the trims of the route stage, take the rest. At half a step a
            # coarse cell left axi_clk 0.39 ns late.
            if {$gap < $step} {
                break
            }
            set name ${clock}_balance
            if {!$select} {
                set where [list -net [[[$mux findITerm X] getNet] getName]]
            }
            global_route -start_incremental
            set delay [insert_buffer {*}$where -buffer_cell $cell \
                -buffer_name $name -net_name ${name}_clock -location [list [um $mux_x] [um $mux_y]]]
            global_route -end_incremental
            if {$select} {
                set where [list -load_pins [list [$delay getName]/A]]
            }

            # A cell that puts the tree later than core_clk by more than
            # half its step is taken out again, and the next smaller one tried.
            estimate_parasitics -global_routing
            set after [expr {[mean_arrival $core_sinks] - [mean_arrival $sinks]}]
            if {$after < -$step / 2.0} {
                set delay_name [$delay getName]
                global_route -start_incremental
                remove_buffers [list $delay_name]
                global_route -end_incremental
                puts [format "cts: %s took %s to %.3f ns after core_clk; taken out" $clock $delay_name [expr {-$after}]]
                if {$select} {
                    set where [list -load_pins [list [$mux getName]/A1]]
                    if {[llength $delays]} {
                        set where [list -load_pins [list [[lindex $delays end] getName]/A]]
                    }
                }
                break
            }
            lappend delays $delay
        }
    }
    foreach delay $delays {
        set_dont_touch $delay
    }
}
unset_case_analysis [get_pins $selects]

legalize
estimate_parasitics -placement
report_clock_skew
save_stage tree

# ==============================================================================
# Timing repair at both corners
# ==============================================================================

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
foreach file $::env(FLOW_SDC) {
    read_constraints $file
}
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
legalize
estimate_parasitics -placement

save_stage cts
write_summary $out/summary.rpt

with_output_to_variable paths_text {
    report_checks -path_delay max -corner $slow_corner -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew}
    report_checks -path_delay min -corner $slow_corner -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew}
    report_checks -path_delay min -corner $fast_corner -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew}
}
set channel [open $out/worst_paths.rpt w]
puts $channel $paths_text
close $channel

if {[catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]} {
    puts "cts: check_placement failed: $message"
    exit 1
}
