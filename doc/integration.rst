================================
Inkster-PDV integration notes
================================

1. Block
========

Inkster-PDV (``inkster_pdv``) is one flat sky130hd block with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, placed between MAC A on its west
edge and MAC B on its east edge. AXI4-Lite, the time reference, the clocks and
the resets enter on the north edge, and scan and test_mode on the south edge.
Signals use met1 to met4, and met5 carries power only. The outline is given in
the Inkster-PDV design plan, section 6, and is fixed at RTL freeze.

2. Clocks
=========

The block needs the clocks in the following table at its pins.

==========  ==========  ================================================================
Clock       Period      Requirement at the block pins
==========  ==========  ================================================================
core_clk    12.8 ns     from the chip clock generator, running whenever the block is used
ts_clk      10.0 ns     from the PLL on the disciplined reference, asynchronous to the rest
axi_clk     25.6 ns     core_clk divided by two, rising edges aligned with core_clk
scan_clk    40.0 ns     from the tester, test only
==========  ==========  ================================================================

Paths between axi_clk and core_clk are timed with their rising edges aligned at
the pins. Any offset between the two at the pins counts against the slack of
those paths, which are registered at both ends. The AXI4-Lite ports are timed
against axi_clk.

Each fast clock has up to 3.5 ns of insertion delay inside the block, clock
controller included, at the slow corner. The port budgets (5.8 ns on the MAC
streams, 10.2 ns on AXI4-Lite, 5.0 ns on the time reference) assume that the
MACs and the register master see clock trees of about the same delay.

3. Resets
=========

core_rst_n, ts_rst_n and axi_rst_n are asynchronous and active low, one per
domain. Each may be asserted alone at any time, and must be held for its minimum
length with its clock running, as the Inkster-PDV interface specification,
section 11.1, gives. A core reset drops rx tready and tx tvalid on both ports at
once, between clock edges, so the MACs must accept a frame cut without tlast. In
test mode the reset pins act directly on the flops.

4. Test
=======

The modes, the scan chains and the tester's steps for shift and at-speed
capture are given in the Inkster-PDV interface specification, section 12. Three
rules bind the chip's test logic:

- scan_en must be low whenever test_mode is low.
- core_clk and ts_clk must run throughout test mode, because the clock
  controllers synchronize scan_en and cut their pulses from them.
- scan_clk must be low whenever scan_en changes, and stay low around the
  capture pulses except for the optional slow axi pulse.

5. Power
========

The block has no power ring. Its met5 straps run east to west and end on the
east and west die edges, where the chip grid must connect to every strap. The
block's static IR drop of at most 3% per rail is counted from those strap ends,
with 5 mW in each SRAM. The drop of the chip grid up to the strap ends adds to
it, so the chip's own share must be budgeted on top.

6. Hand-off views
=================

The build produces the views in the following table for the chip team.

===========  ==================================================================
View         Content
===========  ==================================================================
GDS          the routed block, SRAMs merged
LEF          abstract with pins, met5 strap ends and blockages
Liberty      timing model at ss_100C_1v60 and ff_n40C_1v95
netlist      gate-level Verilog with scan stitched
SPEF         parasitics of the routed block, at each corner
SDC          constraints for func, shift and capture
===========  ==================================================================

The test protocol and the scan chain lengths go with these views.
