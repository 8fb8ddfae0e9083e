# ------------------------------------------------------------------------------
# place.tcl : repair, legal placement, checks and reports
# ------------------------------------------------------------------------------

source flow/setup.tcl
set out $::env(FLOW_OUT)
set failures {}

# ==============================================================================
# Repair
# ==============================================================================

# Cells that repair puts into an outer channel join its region, or the
# legalizer would push them out of it, up to a millimetre away.
proc join_regions {} {
    foreach region [$::block getRegions] {
        set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        set joined 0
        foreach inst [$::block getInsts] {
            if {[$inst getRegion] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach area $boxes {
                lassign $area x1 y1 x2 y2
                if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                    $region addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "place: $joined cells joined region [$region getName]"
    }
}

source flow/spares.tcl
estimate_parasitics -placement

# Every switching port gets a buffer; scan_en gets a tree within the fanout
# limit, like every other net.
buffer_ports -inputs -outputs

# A port that a tie cell holds gets no port buffer, and the x1 buffer left on
# it by synthesis read 0.524 ns of slew at ss into the port load (a_tx_tuser),
# which repair does not see on a constant net: it takes the port buffers' size.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] getName] ne $small_port_driver} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        foreach source [$input getITerms] {
            if {[[[$source getInst] getMaster] getName] eq $tie_master} {
                $inst swapMaster [[ord::get_db] findMaster $constant_port_buffer]
                puts "place: [$inst getName] on port [$bterm getName] held by a tie cell, now $constant_port_buffer"
            }
        }
    }
}
set_max_fanout $max_fanout [current_design]
repair_design

# Legalize before timing repair: buffers that land on an SRAM or in a write
# channel move hundreds of um, and timing is repaired on where they end up.
set_placement_padding -masters $::padded_masters -left 1 -right 1
if {$spare_padding > 0} {
    set_placement_padding -instances [get_cells [lmap inst $spare_cells {$inst getName}]] \
        -left $spare_padding -right $spare_padding
}
join_regions
detailed_placement

# Spare cells stay where they were first placed legally
foreach inst $spare_cells {
    $inst setPlacementStatus FIRM
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

# Rebuffering by timing repair can leave a net over the fanout limit (a scan
# enable net drove 26 pins once spare cells stood in the channels).
repair_design

join_regions
detailed_placement
optimize_mirroring
estimate_parasitics -placement

save_stage placed
write_verilog -remove_cells [list $tap_master] $out/$design_top.v

# ==============================================================================
# Checks: each failure fails the stage once every report is written
# ==============================================================================

# Constraints: no unconstrained endpoint, unclocked register, loop or lost
# generated clock. Several clocks at one register and data beside a clock at
# the controllers' muxes are part of the design, and inputs bounded by
# set_max_delay alone (resets) carry no input delay: sign-off judges those
# per mode.
with_output_to_variable setup_text {
    check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
}
set channel [open $out/check_setup.rpt w]
puts $channel $setup_text
close $channel

set warnings [regexp -all -line {^Warning} $setup_text]
if {$warnings} {
    lappend failures "check_setup: see check_setup.rpt"
}

if {[catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]} {
    lappend failures "check_placement: $message"
}

foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $out/check_power_grid_$net.rpt} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# Every SRAM supply pin on its net
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {vccd1 vssd1} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/$pin is not connected"
        }
    }
}

# Scan enable tree
set scan_enable_loads 0
set scan_enable_worst 0
foreach net [$block getNets] {
    set sce 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr sce
        }
    }
    if {$sce} {
        incr scan_enable_loads $sce
        set scan_enable_worst [expr {max($scan_enable_worst, [llength [$net getITerms]] - 1)}]
    }
}
if {$scan_enable_worst > $max_fanout} {
    lappend failures "scan enable: a net of its tree drives $scan_enable_worst pins"
}

# ==============================================================================
# Reports
# ==============================================================================

source flow/place_reports.tcl

if {[llength $failures]} {
    puts "place: [llength $failures] checks failed"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "place: all checks passed"
