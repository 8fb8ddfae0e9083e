=====================================
Inkster-PDV integration datasheet
=====================================

1. Block
========

Inkster-PDV (``inkster_pdv``) is one flat sky130hd block with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It is placed between MAC A on its
west edge and MAC B on its east edge. AXI4-Lite, the time reference, the clocks
and the resets enter on the north edge, and scan and test_mode on the south
edge. Signals use met1 to met4, and met5 carries power only.

The block as handed off is release 2.1: release 2.0's layout (run 31) with
ECO 2 made in its wiring (run 33), which makes MODE 3 sequence once and sets
REVISION to 2 (interface specification, sections 6 and 9.3). Every figure in
this datasheet comes from run 31 and holds for run 33 as well, except the
port timing of section 4, which is read from release 2.1's models; each table
names the report or script it was taken from. Release 2.0 has the ports and
registers of release 1.1, gates the clocks of the SRAM ports and of the delay
generators' target tables, and carries spare cells for metal-only changes
(design plan, sections 12 to 14). Its outline and pins are release 1.1's, so the chip's
floorplan stands. Positions are given for the block placed in orientation N,
in um from the south-west corner of the die. The main figures of the block are given in
the following table.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
die                                 2,028.16 x 1,937.20 um
core                                2,015.72 x 1,906.72 um
cells                               34,823 after synthesis; 620,189 um2 routed (no SRAMs, taps or fill), 792 spare and tie cells among them, 6 spares used by ECO 2
signal pins                         301
supply                              VDD and VSS, 1.80 V nominal
power, bench workload at tt         111.3 mW (estimate, 5 mW per SRAM)
timing corners                      ss_100C_1v60 and ff_n40C_1v95
==================================  ==========================================

2. Pins
=======

2.1 Pins by edge
----------------

Each edge holds the port groups of the Inkster-PDV interface specification,
section 2.1, as the following table shows. A group's pins are interleaved with
those of the other groups on its edge, and the pitch is the smallest distance
between two pins of the group. Positions are pin centres, along x on the north
and south edges and along y on the west and east edges. The table is printed
by ``scripts/pin_table.py`` from the routed DEF of run 08, whose pins run 09
keeps.

=====  ==================  =====  ====  =========  ========  ===============
Edge   Group               Layer  Pins  From (um)  To (um)   Min. pitch (um)
=====  ==================  =====  ====  =========  ========  ===============
north  register requests   met2   73    830.99     948.75    0.92
north  register responses  met2   41    856.75     933.11    0.92
north  time reference      met2   2     829.15     830.07    0.92
north  clocks              met2   4     1,003.95   1,024.65  6.90
north  resets              met2   3     888.95     898.15    2.76
west   port A receive      met3   40    41.14      1,384.82  1.36
west   port A transmit     met3   40    438.26     944.18    1.36
east   port B receive      met3   40    41.14      1,376.66  1.36
east   port B transmit     met3   40    729.30     945.54    1.36
south  test inputs         met2   10    829.15     881.59    0.92
south  test outputs        met2   8     1,009.47   1,023.27  0.92
=====  ==================  =====  ====  =========  ========  ===============

The pin shapes and the tightest pitch on each edge are given in the following
table, from the same run of the script.

=====  =====  ====  =========  ========  ===============  ======================================
Edge   Layer  Pins  From (um)  To (um)   Min. pitch (um)  Shape, along the edge x into the die
=====  =====  ====  =========  ========  ===============  ======================================
north  met2   123   829.15     1,024.65  0.92             0.140 x 0.485 um, clocks 0.140 x 0.490 um
west   met3   80    41.14      1,384.82  1.36             0.300 x 0.800 um
east   met3   80    41.14      1,376.66  1.36             0.300 x 0.800 um
south  met2   18    829.15     1,023.27  0.92             0.140 x 0.485 um
=====  =====  ====  =========  ========  ===============  ======================================

Every bit of every group has its own position in the abstract LEF (section 9).

2.2 Clock, reset and time reference pins
----------------------------------------

The clock pins stand together at the middle of the north edge, at a pitch of
6.9 um, so that the chip's clock drivers can reach the clock controllers over a
few micrometres. Their positions and those of the other single pins are given
in the following table, from the same run of ``scripts/pin_table.py``.

==========  =====  =====  =============
Pin         Edge   Layer  Position (um)
==========  =====  =====  =============
tref_load   north  met2   829.15
tref_pps    north  met2   830.07
ts_rst_n    north  met2   888.95
axi_rst_n   north  met2   895.39
core_rst_n  north  met2   898.15
core_clk    north  met2   1,003.95
ts_clk      north  met2   1,010.85
axi_clk     north  met2   1,017.75
scan_clk    north  met2   1,024.65
==========  =====  =====  =============

3. Clocks
=========

3.1 Requirements
----------------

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
those paths, which are registered at both ends. core_clk and ts_clk must also
run in test mode, as the Inkster-PDV test protocol gives.

3.2 Insertion delay
-------------------

The insertion delay of each clock, from its pin to the clock pins of the
block's registers and SRAMs, is given in the following table for balancing the
MACs and the register master. The figures are those of the project's clock
report in func mode on the extracted layout of run 31, with 5% OCV. The core
sinks include the registers and SRAM pins behind the clock gates. They count
from the input of a sky130_fd_sc_hd__buf_2 that drives the pin, as the block's
constraints model the chip's driver.

========  ============  =====================  ===================  ==========
Clock     Corner        Earliest sink (ns)     Latest sink (ns)     Skew (ns)
========  ============  =====================  ===================  ==========
core_clk  ss_100C_1v60  2.766                  3.262                0.496
ts_clk    ss_100C_1v60  2.210                  2.269                0.059
axi_clk   ss_100C_1v60  2.900                  2.925                0.025
core_clk  ff_n40C_1v95  0.989                  1.185                0.196
ts_clk    ff_n40C_1v95  0.790                  0.810                0.020
axi_clk   ff_n40C_1v95  1.054                  1.064                0.010
========  ============  =====================  ===================  ==========

The axi_clk tree is built to the mean arrival of the core_clk tree, so that the
two reach the registers together. The port budgets of the interface
specification, section 2.1, take the outside register's clock at a register of
the block near the mean arrival, which lies between the earliest and latest
sink. The clock trees of the MACs and of the register master should therefore
end at that mean arrival, which the clock report gives as 3.008 ns at ss and
1.091 ns at ff for core_clk in the terms of the table.

The Liberty models carry the same trees as max_clock_tree_path, counted from
the pin with no driver ahead of it, so their figures are lower. At a clock
transition of 0.1 ns their latest rising arrivals are 3.066 (core_clk), 2.133
(ts_clk) and 2.744 ns (axi_clk) at ss, and 1.127, 0.774 and 1.011 ns at ff,
printed by ``scripts/liberty_ports.py``. Their min_clock_tree_path of core_clk
and ts_clk (about 0.53 ns at ss) belongs to the flip-flops clocked ahead of the
clock controllers (the sequencers and their scan_en synchronizers), not to the
registers.

4. Port timing
==============

The chip times the block's ports with the Liberty models written by ``make
eco-handoff`` from the layout of run 33 (release 2.1), with the func
constraints less their driving cells. Against release 2.0's models, ECO 2's
wiring moved the register and time reference figures by at most 3 ps and the
axi_clk minimum period of the model from 10.623 to 10.769 ns at ss. The functional port groups are summarized in the two tables
below, printed by ``scripts/liberty_ports.py`` at a clock and data transition of
0.1 ns and an output load of 0.020 pF. Setup and hold are the worst over the
group's pins and both data edges, and count against the clock edge at the
block's own clock pin. A negative setup lets data arrive after that edge,
because the clock reaches the registers some nanoseconds later. Clock to
output is the least of the early arcs and the greatest of the late arcs.

The ss_100C_1v60 model gives the figures in the following table.

==================  ==========  ==========  =========  ===================  ===================
Group               Clock       Setup (ns)  Hold (ns)  Clock to out, min    Clock to out, max
==================  ==========  ==========  =========  ===================  ===================
port A receive      core_clk    1.006       1.907      4.147                4.290
port A transmit     core_clk    2.382       1.781      4.020                4.992
port B receive      core_clk    1.791       1.946      4.117                4.175
port B transmit     core_clk    2.384       1.791      4.168                5.709
register requests   axi_clk     0.755       1.982      -                    -
register responses  axi_clk     -           -          3.731                4.462
time reference      ts_clk      -0.683      1.369      -                    -
resets              own clock   -2.068      -          -                    -
==================  ==========  ==========  =========  ===================  ===================

The ff_n40C_1v95 model gives the figures in the following table.

==================  ==========  ==========  =========  ===================  ===================
Group               Clock       Setup (ns)  Hold (ns)  Clock to out, min    Clock to out, max
==================  ==========  ==========  =========  ===================  ===================
port A receive      core_clk    0.248       0.741      1.471                1.500
port A transmit     core_clk    0.704       0.679      1.432                1.741
port B receive      core_clk    0.517       0.749      1.461                1.463
port B transmit     core_clk    0.694       0.701      1.490                1.994
register requests   axi_clk     0.111       0.766      -                    -
register responses  axi_clk     -           -          1.337                1.565
time reference      ts_clk      -0.302      0.517      -                    -
resets              own clock   -0.710      -          -                    -
==================  ==========  ==========  =========  ===================  ===================

The receive groups hold the rx inputs and rx tready, and the transmit groups
hold the tx outputs and tx tready. Six pins have no arc in the models. The tx
tuser outputs are constant 0, and axil_awaddr[1:0] and axil_araddr[1:0] are
ignored. The setup arc of each reset pin comes from a bound of one period of
its clock on the path to its synchronizer. The reset release is synchronized
inside the block (section 5), so the chip may treat the reset pins as
asynchronous. The ss model gives core_clk a minimum period of 11.940 ns, and
its input capacitance is at most 0.044 pF on any functional pin.

The models are written for func mode only. The test pins are timed in shift
against scan_clk, as the Inkster-PDV test protocol gives.

5. Resets
=========

core_rst_n, ts_rst_n and axi_rst_n are asynchronous and active low, one for
each clock domain. Each may be asserted alone at any time. Its release takes
effect two edges of the domain's clock after the pin rises, so the chip needs
no timing of its own on the release. Each reset must be held low for the
minimum length in the following table, with its domain's clock running. The
lengths are those of the Inkster-PDV interface specification, section 11.1.

==========  ========  ==========  ==========
Reset       Clock     Cycles      Length
==========  ========  ==========  ==========
core_rst_n  core_clk  8           102.4 ns
ts_rst_n    ts_clk    8           80.0 ns
axi_rst_n   axi_clk   8           204.8 ns
==========  ========  ==========  ==========

A core reset drops rx tready and tx tvalid on both ports at once, between
clock edges, so the MACs must accept a frame cut without tlast. In test mode
the reset pins act directly on the flip-flops.

6. Power
========

6.1 Connection
--------------

The block has no power ring. Its grid has met1 rails, vertical met4 straps
(1.6 um wide at a pitch of 27.14 um) and horizontal met5 straps, which run
across the whole die and end on the west and east die edges. Each strap end is
a supply pin of 1.6 x 1.6 um on met5. The chip grid must connect to every
strap end on both edges, because the block's IR drop was measured with all of
them fed. The strap ends are given in the following table, printed by
``scripts/pin_table.py`` from the routed DEF of run 08; release 2.0 keeps its
grid. Strap k of a net lies at
the first position plus k times the pitch.

===  ==========  =====  =============  ==========  =========  ========  ==========
Net  Edge        Layer  Pins per edge  Width (um)  From (um)  To (um)   Pitch (um)
===  ==========  =====  =============  ==========  =========  ========  ==========
VDD  west, east  met5   70             1.60        51.68      1,928.48  27.20
VSS  west, east  met5   70             1.60        38.08      1,914.88  27.20
===  ==========  =====  =============  ==========  =========  ========  ==========

6.2 IR drop
-----------

The specification allows a static IR drop of 3% of the supply on each rail.
Sign-off of run 31 measured the block's own share from ideal supplies at every
strap end, with 5 mW in each SRAM. The rest of the 3% is left to the chip grid
up to the strap ends, as the following table gives at 1.80 V.

=====  ===========================  ===========================
Rail   Block, run 09                Left to the chip grid
=====  ===========================  ===========================
VDD    0.196% (3.54 mV)             2.804% (50.5 mV)
VSS    0.206% (3.70 mV)             2.794% (50.3 mV)
=====  ===========================  ===========================

The block's largest drop lies near the middle of the north edge, beside the
clock roots, about 1,000 um from either fed edge, so the block's figure holds
only if both edges are fed. The SRAM power is an assumed 5 mW each, so these
figures are estimates.

6.3 Power
---------

Sign-off of run 31 gives the block's power at tt on the testbench's workload,
both ports at line rate, as the following table shows. The SRAM figures are
their Liberty's clock energy and the 5 mW counted on top of each, so the
figures are estimates. The clock gates stop the clock of every SRAM port in
the cycles that do not access it, and of the delay generators' target tables
and head targets (3,328 registers) in the cycles that do not load them.

==========================================  ==========  ======================
Part                                        Power (mW)  Release 1.1 (run 09)
==========================================  ==========  ======================
total                                       111.3       148.1
internal                                    48.97       84.59
switching                                   22.22       23.40
leakage                                     0.14        0.14
clock network                               23.92       23.56
sequential                                  26.91       37.22
combinational                               12.42       12.67
SRAMs, 8.09 of it their Liberty's           48.09       74.68
==========================================  ==========  ======================

A workload with more frames per second opens the gates more often: each SRAM
port adds up to 2.16 mW, and each table entry's 64 registers about 0.3 mW, at
full use.

7. Routing over the block
=========================

The chip must not route over the block on met1 to met4. The block was
extracted and signed off with nothing above it, so chip wires there would add
coupling that its timing does not hold. The abstract LEF states this: it
blocks every layer from li1 to met5 over the whole die (0, 0 to 2,028.16,
1,937.20 um), apart from the pins. On met5 the block's own straps cover the
die, so the chip's met5 straps must meet them at the die edges (section 6.1)
and must not be laid over the block.

8. Test
=======

The test modes, the scan chains with their clock-control bits and the tester's
steps are given in the Inkster-PDV test protocol. The released netlist has the
scan chains in the following table, traced in the routed netlist of run 62
(release 5.0) by ``scripts/scan_chains.py``, which the scan shift simulation
confirms. Chains 0
and 6 include the two clock-control bits of their controller. The registers
behind the clock gates are in the chains like any other: each gate's test
enable is scan_en, so every gate is open in shift. The spare flip-flops are in
no chain, since they hold nothing.

=====  ======  =========================  ========
Chain  Domain  Pins                       Length
=====  ======  =========================  ========
0      core    scan_in[0], scan_out[0]    1,638
1      core    scan_in[1], scan_out[1]    1,636
2      core    scan_in[2], scan_out[2]    1,637
3      core    scan_in[3], scan_out[3]    1,636
4      core    scan_in[4], scan_out[4]    1,636
5      core    scan_in[5], scan_out[5]    1,637
6      ts      scan_in[6], scan_out[6]    816
7      axi     scan_in[7], scan_out[7]    316
=====  ======  =========================  ========

The eight chains hold 10,952 cells in all.

9. Hand-off views
=================

``make handoff`` writes the views in the following table for the chip team
from the layout of run 62 (release 5.0). The LEF's outline and pins equal
release 1.1's (``make lef-compare``); its antenna figures follow the wires
behind the pins, which each layout routes anew.

===========  ==================================================================
View         Content
===========  ==================================================================
GDS          the routed block, SRAMs merged
LEF          abstract with pins, met5 strap ends and obstructions
Liberty      timing model at ss_100C_1v60 and at ff_n40C_1v95, func mode
netlist      gate-level Verilog with the scan chains stitched
SPEF         parasitics of the routed block at each of the two corners
SDC          constraints for func, shift and capture, each for both corners
             and for each corner alone, and their environment
===========  ==================================================================

Each mode's constraints come in three files. ``MODE.sdc`` is for a timer that
loads both corners in one session, and ``MODE_ss_100C_1v60.sdc`` and
``MODE_ff_n40C_1v95.sdc`` are for a timer that loads one corner at a time.
They differ only in the reference register of the port budgets, which the
block's constraints pick near the mean clock arrival at each corner. Loaded
the other way round, the port slacks differ from the block's by up to 0.014
ns. Each file, timed as it is meant, gives the block's port slacks within 1 ps
(``make handoff-sdc-compare`` and ``handoff-sdc-compare-corners``).

10. Four-flow derivative inkster_pdv4
=====================================

``inkster_pdv4`` is the block as handed off in release 2.1 at FLOWS = 4, for a
chip that needs four flows a direction. Its ports, port groups, edges, clocks,
resets, modes, budgets and test scheme are the block's, and its registers and
behaviour at four flows are given in the Inkster-PDV interface
specification, section 13. It is laid out in an outline of its own, with the
clock gates over buffered subtrees and the spare groups by the logic of the
design plan, section 15. Every figure in this section comes from its layout,
run 39, and the views in ``handoff/inkster_pdv4/`` are written from it by
``make pdv4-handoff``. Its main figures are given in the following table.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
die                                 2,094.40 x 1,937.20 um (4,057,272 um2)
core                                2,081.96 x 1,906.72 um
cells                               39,304 after synthesis; 669,964 um2 routed (no SRAMs, taps or fill), 852 spare and tie cells among them
signal pins                         301, on the block's edges
supply                              VDD and VSS, 1.80 V nominal
power, bench workload at tt         108.6 mW (estimate, 5 mW per SRAM)
static IR drop, each rail fed at    0.200% VDD, 0.210% VSS (estimate)
both edges
timing corners                      ss_100C_1v60 and ff_n40C_1v95
==================================  ==========================================

10.1 Pins and power grid
------------------------

The pins stand on the same edges and in the same order as the block's. The
west pins keep their places, the east pins move with the east edge (66.24 um
further east), and the north and south pins move 33.12 um east, so that the
clock pins stay over the middle of the die. The pin groups are given in the
following table, printed by ``scripts/pin_table.py`` from run 39's routed DEF.

=====  ==================  =====  ====  =========  ========
Edge   Group               Layer  Pins  From (um)  To (um)
=====  ==================  =====  ====  =========  ========
north  register requests   met2   73    864.11     981.87
north  register responses  met2   41    889.87     966.23
north  time reference      met2   2     862.27     863.19
north  clocks              met2   4     1,037.07   1,057.77
north  resets              met2   3     922.07     931.27
west   port A receive      met3   40    41.14      1,384.82
west   port A transmit     met3   40    438.26     944.18
east   port B receive      met3   40    41.14      1,376.66
east   port B transmit     met3   40    729.30     945.54
south  test inputs         met2   10    862.27     914.71
south  test outputs        met2   8     1,042.59   1,056.39
=====  ==================  =====  ====  =========  ========

The clock pins core_clk, ts_clk, axi_clk and scan_clk stand at 1,037.07,
1,043.97, 1,050.87 and 1,057.77 um on the north edge. The power grid is the
block's, over the wider die, and its met5 straps end on the west and east
edges at the block's positions (section 6.1), 70 for each net on each edge.

10.2 Port timing
----------------

The Liberty models of run 39, written as in section 4, give the figures in
the following table at a clock and data transition of 0.1 ns and an output
load of 0.020 pF.

==================  ==========  ===================  ===================  ===================  ===================
Group               Clock       Setup (ns), ss / ff  Hold (ns), ss / ff   Clock to out min,    Clock to out max,
                                                                          ss / ff (ns)         ss / ff (ns)
==================  ==========  ===================  ===================  ===================  ===================
port A receive      core_clk    2.790 / 0.886        1.936 / 0.757        4.247 / 1.501        4.385 / 1.529
port A transmit     core_clk    2.140 / 0.667        1.829 / 0.721        4.130 / 1.471        4.839 / 1.677
port B receive      core_clk    2.916 / 0.886        2.140 / 0.772        4.583 / 1.620        4.705 / 1.633
port B transmit     core_clk    2.761 / 0.716        1.825 / 0.713        4.440 / 1.581        5.417 / 1.908
register requests   axi_clk     0.616 / 0.073        2.277 / 0.890        \-                   \-
register responses  axi_clk     \-                   \-                   4.038 / 1.462        4.518 / 1.616
time reference      ts_clk      -0.633 / -0.297      1.423 / 0.533        \-                   \-
resets              own clock   -1.789 / -0.635      \-                   \-                   \-
==================  ==========  ===================  ===================  ===================  ===================

The ss model gives core_clk a minimum period of 12.045 ns, axi_clk 10.556 ns
and ts_clk 8.426 ns. The clock reaches the registers 0.550 to 3.258 ns after
the core_clk pin in the ss model, so the port figures above count against a
later clock than the block's.

10.3 Slots at four flows
------------------------

The 24 slots of each direction are shared by its flows, with no limit for one
flow. A frame holds its slot from its first word on rx until it has left on
tx (interface specification, section 10.4), so the flows of a direction
together must hold fewer than 24 frames at a time: the sum over the flows of
the frame rate times the time a frame is held, its delay and its own length
on each port, must stay under 24. One flow with a long delay can otherwise
take every slot, and frames of every flow of the direction, flow 0 included,
are then dropped as full and counted (section 4.1 there).

10.4 Test
---------

The derivative's chains have the block's pins and domains, with the lengths
of the following table, traced in run 39's routed netlist by
``scripts/scan_chains.py`` and confirmed by the scan shift simulation.

=====  ======  =========================  ========
Chain  Domain  Pins                       Length
=====  ======  =========================  ========
0      core    scan_in[0], scan_out[0]    1,773
1      core    scan_in[1], scan_out[1]    1,772
2      core    scan_in[2], scan_out[2]    1,772
3      core    scan_in[3], scan_out[3]    1,771
4      core    scan_in[4], scan_out[4]    1,772
5      core    scan_in[5], scan_out[5]    1,772
6      ts      scan_in[6], scan_out[6]    783
7      axi     scan_in[7], scan_out[7]    316
=====  ======  =========================  ========

The eight chains hold 11,731 cells in all.

10.5 Hand-off views
-------------------

``make pdv4-handoff`` writes the views of section 9 for the derivative, and
``handoff/inkster_pdv4/`` holds its LEF, its Liberty at each corner and its
constraints for each mode and corner. Sign-off compares them with the views
built from the checkout, and each mode's constraints give the layout's port
slacks within 1 ps (``make pdv4-handoff-sdc-compare`` and
``pdv4-handoff-sdc-compare-corners``, 1,818 port slacks).

10.6 Release 3.1 (ECO 3)
------------------------

Release 3.1 changes the derivative in metal alone (design plan, section 16;
run 45): bit 8 of FLOW_MODE of each of flows 1 to 3 reads DONE, which a flow
in MODE 3 sets when it has played its sequence, and REVISION reads 3
(interface specification, sections 9.3 and 13.6). Ports, pins, outline,
power grid, clock trees and test scheme are release 3.0's, and the abstract
equals release 3.0's byte for byte past its first line (``make
eco3-lef-equal``). The views in ``handoff/inkster_pdv4/`` are release 3.1's,
written from run 45 by ``make eco3-handoff``. Its Liberty models, read as in
section 10.2, give every port group's setup, hold and clock-to-output figure
within 0.004 ns of release 3.0's, and the ss model gives axi_clk a minimum
period of 10.565 ns (10.556 ns in release 3.0); core_clk and ts_clk keep
release 3.0's. The six DONE flip-flops are not on a scan chain and have no
reset: a test pattern that reads FLOW_MODE of flows 1 to 3 in capture must
mask read data bit 8 (test protocol, section 8), and the chain lengths of
section 10.4 stand.


10.7 Release 4.0 (revision B)
-----------------------------

Release 4.0 is revision B of the derivative (design plan, section 17; run
57): release 3.1's function, registers and ports in a second base layout
with a narrower outline, a shorter clock tree and spare groups by each flow.
Its views stand in ``handoff/inkster_pdv4b/``, written from run 57 by ``make
pdv4b-handoff``; the top module is still ``inkster_pdv4`` and REVISION reads
3, as in release 3.1, so the chip tells the two apart by its views and, in
test, by its chains. The following table gives what the chip sees change.

==================================  ===========================  ===========================
Figure                              Release 3.1                  Release 4.0
==================================  ===========================  ===========================
die                                 2,094.40 x 1,937.20 um       2,063.12 x 1,937.20 um
die area                            4,057,272 um2                3,996,677 um2
east edge pins                      at the east edge             31.28 um west, with the edge
north and south pins                862.27 to 1,057.77 um        846.63 to 1,042.13 um (15.64
                                                                 um west)
clock pins (core, ts, axi, scan)    1,037.07 to 1,057.77 um      1,021.43 to 1,042.13 um
clock tree from the pin, ss model   0.550 to 3.258 ns (core)     0.534 to 3.098 ns (core)
min. period, ss model               core 12.045, axi 10.565,     core 12.042, axi 11.551,
                                    ts 8.426 ns                  ts 8.104 ns
chains                              11,727 cells, DONE           11,733 cells, DONE on the
                                    unscanned                    chains
capture mask on read data bit 8     needed                       not needed
==================================  ===========================  ===========================

The pins keep their edges, layers, shapes, order and pitch; the west pins and
the y positions of the west and east pins are unchanged. The met5 straps end
on the west and east edges as in release 3.1 (section 10.1). The Liberty
models of run 57, read as in section 10.2, give the port figures of the
following table at ss.

==================  ==========  ===================  ===================  ===================
Group               Clock       Setup (ns), 3.1 /    Hold (ns), 3.1 /     Clock to out max
                                4.0                  4.0                  (ns), 3.1 / 4.0
==================  ==========  ===================  ===================  ===================
port A receive      core_clk    2.790 / 1.704        1.936 / 2.119        \-
port A transmit     core_clk    2.140 / 2.034        1.829 / 1.776        4.839 / 4.772
port B receive      core_clk    2.916 / 2.038        2.140 / 2.098        \-
port B transmit     core_clk    2.761 / 2.470        1.825 / 1.479        5.417 / 5.416
register requests   axi_clk     0.616 / -0.015       2.277 / 2.013        \-
register responses  axi_clk     \-                   \-                   4.519 / 4.548
time reference      ts_clk      -0.632 / 0.126       1.423 / 1.102        \-
resets              own clock   -1.790 / -1.525      \-                   \-
==================  ==========  ===================  ===================  ===================

Every figure stays within the port budgets, and the chip's own timing reads
these models. A chip floorplan made around release 3.1's abstract must move
its routes to the east, north and south pins, and balance its clocks against
the shorter tree.

11. Release 5.0
===============

Release 5.0 lays out the block (run 62) and revision B of the derivative (run
63) again, from sources in which a reset asserted at any time leaves every
transfer between domains whole or not started (design plan, section 3.1).
The figures of sections 3 to 8 are those of run 31 unless a section names
run 62; this section gives what the chip sees change. The block keeps
release 1.1's outline and pins, and its views stand in ``handoff/``.
Revision B's outline is 2,066.34 x 1,937.20 um (4,002,914 um2), 3.22 um
wider than release 4.0's, since the floorplan sizes it from the synthesized
area. Its east pins and met5 strap ends move east with the edge and its north
and south pins 1.38 um east, and they keep their edges, layers, shapes,
order and pitch. Its views stand in ``handoff/inkster_pdv4b/``.

The following table gives the behaviour that changes at the ports for both
designs.

=============================  ====================================================
Item                           Release 5.0
=============================  ====================================================
ToD register access            the ts side acknowledges one ts_clk cycle later,
                               so an access takes up to one axi_clk cycle more,
                               within the response bound of the interface
                               specification (section 8.1)
tx tvalid                      gated by the core reset synchronizer's output, so
                               its clock-to-output includes that output's net
                               (below); it still falls when core_rst_n falls
DONE (revision B)              cleared within three core_clk edges of a core
                               reset's assertion, where release 4.0 cleared it
                               at the first (not visible at the ports)
=============================  ====================================================

The Liberty models, read as in section 4, give the port figures of the
following table at ss, against those of release 2.1 (the block) and release
4.0 (revision B).

==================  ==========  =============================  =============================
Group               Clock       Block: 2.1 / 5.0 (ns)          Revision B: 4.0 / 5.0 (ns)
==================  ==========  =============================  =============================
port A receive      core_clk    setup 1.006 / 2.398            setup 1.704 / 2.603
port A transmit     core_clk    clock to out 4.992 / 6.454     clock to out 4.772 / 7.865
port B receive      core_clk    setup 1.791 / 1.751            setup 2.038 / 1.335
port B transmit     core_clk    clock to out 5.709 / 5.943     clock to out 5.416 / 8.529
register requests   axi_clk     setup 0.755 / 0.559            setup -0.015 / 0.711
register responses  axi_clk     clock to out 4.462 / 4.435     clock to out 4.548 / 4.391
time reference      ts_clk      setup -0.683 / -0.531          setup 0.126 / -0.697
core_clk tree       \-          0.532 to 3.066 / 0.543 to      0.534 to 3.098 / 0.551 to
                                3.142                          3.100
min. period         \-          core 11.940 / 12.276           core 12.042 / 12.097
==================  ==========  =============================  =============================

The transmit clock-to-output maxima now come from tx tvalid's path through
the core reset synchronizer's output net, which the func constraints time
against the port budgets: on run 63 at ss, b_tx_tvalid has +0.759 ns of
slack there (read by the timer on the extracted layout), and sign-off's
slack check passes on both runs. The other figures move with the new
placement. Every figure stays within
the port budgets, and the chip's own timing reads these models.

The chains of release 5.0 are given in the following table. The ts chain
holds 33 registers more in both designs, the ToD's held read data and its
access flag.

=====  ======  =========================  ==============  ==============
Chain  Domain  Pins                       Block (run 62)  Rev. B (run 63)
=====  ======  =========================  ==============  ==============
0      core    scan_in[0], scan_out[0]    1,638           1,774
1      core    scan_in[1], scan_out[1]    1,636           1,773
2      core    scan_in[2], scan_out[2]    1,637           1,773
3      core    scan_in[3], scan_out[3]    1,636           1,772
4      core    scan_in[4], scan_out[4]    1,636           1,773
5      core    scan_in[5], scan_out[5]    1,637           1,773
6      ts      scan_in[6], scan_out[6]    816             816
7      axi     scan_in[7], scan_out[7]    316             316
=====  ======  =========================  ==============  ==============

12. Release 5.1
===============

Release 5.1 lays out revision B of the derivative again (run 67) in release
5.0's outline, floorplan and pins, with buf_12 leaf and branch buffers in its
core_clk tree and 12 more spares (design plan, sections 17.3 and 17.4). Its
function, ports, pins, power grid and chains are release 5.0's, and its views
stand in ``handoff/inkster_pdv4b/``. The block is release 5.0's.

The Liberty models, read as in section 4, give revision B's port figures of
the following table at ss, against those of release 5.0.

==================  ==========  ==========================================
Group               Clock       Revision B: 5.0 / 5.1 (ns)
==================  ==========  ==========================================
port A receive      core_clk    setup 2.603 / 1.582
port A transmit     core_clk    clock to out 7.865 / 8.626
port B receive      core_clk    setup 1.335 / 1.486
port B transmit     core_clk    clock to out 8.529 / 8.383
register requests   axi_clk     setup 0.711 / 0.386
register responses  axi_clk     clock to out 4.391 / 4.386
time reference      ts_clk      setup -0.697 / -0.550
core_clk tree       \-          0.551 to 3.100 / 0.543 to 3.065
min. period         \-          core 12.097 / 12.137
==================  ==========  ==========================================

The transmit maxima still come from tx tvalid's path through the core reset
synchronizer's output net; on run 67 at ss, a_tx_tvalid has +0.349 ns of
slack against the port budget and b_tx_tvalid +0.603 ns (read by the timer on
the extracted layout with the func constraints), and sign-off's slack check
passes. The other figures move with the new placement and tree. Every figure
stays within the port budgets. The chains have release 5.0's lengths (section
11).

