# ------------------------------------------------------------------------------
# pdn.tcl : power grid of met1 rails, met4 and met5 straps, SRAM grids
# ------------------------------------------------------------------------------

# Supply connections, SRAMs included
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid; the met5 straps run to the die edge, where their ends become the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset $met4_strap_offset
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset $met5_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their supply rings are on met3 and met4; the met5 straps that pass
# over them join their met4 ring.
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Supply pins: a square of strap width at each end of every met5 strap
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name [list $power_net $ground_net] kind {POWER GROUND} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType $kind
    $bterm setIoType INOUT
    $bterm setSpecial
    set pins 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} {
                continue
            }
            set width [expr {[$box yMax] - [$box yMin]}]
            foreach {edge x1 x2} [list [$die xMin] [$die xMin] [expr {[$die xMin] + $width}] \
                                       [$die xMax] [expr {[$die xMax] - $width}] [$die xMax]] {
                if {([$box xMin] == $edge) || ([$box xMax] == $edge)} {
                    set bpin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $bpin $met5 $x1 [$box yMin] $x2 [$box yMax]
                    $bpin setPlacementStatus FIRM
                    incr pins
                }
            }
        }
    }
    puts "pdn: $pins pins of $net_name on met5 at the die edge"
}
