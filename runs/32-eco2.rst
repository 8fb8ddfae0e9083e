.. ----------------------------------------------------------------------------
.. 32-eco2.rst : ECO 2 in metal only on release 2.0's spare cells
.. ----------------------------------------------------------------------------

Runs 32 and 33: ECO 2
=====================

ECO 2 makes MODE 3 of a flow "sequence once" (interface specification,
section 6) and sets REVISION to 2, in metal alone on run 31, the routed layout
of release 2.0 (plan, section 14). Run 32 is its first layout and run 33 the
one that is kept, built by ``make eco-layout`` from the commit that records
it.

Steps
-----

The ECO runs in three layout sessions and a splice, as the following table
gives (``eco/eco.mk``). Each session takes a few seconds.

====  ====================================================================
Step  Action
====  ====================================================================
1     ``flow/eco2.tcl`` on run 31's database: each new gate takes the nearest
      free spare of its kind, its inputs leave the tie net, its output drives
      a new net; 11 pins of release 2.0's cells move, among them those that
      turn _16135_ and _16466_ to their new function; the wires of the
      touched nets are taken off; patched DEF, netlist and pin order written
2     ``flow/eco2_route.tcl`` on the patched DEF: every other net becomes a
      special net with its shapes as special wires, and the touched nets are
      routed by global and detailed routing on met1 to met3
3     ``scripts/def_splice.py``: the touched nets' wiring goes into the
      patched DEF, which is the ECO's DEF
4     ``flow/eco2_finish.tcl`` on the spliced DEF, with the pins in release
      2.0's order: antenna check, placement check, database for the hand-off
      views
5     parasitics at ss, ff and tt (OpenROAD) and the GDS merge
====  ====================================================================

The change's reason
-------------------

The bench's sequence-once run, with the patched model and bench, fails on
release 2.0's RTL (``make once-release``), whose MODE 3 frames leave with
zero delay, and passes on the patched RTL (``make once``) and, in sign-off's
gate-level runs, on run 33's netlist::

   ERROR 266880.0 ns cycle 20850: AB frame 1 (flow 1, 64 bytes): delay 450 ns applied as 0.0 ns with nothing ahead
   BENCH FAIL (40 errors in run once)

Run 32: the first layout
------------------------

Run 32 took 8 group spares as section 14.3 first planned them, with the old
drivers of the two profile-read terms left to drive nothing. Equivalence with
the patched RTL's netlist, the frozen layers, the goals, DRC, LVS, antennas,
power, IR drop, the gate-level bench and every slack passed, and the
electrical check failed::

   FAIL  electrical   22 of 28 items passed
           fail slew/func/ss_100C_1v60: 32 pins over; worst _17156_/B 1.234 ns (at most 0.5), spare_centre_14_4/Y 1.234 ns (at most 0.5)
           fail slew/func/tt_025C_1v80: 2 pins over; worst _17156_/B 0.6657 ns (at most 0.5), spare_centre_14_4/Y 0.6656 ns (at most 0.5)
   SIGNOFF FAIL inkster_pdv_eco2 (not signed off): 29 passed; failed: design, electrical

Every pin over the limit was on a touched net: an x1 spare, or an x1 gate of
release 2.0 that gained a spare's pin, driving 100 to 215 um to or from the
nearest group. The worst was an o21ai_1 driving a nand3_4's input over 130
um. The design check failed on 13 bench runs, since sign-off allows 12 and the
block's bench has 12; the sequence-once run now follows the delay run in the
same run (``+test=delay +then=once``).

Two more attempts followed. Routing the touched nets with three times the
spacing, to cut their coupling, made them longer and the worst slew 1.45 ns
(a trial on run 32's patch, not kept). Reusing the two freed gates in place
(the AB read term's o22ai with mode[1] and its inverse on its B pins, and the
BA read term's o21ai as the BA position step) took the worst pins, the
nand3_4 input and the nor2_1 into a clkbuf_4, off the list. With the two AB
gates in one group (a gate that feeds another new gate is placed for both),
this is run 33. A trial with the two AB gates in different groups left 24 pins
(worst 0.87 ns), and one with the other pair of spares in group 13 left 20
(worst 0.96 ns). The nets that stay over the limit are those that an x1 gate
of release 2.0 drives to a spare 100 um or more away, which no spare position
avoids.

Run 33: the kept layout
-----------------------

``make eco-signoff-record`` on run 33 ended as follows (excerpt).

::

   PASS  rebuilt      12 of 12 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       10 of 10 items passed
   OPEN  electrical   25 of 28 items passed
           fail slew/func/ss_100C_1v60: 22 pins over; worst spare_centre_13_1/A 0.9079 ns (at most 0.5), _17105_/B_N 0.9079 ns (at most 0.5) [open: ...]
   PASS  slack        60 of 60 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        11 of 11 items passed
   figures: ... synth_cells=34651 ... power_mw=111.33 ... setup_slack_ns=0.38371 hold_slack_ns=0.091533 ...
   SIGNOFF OPEN inkster_pdv_eco2 (not signed off): 30 passed; open: electrical; not applicable: levels, faults, record

The frozen check found 0 changes in base_layers, ports, pins, pin_order,
outline, clock_tree, via3, met4, via4 and met5, and the goals gave 0 cells
added, removed, moved or resized and 26 nets rerouted (at most 26). The 22
pins over the slew limit at ss lie on 5 nets (the same in shift and capture,
none at tt or ff), and stand in ``signoff/pending``.

===============================  ==============================  ==========  ==========
Net                              Driver                          Length      Slew at ss
===============================  ==============================  ==========  ==========
_05657_                          _17101_, o21ai_1                133 um      0.91 ns
_05742_                          _17186_, a221oi_2               77 um       0.72 ns
_05636_                          _17080_, nand2_1                133 um      0.68 ns
u_ab.u_delay.mode_q[1][1]        sdfrtp_1                        161 um      0.65 ns
eco2_ab_step                     spare_centre_13_7, nand2_1      148 um      0.52 ns
===============================  ==============================  ==========  ==========

Spares and nets
---------------

The spares used are given in the following table, with the distance from the
spare to the middle of the pins on its nets (Manhattan).

=========  =======  ==================  =====================  ==========
Gate       Kind     Spare               Region                 Distance
=========  =======  ==================  =====================  ==========
ab_last    nand2_1  spare_centre_13_1   center channel, 13     115 um
ab_step    nand2_1  spare_centre_13_7   center channel, 13     124 um
ba_draw    nand2_1  spare_centre_14_1   center channel, 14     125 um
ba_more    inv_1    spare_centre_14_0   center channel, 14     68 um
rev_low    inv_1    spare_centre_16_0   center channel, 16     40 um
rev_odd    nand2_1  spare_centre_16_1   center channel, 16     37 um
=========  =======  ==================  =====================  ==========

The spares left, all with their inputs on their tie nets, are given in the
following table by region and kind (a21oi, a222oi, a22oi, a2bb2oi, dfxtp, inv,
mux2, nand2, nor2, o21ai, o22ai, or2, xor2, all x1).

============================  ===  ====  ===  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===  =====
Region                        a21  a222  a22  a2bb  dfx  inv  mux  nd2  nr2  o21  o22  or2  xor  Total
============================  ===  ====  ===  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===  =====
cluster beside AB delay gen.  16   4     16   8     4    64   8    8    8    16   8    4    4    168
cluster beside BA delay gen.  16   4     16   8     4    64   8    8    8    16   8    4    4    168
center channel, 18 groups     18   0     0    0     4    52   18   32   36   18   0    0    0    178
west and east outer channels  14   0     0    0     4    42   14   28   28   14   0    0    0    144
read channels (6 groups)      6    0     0    0     2    18   6    12   12   6    0    0    0    62
total                         70   8     32   16    18   240  54   88   92   70   16   8    8    720
============================  ===  ====  ===  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===  =====

The patch touches 26 nets, 25 routed again and _05008_ gone (plan, section
14.4); sign-off counts 26 rerouted. The new wiring uses met1, met2 and met3,
with mcon, via and via2. ``make eco-mask-layers`` compares the GDS with
release 2.0's: the instances of the kit's cells and the SRAM are the same,
the via cells differ (L1M1 22 removed and 28 added, M1M2 29 and 98, M2M3 0
and 44, no M3M4 or M4M5), and the top cell's shapes differ on met1, met2 and
met3 alone. A flat XOR of every layer of run 32's GDS, before the comparison
was cut down to the top cell, found differences on mcon, met1, via, met2, via2
and met3 only, and none on li1, whose via enclosures lie within the cells'
pins. The masks cut by the change are therefore mcon to met3.

Timing of the new logic
-----------------------

``make eco-paths`` reads the worst paths through the used spares and through
each touched net, in func and capture, on run 33's extracted wires. The worst
path through a new gate has +4.070 ns of setup at ss (AB position_q[1][0] to
position_q[1][4], through ab_last and ab_step) and +0.762 ns of hold at ff (AB
mode_q[1][1] to position_q[1][2]), the same in capture. Through the touched
nets the worst setup is +1.427 ns, on the BA mode bit 1 to the profile address
register through _04953_ and _05007_, nets that only lost a load. The
position registers' worst setup slack at ss fell from 6.085 ns (AB) and 5.846
ns (BA) in run 31 to 4.070 and 4.905 ns.

Before and after
----------------

The following table compares run 33 with run 31, both read by sign-off and
the project's checks.

=============================================  ====================  ===================
Figure                                         Run 31 (release 2.0)  Run 33 (ECO 2)
=============================================  ====================  ===================
setup, func and capture at ss                  +0.384 ns             +0.384 ns
setup, shift at ss                             +6.750 ns             +6.750 ns
setup, func and capture at ff                  +1.162 ns             +1.162 ns
hold, func at ff                               +0.139 ns             +0.138 ns
hold, shift at ff                              +0.0915 ns            +0.0915 ns
hold, capture at ff                            +0.141 ns             +0.141 ns
hold, func at tt                               +0.250 ns             +0.249 ns
core_clk insertion delay and skew at ss        3.262, 0.496 ns       3.262, 0.496 ns
ts_clk insertion delay and skew at ss          2.269, 0.059 ns       2.269, 0.059 ns
clock pin slew at tt (own clock report)        146 ps                146 ps
slew over 0.5 ns on data pins at ss            none                  22 pins, 0.908 ns
static IR drop (est.)                          0.206%                0.206%
power at tt, bench workload (est.)             111.33 mW             111.33 mW
wire length                                    2,986,562 um          2,987,887 um
DRC, LVS, antennas                             clean                 clean
frozen: base layers, pins, clock tree, via3    \-                    0 changes
to met5
cells added, removed, moved, resized           \-                    0, 0, 0, 0
nets rerouted                                  \-                    26
=============================================  ====================  ===================

The project's checks on run 33 passed: the clock report and the insertion
budget, the SRAM timing report, the floorplan and gate check, the Gray
spread, the scan shift through every chain of the routed netlist, the
four-state check, the controller simulations with and without routed delays,
the proof of the time copies, the wrap bench on the RTL and the routed
netlist, the hand-off constraint comparisons, and the abstract's outline and
pins against release 2.0's; the ECO's abstract equals release 2.0's byte for
byte past its first line.

Picture
-------

``make eco-picture`` marks the six used spares on the layout, in the center
channel's north half by the register bus (runs/images/eco2.png).

Not checked
-----------

The ECO's slew misses at ss are open (``signoff/pending``). The timed
controller simulation and the scan shift run on the routed netlist, in which
the spares are not scanned, as in release 2.0. The spare selection rule was
not tried with the clusters, which stand 390 to 1,000 um from the changed
logic.
