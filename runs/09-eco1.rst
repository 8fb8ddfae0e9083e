.. ----------------------------------------------------------------------------
.. 09-eco1.rst : ECO 1, the release compare across the wrap
.. ----------------------------------------------------------------------------

Run 09: ECO 1, the release compare across the wrap
==================================================

This run applies ECO 1 (plan, section 11) to the routed database of release
1.0 (run 08, commit 0ac8faa's layout), with the ECO script of commit e407628,
at 8 threads. It ran ``make eco-layout eco-gds``, the project's checks on the
ECO's layout (``make eco-CHECK``), the wrap bench (``make wrap-sim*``) and
``make eco-signoff-record``, which ended::

   SIGNOFF PASS inkster_pdv_eco1: 31 passed; not applicable: levels, faults, record

The change and its reason
-------------------------

The release compare of release 1.0 took now >= T as unsigned 64-bit values
(design review, R4-1). The wrap bench starts the core time value a few
microseconds before the wrap, and on release 1.0's RTL it fails in both ways
that the interface specification (section 5.2) now describes::

   early release: AB frame A2 (flow 1, delay 3000 ns) left at cycle 779, 2986.0 ns before its target (delay applied as 0.0 ns)
   stall: BA flow 1 stopped at BA frame B1 (flow 1, delay 4999 ns), due on tx at cycle 972: 3 frames not sent by the end, 690 cycles (8832.0 ns) later

Release 1.0's routed netlist fails with the same two lines. The stall figure
is a lower bound, since the run ends 8.8 us after the frame was due, and the
buffer-full drops that a long stall brings are not reached in so short a run.

ECO 1 takes eligibility from the sign of now - T modulo 2^64 and adds
REVISION = 1 at 0x00C. On the patched RTL, on its synthesized netlist and on
the ECO's routed netlist the same bench passes::

   PASS wrap: 11 frames, 2 targets beyond the wrap and 1 in the last step before it, delay error at most 5.8 ns, correction error at most 7.6 ns

Setting the core time value
---------------------------

No port sets the core time value, and the fastest increment reaches the wrap
only after about 2^30 cycles, so the wrap bench (``tests/wrap/wrap_tb.sv`` in
the patched copy) moves it. Two cycles before the last word of frame B1 it adds
one shift to the time base, the four copies beside the parsers and
rewriters, ``now_q`` and ``stamp_time_q``, and sets each accumulator's
successors (``middle_next``, ``top_next``) from the new value. B1's target then
lies 3 ns before the wrap, and every step is a whole number of 10 ns ticks, so
the last value of now before the wrap lies at least 5 ns below it. On the RTL
the registers are forced at the falling edge before the edge and released. On
a netlist the flops keep the RTL's register names, and an include generated
from the netlist (``tests/wrap/time_registers.py``) forces each flop's D pin to
its next value plus the shift for one rising edge. Every cycle the bench checks
that each copy equals the time base its lag earlier, through the shift and the
wrap. The signoff bench may not reach inside the design and already has its
twelve runs, so the wrap case is a bench of its own, run by make on the RTL and
on both netlists in the simulator of the project's own checks.

Cones and patch
---------------

Synthesis of the patched RTL gave 38,336 cells. A first attempt hashed every
register's cone by structure in both netlists, with buffers and inverter pairs
taken out: 8,753 of 25,533 register and port inputs differed, because synthesis
maps unchanged logic differently. The patch therefore copies the whole data
cone of each register in ``eco/changed_registers.txt`` (19 register inputs)
from the patched netlist, down to registers, SRAMs and ports. The cone report
gave::

   changed endpoints 19
   gates copied from the new netlist 915
       295 sky130_fd_sc_hd__inv_1
        95 sky130_fd_sc_hd__nand2_1
        67 sky130_fd_sc_hd__o21ai_0
        43 sky130_fd_sc_hd__a32o_1
   leaf nets taken from the layout 467

The ECO script logged::

   eco1: start database with 182655 cells
   eco1: 915 cells and 19 register inputs from the patch
   eco1: 561 dead cells removed
   eco1: 2209 nets open to repair, 53694 held
   eco1: 1303 cells added, 561 removed

The whole script ran in under a minute. Repair buffered 352 of the open nets
for slew and capacitance and sized and rebuilt copied gates for setup, and no
hold repair was needed. Detailed routing went from 1,468 markers to none in six
passes, the router added 5 antenna diodes and 3 jumpers, and check_antennas
found nothing.

Equivalence of the final netlist with the patched netlist passed register by
register, which shows that the list of changed registers is complete.

First runs
----------

The first ECO runs moved 27 start cells, although they were locked for
legalization. Timing repair moves cells off the rails that sag most, and the
router's antenna jumpers and diodes move neighbours. The start cells are now
locked from repair to fill, and no start cell moves.

The first hand-off abstract differed from release 1.0's in the antenna figures
of a_tx_tready, because hold repair had put a buffer on the net of that pin.
Repair then worked on global-route estimates of the whole block, so it also
added hold buffers on paths of release 1.0 that had passed sign-off on
extracted wires: two of them on the path from a_tx_tready to the BA rewriter
took its slack from 1.334 to 0.859 ns and raised port A's transmit setup in the
Liberty model from 2.181 to 2.616 ns at ss. Repair may now change only the
2,209 nets that the patch touched, with every other net held, and the nets on
the pins are held too. The abstract then equals release 1.0's byte for byte,
and the port timing of the Liberty models equals release 1.0's but for 0.015
ns more clock to output on the register responses at ss (0.003 ns at ff). With
the other nets held, a setup margin of 0.10 ns left the new logic at 0.299 ns
on the extracted wires, below release 1.0's worst path. The margin is now 0.50
ns, which leaves 1.081 ns.

The first hand-off constraint comparison on the ECO's layout failed by 6 ps on
the AXI4-Lite ports, because the comparison script read release 1.0's layout
by default. The make targets now pass the layout of the run.

Cells and nets
--------------

Sign-off's frozen check compared the ECO's layout with release 1.0's routed DEF
and gave the figures of the following table, against the plan's targets.

==============  =======  ======  ============================================
Figure          Target   Run 09  Content
==============  =======  ======  ============================================
cells_added     1,600    1,298   872 copied gates, 85 gates that repair
                                 rebuilt from 43 of them, 341 slew and
                                 capacitance buffers
cells_removed   600      561     the old cones' gates and buffers
cells_resized   0        0
cells_moved     0        0
nets_rerouted   4,000    3,116
==============  =======  ======  ============================================

The script counts 1,303 new cells, 5 more than sign-off, which are the
router's antenna diodes. The removed cells are listed, with their reason,
under ``[frozen] except`` (``signoff/inkster_pdv_eco1.removed.toml``,
generated), and the ECO's make rule fails where the list and the script's
removals differ. Pins, pin order, outline, ports and the clock tree passed
unchanged.

Worst paths through the new logic
---------------------------------

``make eco-paths`` reads the worst setup path through the copied gates at ss
and the worst hold path at ff, in func with the extracted wires::

   ECO paths, func, setup at ss_100C_1v60: worst slack 1.081 ns through 872 new cells
   Startpoint: u_ab.now_q[24]$_DFF_P_
   Endpoint: u_ab.u_delay.release_slot[2]$_DFF_PP0_
   ECO paths, func, hold at ff_n40C_1v95: worst slack 0.313 ns through 872 new cells

The setup path runs from a bit of the core time value through the
subtraction's carry tree to the sign, the pick and the release slot, with 7
repair buffers on its way. The new logic keeps 0.694 ns more than the block's
worst path (0.387 ns).

Before and after
----------------

Both columns are sign-off's figures, run 08 from its record run and run 09 from
this run's. The clock figures are the project's clock report at ss in func.

======================================  ========================  ========================
Figure                                  Run 08                    Run 09
======================================  ========================  ========================
setup, func, ss / ff (ns)               +0.387 / +1.161           +0.387 / +1.161
setup, shift, ss / ff (ns)              +6.465 / +8.758           +6.465 / +8.758
setup, capture, ss / ff (ns)            +0.387 / +1.161           +0.387 / +1.161
hold, func, ss / ff (ns)                +0.517 / +0.112           +0.517 / +0.113
hold, shift, ss / ff (ns)               +0.565 / +0.110           +0.569 / +0.110
hold, capture, ss / ff (ns)             +0.565 / +0.149           +0.569 / +0.149
core_clk insertion delay, skew (ns)     3.350, 0.488              3.350, 0.488
ts_clk insertion delay, skew (ns)       2.172, 0.101              2.172, 0.101
clock pin slew at tt (ps)               121.1                     121.1
Gray tick spread, ss / ff (ns)          1.267 / 0.859             1.267 / 0.859
static IR drop (%, est.)                0.238                     0.239
power, bench workload at tt (mW, est.)  147.9                     148.1
cell area (um2)                         628,314                   632,646
wire length (um)                        3,037,046                 3,088,947
DRC, 236 KLayout rules                  clean                     clean
LVS                                     182,655 instances, clean  182,927 instances, clean
antennas                                clean                     clean
======================================  ========================  ========================

The worst setup and hold paths of the block are unchanged, and the new logic
keeps 1.081 ns of setup margin. The port timing of the hand-off models is that
of release 1.0 but for 0.015 ns more clock to output on the register responses
at ss.

Project's checks on the ECO's layout
------------------------------------

Each passed: the clock report in every mode at ss and ff, the clock budget,
the SRAM timing report, scan shift through the 8 chains of the routed netlist
(21,849 bits), the four-state check on the patched RTL, the zero-delay and the
timed controller simulations (32 captures at ss and ff), the floorplan check
(88 items), the Gray spread, and the hand-off constraint comparison with both
corners in a session and with one corner a session (1,818 port slacks each,
equal within 1 ps).

Timing checks of the timed simulation
-------------------------------------

The timed controller simulation now gives every failed timing check a cause
(design review, R4-2). Every one is a setup check. On the ECO's layout it
reported::

   ss_100C_1v60: timing checks: 26 violations, 16 before reset, 4 at first synchronizer stages, 6 at entry, 0 at the controllers' cells, 0 without a known cause
   ff_n40C_1v95: timing checks: 20 violations, 0 before reset, 20 at first synchronizer stages, 0 at entry, 0 at the controllers' cells, 0 without a known cause

The causes were traced on release 1.0's layout, which gave 28 at ss (8 after
reset) and 19 at ff (all after reset), as the following table gives them.

======  ========================================  ==================================================
Corner  Cells, pin, time                          Cause
======  ========================================  ==================================================
ss      20 registers of u_ab's parser, buffer     Before reset: scan_en, low from time zero, reaches
        and rewriter, SCE, 8.8 to 9.3 ns          SCE 8.8 to 9.3 ns later, at the first core_clk
                                                  edge.
ss      u_timebase.g_tick_sync[2].u_sync.stage1,  The Gray tick count from ts_clk at its first
        D, 469.9 ns                               synchronizer stage, an asynchronous crossing.
ss      6 registers of u_ab's rewriter and        Scan entry: scan_en rose at 611.0 ns and reached
        buffer, SCE, 623.3 to 623.7 ns            these SCE pins 12.3 to 12.7 ns later, in the first
                                                  of the core_clk edges that still pass after entry.
                                                  The state is lost at entry and the first load
                                                  overwrites it.
ss      u_clk_ts.u_scan_en_sync.stage1, D,        The fall of scan_en at a capture, at the first
        8,410.3 ns                                stage of its synchronizer, where the bench takes
                                                  either slot.
ff      18 bits of u_timebase.g_tick_sync,        Scan exit with the resets low: the first ts_clk
        stage1, D, 20,896.9 ns                    edge clears the Gray count through its synchronous
                                                  reset, every set bit at once, and the first stages
                                                  sample it.
ff      u_timebase.g_tick_sync[1].u_sync.stage1,  A Gray tick step after exit at its first
        D, 21,217.0 ns                            synchronizer stage.
======  ========================================  ==================================================

None is a fault of the design or of the bench's timing. The bench raises
test_mode and scan_en 3.0 ns after axi_clk falls, which the test protocol
allows. A check that no cause covers now fails the run, and a tight setup limit
at a time-base synchronizer, outside the controllers, is a fifth bad input that
makes it fail. The synchronizer cause is granted by instance name
(``*_sync.stage1``), and checks before reset are not judged.

Hand-off views
--------------

``make eco-handoff`` built the views from the ECO's database. The LEF equals
release 1.0's. Each mode's constraints now come in three files: one for a
timer that loads both corners in a session, and one for each corner alone,
whose port budgets name the reference pins that the block's constraints pick
at that corner (design review, R4-3). Timed one corner a session, the
hand-off constraints now give the block's port slacks exactly, where release
1.0's were up to 0.0136 ns off. The committed views in ``handoff/`` are those
of ECO 1.

Metal-only version
------------------

Release 1.0 has no spare cells. A metal-only version of this ECO would have
needed about 604 spare gates for the four compares and a few for the revision
bit (plan, section 11.5), in the centre channel beside the two delay
generators. That is far more than a spare-cell plan of 1 to 2% spread over the
whole block offers near one unit, so a plan for later changes of this kind
should put a cluster of spare inverters and two-level AOI and OAI gates
beside each delay generator.

Not checked
-----------

- The wrap bench runs one fixed scenario of 11 frames at the reset
  increments, with delays on one flow and a single shift of the time. No run
  holds a frame at the head for 2^47 ns or more.
- The wrap bench runs in the project's simulator only, not in the sign-off's
  bench, so gatesim and mutants do not use it.
- The revision's spare-cell count is an estimate, not synthesized.
- The equivalence of the two netlists is sign-off's, with scan_en and
  test_mode held low; scan and capture on the ECO's layout rest on the scan
  shift and the controller simulations.
