# ------------------------------------------------------------------------------
# eco2_finish.tcl : final database and checks of an ECO's layout
# ------------------------------------------------------------------------------

source flow/settings

# Prefix of the messages: the ECO's name
set label [expr {[info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "eco2"}]
set out $::env(FLOW_OUT)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $::env(ECO_DEF)

# The DEF names the supply pins of the cells that the tree stage added in a
# regular net, which the reader drops; the rules of the grid connect them.
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set block [ord::get_db_block]

# ==============================================================================
# Checks
# ==============================================================================

set antenna_faults [check_antennas -report_file $out/antenna.rpt]
check_placement -verbose -report_file_name $out/check_placement.rpt
puts "$label: $antenna_faults antenna faults"

# ==============================================================================
# Database
# ==============================================================================

# The DEF and the netlist of the ECO are the spliced DEF and the patch
# session's netlist; this database serves the hand-off views.
write_db $out/$design_top.odb
