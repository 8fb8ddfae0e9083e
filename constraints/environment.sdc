# ------------------------------------------------------------------------------
# environment.sdc : port drive, port load, derates and slew limit
# ------------------------------------------------------------------------------

# ==============================================================================
# Port drive and load
# ==============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load         0.020                                   [all_outputs]

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays carry twice the cell derate.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# ==============================================================================
# Slew limit
# ==============================================================================

# The SRAM address and mask pins ask for 0.04 ns, which no cell of the kit
# reaches at the slow corner. The timer takes slew limits on the design only,
# so this limit holds every pin, and those SRAM pins are held to it in place of
# their own. The macro's setup and hold tables are flat over slew.
set_max_transition 0.50 [current_design]
