# Inkster-PDV4 revision B sign-off limits, from the specification: the
# four-flow derivative (FLOWS = 4) with DONE, in a second base layout of its
# own outline. The same ports, clocks, modes, budgets and SRAMs as the
# derivative; cells is a ceiling of twice the planned 41,600 cells.

kind = "block"
kit = "sky130hd"
cells = 83200

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }

# Clocks: setup uncertainty 3% of the period, hold 50 ps

[[timing.clock]]
name = "core_clk"
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]
modes = ["func", "capture"]

[[timing.clock]]
name = "ts_clk"
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]
modes = ["func", "capture"]

[[timing.clock]]
name = "axi_clk"
period_ns = 25.6
uncertainty_ns = [0.05, 0.768]
modes = ["func"]

[[timing.clock]]
name = "scan_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
modes = ["shift", "capture"]

# Port budgets

[[timing.port]]
name = ["a_rx_*", "a_tx_*", "b_rx_*", "b_tx_*"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 5.8]
modes = ["func", "capture"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["tref_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
modes = ["func", "capture"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["axil_*"]
input_ns = [0.0, 10.2]
output_ns = [0.0, 10.2]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
modes = ["shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Testbench figures from the workload run

[[goal]]
figure = "bench_throughput_permille"
min = 1000

[[goal]]
figure = "bench_release_latency_cycles"
max = 9

[[goal]]
figure = "bench_delay_error_ns"
max = 25

[[goal]]
figure = "bench_correction_error_ns"
max = 25

# Outline: at most the one that the measured growth gives at 47% utilization
# (2,070.48 x 1,937.20 um), 46,300 um2 under the derivative's first outline

[[goal]]
figure = "die_area_um2"
max = 4011000
