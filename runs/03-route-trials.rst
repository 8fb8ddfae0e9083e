.. ----------------------------------------------------------------------------
.. 03-route-trials.rst : first clock trees and trial routes
.. ----------------------------------------------------------------------------

Run 03: first clock trees and trial routes
==========================================

The placed block of run 02 was taken through the clock trees, routing, the
final views and a subset of the sign-off checks. The RTL moved during these
runs (FLOWS = 4, before the timing-base and checksum changes), so the cell count
differs between rows. Timing is at ss_100C_1v60 for setup and at ss and
ff_n40C_1v95 for hold.

=====================================  ===============  ================  ==============  ==============  ====================
Run                                    Stage reached    Setup WNS / TNS   Hold ss / ff    GRT overflow    Router DRC
=====================================  ===============  ================  ==============  ==============  ====================
density 0.60, trees                    clock tree       +0.090 / 0        +0.361 / +0.101
density 0.60, route                    global route     stopped           stopped         25,174
density 0.48, trees and route          global route     +0.403 / 0        +0.408 / +0.101 25,806
trees per clock, trunk 1500 um         clock tree       +0.407 / 0        +0.361 / +0.100
trial route of that tree               detailed route   +0.404 / 0        +0.367 / +0.096 11,037          0
trial route, later RTL (50,964 cells)  final            -0.044 / -0.080   +0.338 / +0.095 27,461          598 markers, 293 shorts
=====================================  ===============  ================  ==============  ==============  ====================

Placement density was lowered from 0.60 to 0.48, because at 0.60 the channels
filled to 70 to 90% locally, over the 60% rule, and would not route.

Routing
-------

Global routing overflows in two read channels, the west strip's lower one and
the east strip's upper one, almost all horizontally (15,302 horizontal against
3,677 vertical on the density 0.48 run). The SRAMs block met1 to met4 whole, so
every net between an outer channel and the centre crosses a strip through a
channel. A cut through each strip meets 682 nets in the west and 533 in the
east. The largest groups in the congested channel are 64-bit time values that
go out to the parser and come back as stamps (``u_ab.u_parser.stamp_q``, 84
nets with their buffers, ``u_ab.now_q`` 73, ``u_ab.u_delay.eof_stamp_q`` 40).

Tried at global route: lower layer adjustments (115 tracks of overflow on one
placement, 3,753 on a later netlist), the parsers moved into the centre (the
outer channels then overflowed vertically, reverted) and 90 um read channels
(11,159 tracks). The detailed router cleared an 11,000-track overflow once with
no violation, and left 419 to 1,899 violations on later netlists. The cause is
in the RTL and the floorplan, not the router settings: the parser should send a
one-bit stamp event to the centre, which takes the time value itself, so that
no 64-bit value crosses a strip twice. That change is the next step.

Clock trees
-----------

The insertion delay at ss is about 0.4 to 0.6 ns per buffer level, and the tree
builder's depth moved between 5 and 12 levels with small changes. A buffer at
each clock pin with the controller cells beside it cut the controller's share
from 1.04 to 0.70 ns. The clock report on the final trial layout, with extracted
parasitics at ss, reads as follows.

==========  ==================  ================  ============  ============
Clock       Insertion (3.5 ns)  Controller (0.75) Tree (2.75)   Skew
==========  ==================  ================  ============  ============
core_clk    6.01 ns             0.96 ns           5.05 ns       0.54 (0.6)
ts_clk      2.26 ns             0.69 ns           1.57 ns       0.32 (0.5)
==========  ==================  ================  ============  ============

core_clk's insertion delay misses its limit by 2.5 ns. A tree built in a call of
its own once reached 2.32 to 2.59 ns from the root mux, which shows the limit is
reachable with a fixed trunk down the centre channel.

Sign-off subset on the trial layout
-----------------------------------

::

   FAIL  slack       setup/func/ss_100C_1v60: -0.0438 ns, u_ab.u_buffer.u_bank0.port1_rdata[0]
                     to u_ab.u_rewriter.tx_data_q[17]; 3 of 21167 endpoints
                     hold/shift/ss_100C_1v60: -2.8089 ns, u_tod.tick_gray[15] to
                     u_timebase.g_tick_sync[15].u_sync.stage1; 32 endpoints
   FAIL  clocks      port_skew/shift/ss_100C_1v60/scan_clk: 3.1377 ns (at most 1.2)
   FAIL  electrical  slew: 78 pins, worst 6.072 ns on an antenna repair buffer
   FAIL  routing     598 router markers, 293 shorts
   FAIL  antenna     706 nets
   PASS  placement, grid, macros

In shift mode all three domains run on scan_clk, and the ts tree ends 3.4 ns
before the core tree, which gives the shift hold miss and the port skew. The
flow's constraints cut hold on the tick crossing, so the flow never repaired
it. Not run: metal fill, KLayout DRC and LVS, and the full sign-off.
