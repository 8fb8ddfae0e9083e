# ------------------------------------------------------------------------------
# inkster_pdv4b.toml : sign-off configuration of revision B of the derivative
# ------------------------------------------------------------------------------

# Revision B is release 3.1's function (the derivative's sources with ECO 3's
# patches) laid out as a second base layout of inkster_pdv4 (plan, section 17).
include = "signoff/inkster_pdv4b.limits.toml"
name    = "inkster_pdv4b"
design  = "build/pdv4b/src/design.json"

# axi_clk is core_clk divided by two ahead of the block, with rising edges
# aligned, and the two are timed together.
related_clocks = [["core_clk", "axi_clk"]]

# ==============================================================================
# Layout files
# ==============================================================================

[files]
synth = "build/pdv4b/flow/synth/inkster_pdv4.v"
def   = "build/pdv4b/flow/final/inkster_pdv4.def"
gds   = "build/pdv4b/flow/final/inkster_pdv4.gds"

# ==============================================================================
# Modes, main mode first
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# In shift the fast clocks still run the clock controllers' sequencers, whose
# flops are not scanned. The limits name these clocks for func and capture
# only; these entries hold them in shift to the specification's period and
# uncertainty (3% of the period for setup, 50 ps for hold).
[[timing.clock]]
name           = "core_clk"
period_ns      = 12.8
uncertainty_ns = [0.05, 0.384]
modes          = ["shift"]

[[timing.clock]]
name           = "ts_clk"
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]
modes          = ["shift"]

# ==============================================================================
# SRAM
# ==============================================================================

# The LEF is the layout's run-time copy of the kit's view, with an antenna
# gate area on every input pin, which the kit's view lacks.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/pdv4b/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM view limits its address and mask pins to 0.04 ns of slew, which no cell of the kit drives at the slow corner. They are held to the design slew limit of the SDC instead; the view's setup and hold tables are flat over input slew."

# ==============================================================================
# Clock-domain crossings
# ==============================================================================

# Time base
[[crossing]]
scheme = "synchroniser"
from   = ["u_tod.tick_gray"]
reason = "Gray-coded tick count from ts_clk, of which one bit changes per ts_clk cycle, through a two-flop synchronizer per bit in the time base."

# ToD register handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_tod_bridge.tod_request", "u_tod.reg_acknowledge"]
reason = "Request and acknowledge of the ToD register handshake between the axi and ts domains, each through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_tod_bridge.tod_write", "u_regs.u_tod_bridge.tod_address", "u_regs.u_tod_bridge.tod_wdata", "u_tod.reg_rdata"]
reason = "Access and read data of the ToD handshake, held from before the request or acknowledge until the other side has taken them under its synchronized copy."

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ts_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "Asynchronous assertion and release through two flops of the domain clock. A flop that loads a value for another domain or for an SRAM, and every flop that its D and enable are made from, resets only on an edge (rst_sync_n) or not at all, so an assertion at any time leaves a transfer whole or not started (plan, section 3.1; reset-cut run on the routed netlist)."

# Capture mode, where the axi domain runs on scan_clk
[[crossing]]
scheme = "other"
from   = ["u_regs.u_bus_bridge.*"]
modes  = ["capture"]
reason = "The register bus bridge between the axi and core domains, timed against the related axi_clk in functional mode. In capture the axi domain runs on scan_clk and takes at most one slow pulse, after the fast pulses, so each side is still while the other captures (design review, finding DR-9)."

[[crossing]]
scheme = "other"
from   = ["axil_*"]
modes  = ["capture"]
reason = "In capture the tester holds the AXI4-Lite inputs still from the last shift pulse, and the axi domain takes at most one slow scan_clk pulse."

# ==============================================================================
# Ports without logic
# ==============================================================================

[[allow]]
what   = "constant_output"
names  = ["a_tx_tuser", "b_tx_tuser"]
reason = "The block never marks a frame it sends as errored, so tx tuser is tied low (interface specification, section 3)."

[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "Registers sit at word addresses and address bits 1:0 are ignored (interface specification, section 8)."

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "Mux-D scan flops are swapped in after the floorplan and stitched by location after global placement; the chains drive scan_out."

# ==============================================================================
# Power
# ==============================================================================

# The layout's supply pins are the ends of the met5 straps on the die edge,
# where the chip grid feeds the block, so the drop is taken from them.
[power]
mode = "func"

# Goal of the derivative: power at the bench workload at tt (plan, section 15)
[[goal]]
figure = "power_mw"
max    = 125

# Revision B's outline, 2,066.34 x 1,937.20 um at 47.5% (plan, section 17.2)
[[goal]]
figure = "die_area_um2"
max    = 4002914

# ==============================================================================
# Hand-off views of release 4.0
# ==============================================================================

# Written by make pdv4b-handoff from revision B's layout and committed in
# handoff/inkster_pdv4b/.

[[rebuilt]]
committed = "handoff/inkster_pdv4b/inkster_pdv4.lef"
built     = "build/pdv4b/flow/handoff/inkster_pdv4.lef"

[[rebuilt]]
committed = "handoff/inkster_pdv4b/inkster_pdv4_ss_100C_1v60.lib"
built     = "build/pdv4b/flow/handoff/inkster_pdv4_ss_100C_1v60.lib"

[[rebuilt]]
committed = "handoff/inkster_pdv4b/inkster_pdv4_ff_n40C_1v95.lib"
built     = "build/pdv4b/flow/handoff/inkster_pdv4_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "handoff/inkster_pdv4b/constraints/func.sdc"
built     = "build/pdv4b/flow/handoff/constraints/func.sdc"

[[rebuilt]]
committed = "handoff/inkster_pdv4b/constraints/func_ss_100C_1v60.sdc"
built     = "build/pdv4b/flow/handoff/constraints/func_ss_100C_1v60.sdc"

[[rebuilt]]
committed = "handoff/inkster_pdv4b/constraints/func_ff_n40C_1v95.sdc"
built     = "build/pdv4b/flow/handoff/constraints/func_ff_n40C_1v95.sdc"

[[rebuilt]]
committed = "handoff/inkster_pdv4b/constraints/shift.sdc"
built     = "build/pdv4b/flow/handoff/constraints/shift.sdc"

[[rebuilt]]
committed = "handoff/inkster_pdv4b/constraints/shift_ss_100C_1v60.sdc"
built     = "build/pdv4b/flow/handoff/constraints/shift_ss_100C_1v60.sdc"

[[rebuilt]]
committed = "handoff/inkster_pdv4b/constraints/shift_ff_n40C_1v95.sdc"
built     = "build/pdv4b/flow/handoff/constraints/shift_ff_n40C_1v95.sdc"

[[rebuilt]]
committed = "handoff/inkster_pdv4b/constraints/capture.sdc"
built     = "build/pdv4b/flow/handoff/constraints/capture.sdc"

[[rebuilt]]
committed = "handoff/inkster_pdv4b/constraints/capture_ss_100C_1v60.sdc"
built     = "build/pdv4b/flow/handoff/constraints/capture_ss_100C_1v60.sdc"

[[rebuilt]]
committed = "handoff/inkster_pdv4b/constraints/capture_ff_n40C_1v95.sdc"
built     = "build/pdv4b/flow/handoff/constraints/capture_ff_n40C_1v95.sdc"
