# ------------------------------------------------------------------------------
# flow.sdc : synthesis and layout constraints, all modes at once
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

# core_clk
create_clock -name core_clk -period 12.8 [get_ports core_clk]
set_clock_uncertainty -setup 0.384 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# ts_clk
create_clock -name ts_clk -period 10.0 [get_ports ts_clk]
set_clock_uncertainty -setup 0.300 [get_clocks ts_clk]
set_clock_uncertainty -hold  0.050 [get_clocks ts_clk]

# axi_clk is core_clk divided by two ahead of the block, with rising edges
# aligned at the two ports. It is created on its own port from the same zero,
# so the timer relates it to core_clk and times every path between them.
create_clock -name axi_clk -period 25.6 -waveform {0.0 12.8} [get_ports axi_clk]
set_clock_uncertainty -setup 0.768 [get_clocks axi_clk]
set_clock_uncertainty -hold  0.050 [get_clocks axi_clk]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# Clock muxes
# test_mode and scan_en are left free here, so scan_clk and the functional
# clocks both reach every domain through the root muxes, and shift paths get
# their hold repair. A path from scan_clk to a functional clock on the same
# registers would be timed in a window of 1.6 ns that no mode has. The mode
# constraints time each selection on its own.
set_clock_groups -logically_exclusive \
  -group [get_clocks {core_clk ts_clk axi_clk}] \
  -group [get_clocks scan_clk]

# built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] environment.sdc]

# ==============================================================================
# Port budgets
# ==============================================================================

source /opt/signoff/sdc.tcl

# MAC streams, core_clk
set core_outside   [at_mean_arrival core_clk]
set stream_inputs  [get_ports -filter "direction == input"  {a_rx_* a_tx_* b_rx_* b_tx_*}]
set stream_outputs [get_ports -filter "direction == output" {a_rx_* a_tx_* b_rx_* b_tx_*}]
set_input_delay  {*}$core_outside -max 5.8 $stream_inputs
set_input_delay  {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 5.8 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# AXI4-Lite, axi_clk
set axi_outside  [at_mean_arrival axi_clk]
set axil_inputs  [get_ports -filter "direction == input"  axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay  {*}$axi_outside -max 10.2 $axil_inputs
set_input_delay  {*}$axi_outside -min  0.0 $axil_inputs
set_output_delay {*}$axi_outside -max 10.2 $axil_outputs
set_output_delay {*}$axi_outside -min  0.0 $axil_outputs

# Time reference, ts_clk
set ts_outside  [at_mean_arrival ts_clk]
set tref_inputs [get_ports {tref_pps tref_load}]
set_input_delay {*}$ts_outside -max 5.0 $tref_inputs
set_input_delay {*}$ts_outside -min 0.0 $tref_inputs

# Scan, scan_clk
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs  [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$scan_outside -max 16.0 $scan_inputs
set_input_delay  {*}$scan_outside -min  0.0 $scan_inputs
set_output_delay {*}$scan_outside -max 16.0 $scan_outputs
set_output_delay {*}$scan_outside -min  0.0 $scan_outputs

# ==============================================================================
# Crossings
# ==============================================================================

# Tick count, ts_clk to core_clk
# The Gray-coded tick count is the only path from ts_clk to core_clk. Its bits
# must reach their first synchronizer stages within a spread of 2.8 ns (one
# core period less one ts period), clock skew and jitter included. The tight
# bound keeps every bit short; scripts/gray_skew.tcl measures the spread.
set tick_launch  [get_cells u_tod.tick_gray*]
set tick_capture [get_cells u_timebase.g_tick_sync*.u_sync.stage1*]
set_max_delay 1.5 -ignore_clock_latency -from $tick_launch -to $tick_capture
set_false_path -hold                    -from $tick_launch -to $tick_capture

# ToD register handshake, axi_clk and ts_clk
# Request and acknowledge each pass a two-flop synchronizer. Address, write
# data and read data are held from before their request or acknowledge until
# the other side has taken them, so one ts_clk period bounds every path.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks ts_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ts_clk]  -to [get_clocks axi_clk]
set_false_path -hold                     -from [get_clocks axi_clk] -to [get_clocks ts_clk]
set_false_path -hold                     -from [get_clocks ts_clk]  -to [get_clocks axi_clk]

# ==============================================================================
# Asynchronous inputs
# ==============================================================================

# Resets
# Each reset asserts asynchronously. With test_mode free it also reaches every
# register of its domain through the test bypass, so the bound sizes the reset
# tree for the test modes too.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports ts_rst_n]
set_max_delay 25.6 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold                     -from [get_ports {core_rst_n ts_rst_n axi_rst_n}]
