.. ----------------------------------------------------------------------------
.. 40-eco3.rst : ECO 3 in metal only on the derivative's spares by the logic
.. ----------------------------------------------------------------------------

Runs 40 to 45: ECO 3
====================

ECO 3 adds DONE, bit 8 of FLOW_MODE of each of flows 1 to 3 in both
directions, to the derivative ``inkster_pdv4`` and sets its REVISION to 3
(interface specification, sections 9.3 and 13.6), in metal alone on run 39,
the routed layout of release 3.0 (plan, section 16). It is the first change
made on the spare groups that the derivative placed by the logic (plan,
section 15.5). Runs 40 to 44 are its trial layouts and run 45 the one that is
kept, built by ``make eco3-gds`` from commit 89d89d9 and rebuilt
byte-identically by later commits (``make derivative-defs-equal``).

Steps
-----

The ECO runs as the following table gives (``eco3/eco3.mk``). Steps 1 to 3
run three times: each pass after the first holds the wiring of the nets
routed again for room that the pass before took far round the groups
(``scripts/route_detours.py``). Each session takes a few minutes.

====  ====================================================================
Step  Action
====  ====================================================================
0     ``make eco3-synth``: the patched RTL (``eco3/rtl.patch`` on the
      derivative's copy, ``eco3/derive.py``) through the derivative's
      synthesis; its netlist is the reference of the ECO's equivalence
1     ``flow/eco3.tcl`` on run 39's database: each gate of the change takes
      the spare of its kind and group that the script names (plan, section
      16.3), its inputs leave the tie net, its output drives a new net; 9
      pins of release 3.0's cells move; a tie net that would lose its last
      pin keeps a free spare's input; the wires of the touched nets and of
      the nets routed again for room are taken off; patched DEF, netlist and
      pin order written
2     ``flow/eco2_route.tcl`` on the patched DEF: every other net becomes a
      special net with its shapes as special wires, and the touched nets
      are routed by global and detailed routing on met1 to met3, with
      further calls of the detailed router while faults are left
3     ``scripts/def_splice.py``: the routed nets' wiring goes into the
      patched DEF
4     ``scripts/route_detours.py``: the nets routed again for room whose new
      route is far longer than run 39's keep run 39's wires in the next pass
5     ``flow/eco2_finish.tcl`` on the spliced DEF, with the pins in release
      3.0's order: antenna check, placement check, database for the hand-off
      views
6     parasitics at ss, ff and tt (OpenROAD) and the GDS merge
====  ====================================================================

The change's reason
-------------------

The bench's DONE run (``+test=done``, chained after the run reset_domains),
with the patched model and bench, fails on release 3.0's derivative, whose
FLOW_MODE bit 8 reads 0 and whose REVISION reads 2 (``make done-release``),
and passes on the patched RTL (``make done``) and, in sign-off's gate-level
runs, on run 45's netlist::

   ERROR 10867.2 ns cycle 848: 000c REVISION reads 00000002, expected 00000003
   ERROR 300096.0 ns cycle 23444: AB flow 1 DONE read 0, model 1, MODE 3, after a frame of flow 1
   ERROR 301888.0 ns cycle 23584: AB flow 1 DONE read 0, model 1, MODE 3, after a dropped frame of flow 2
   BENCH FAIL (40 errors in run done)

The same run on the patched RTL ends::

   1403968.0 ns: 3480 frames scored in 109685 cycles
   BENCH PASS

Runs 40 to 44: the trial layouts
--------------------------------

The trial layouts went as plan section 16.6 gives; none of them was signed
off.

- Run 40 took the nearest group spares for the terms as
  ``scripts/eco_terms.py`` first found them. Ten of those nets had wiring on
  met4, which the change must leave as release 3.0 has it, and the router
  left 37 faults at the AB groups.
- Run 41 took terms without met4 wiring and spread the gates over the three
  groups of each direction; the router left 45 faults at the pins of the AB
  spare rows, among the densest wiring of the block, after four calls.
- Run 42 routed again, with the touched nets, the 492 short nets whose pins
  and wires lie in a window around each AB group, and routed clean. Project
  slew report: 8 nets over 0.5 ns at ss, worst 0.727 ns on _05506_ (BA flow
  2's commit, a nor2_2, 86 um to a buf_4).
- Run 43 put a buf_4 or inv_4 on each flip-flop output that leaves its group,
  stronger taps for BA flows 1 and 2 and a repeater for net75027: 3 nets
  over, _05506_ 0.727 ns, _03922_ (BA read select, nand3_1) 0.644 ns and
  _04878_ (AB flow 2's commit, nor2_1) 0.628 ns.
- Run 44 handed the loads of weak drivers to the buffered copy, took AB flow
  2's commit from its inverter and BA flow 2's set from _06811_: 1 net over,
  _05506_ 0.634 ns. Its nearest free spare of any kind stood 78 um away, and
  the net carried 30 fF against 27 fF at the limit.

Run 45: the kept layout
-----------------------

Run 45 rebuilds BA flow 2's commit from the direction's commit (net88351)
and the flow-2 decode (_05302_), which stand by the groups, and routes in
three passes; the second and third hold 6 nets routed again for room whose
first new routes went far round (net75184, _03638_, _06105_, net78203,
net81033 and u_ab.u_delay.state_q[2][8]). The touched nets are 126 and the
nets routed again for room 488, 614 in all; the router ended with 0 faults
and the finish with 0 antenna faults. The project's slew report on the
extracted wires (``make eco3-net-slews``) reads::

   net slews: 614 nets, 0 over 0.5 ns at ss

with the worst, 0.473 ns, on u_ba.u_delay.mode_q[3][0] at the SCD pin of
u_ba.u_delay.state_q[3][1], a room net of run 39's drivers. The report reads
the flow's extraction (``flow/extract.tcl``) with OpenROAD; sign-off's
electrical check, on its own extraction, reads 0.376 ns worst over every pin
at ss (below), so the project's report is the stricter of the two on these
nets.

``make eco3-signoff-record`` on run 45 ended as follows (excerpt, notes
left out).

::

   PASS  rebuilt      12 of 12 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  frozen       10 of 10 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  bench        18 of 18 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        12 of 12 items passed
   figures: ... synth_cells=39172 ... cell_area_um2=6.6996e+05 wire_length_um=3.1816e+06 power_mw=108.58 ... setup_slack_ns=0.37724 hold_slack_ns=0.10603 ...
   SIGNOFF PASS inkster_pdv4_eco3: 31 passed; not applicable: levels, faults, record

The frozen check found 0 changes in base_layers, ports, pins, pin_order,
outline, clock_tree, via3, met4, via4 and met5; the goals gave 0 cells added,
removed, moved or resized, and sign-off counts 394 nets whose wiring differs
from run 39's, of the 614 that the ECO routes (at most 614). Equivalence
proved 11,772 of 11,772 registers' next states, the six DONE flip-flops
among them, against the patched RTL's netlist (39,172 cells). The gate-level
runs passed on the patched RTL's netlist and run 45's routed netlist, the
DONE run (``+test=reset_domains +then=done``) among them, and the mutants 30
of 30 (control 19 of 20, the parser's idle-gap survivor as in release 3.0);
coverage 1,409 of 1,414 lines. The worst slew at ss over every pin is 0.376
ns, at an SRAM address pin, as in run 39; the slack figures are run 39's to
the picosecond (setup +0.377 ns, func at ss; hold +0.106 ns, shift at ff).
The record wrote its 17 figures to ``runs/signoff.csv``.

Spares used
-----------

The 70 spares used are given in the following table (``make
eco3-net-slews``, which writes it from the layout with
``scripts/eco_spare_table.py``): each gate with its kind and spare, the
distance from the spare to the middle of the pins on its nets (Manhattan),
the routed length of the net that the spare drives, and that net's worst
slew at ss against the 0.5 ns limit. The groups are those of plan section
15.5 (ab_delay_mode, ab_delay_window, ab_delay_state, the BA three and
regs_address).

============  =======  =======================  ============  ===========  ===============
Gate          Kind     Spare (spare_logic_...)  To pins (um)  Routed (um)  Slew at ss (ns)
============  =======  =======================  ============  ===========  ===============
ab1_commit    nor2_1   ab_delay_mode_2          32            11           0.211
ab1_mode      nand2_1  ab_delay_mode_10         26            4            0.091
ab1_set       nor2_1   ab_delay_mode_11         24            11           0.207
ab1_hold      o21ai_1  ab_delay_mode_4          25            6            0.255
ab1_mode_n    inv_1    ab_delay_mode_0          10            12           0.096
ab1_next      a21oi_1  ab_delay_mode_3          0             15           0.248
ab1_done      dfxtp_1  ab_delay_mode_6          8             26           0.183
ab1_done_b    buf_4    ab_delay_mode_8          19            141          0.160
ab2_last      inv_1    ab_delay_mode_12         28            8            0.095
ab2_mode0     nand2_1  ab_delay_mode_1          25            8            0.115
ab2_ready     inv_1    ab_delay_mode_9          8             132          0.379
ab2_set       mux2_1   ab_delay_mode_5          12            63           0.257
ab2_hold      o21ai_1  ab_delay_window_4        60            9            0.214
ab2_mode      inv_4    ab_delay_mode_7          27            115          0.135
ab2_next      nor2_1   ab_delay_window_2        40            36           0.336
ab2_next_b    buf_4    ab_delay_window_8        24            155          0.180
ab2_done      dfxtp_1  ab_delay_state_6         128           33           0.207
ab2_done_b    buf_4    ab_delay_state_8         42            110          0.133
ab3_commit    nand2_1  ab_delay_window_1        42            14           0.154
ab3_set       nor2_1   ab_delay_window_11       25            8            0.180
ab3_hold      a21oi_1  ab_delay_window_3        19            12           0.266
ab3_next      mux2_1   ab_delay_window_5        2             7            0.115
ab3_done      dfxtp_1  ab_delay_window_6        8             22           0.253
ab3_done_b    inv_4    ab_delay_window_7        14            215          0.225
ab_read1      nand2_1  ab_delay_window_10       42            4            0.114
ab_read1_b    inv_1    ab_delay_window_9        3             116          0.353
ab_read2_n    nand2_1  ab_delay_state_10        80            4            0.132
ab_read2      nor2_1   ab_delay_state_11        89            6            0.227
ab_read3      nor2_1   ab_delay_state_2         112           3            0.166
ab_read23     a21oi_1  ab_delay_state_3         5             7            0.179
ab_read_n     mux2_1   ab_delay_state_5         46            12           0.136
ab_keep_r     inv_1    ab_delay_window_0        16            123          0.366
ab_keep_s     inv_1    ab_delay_state_12        109           11           0.105
ab_keep_n     nand2_1  ab_delay_state_1         11            25           0.251
ab_keep       inv_4    ab_delay_state_7         26            99           0.124
ba1_commit_b  buf_4    ba_delay_mode_8          35            99           0.143
ba1_commit    nand2_1  ba_delay_mode_1          34            5            0.096
ba1_set       nor2_1   ba_delay_mode_11         27            6            0.169
ba1_hold      o21ai_1  ba_delay_mode_4          29            2            0.191
ba1_next      mux2_1   ba_delay_mode_5          27            7            0.111
ba1_done      dfxtp_1  ba_delay_mode_6          6             116          0.426
ba2_commit    a21oi_1  ba_delay_mode_3          52            16           0.277
ba2_mode      nor2_1   ba_delay_window_2        88            16           0.227
ba2_set_n     nand2_1  ba_delay_mode_10         136           2            0.084
ba2_set       inv_1    ba_delay_mode_0          1             25           0.124
ba2_keep      nor2_1   ba_delay_mode_2          121           19           0.230
ba2_hold      o21ai_1  ba_delay_window_4        19            4            0.173
ba2_next      inv_1    ba_delay_window_12       4             144          0.403
ba2_done      dfxtp_1  ba_delay_state_6         105           35           0.217
ba2_done_b    buf_4    ba_delay_state_8         68            154          0.185
ba3_last      nor2_1   ba_delay_window_11       23            1            0.130
ba3_commit    nand2_1  ba_delay_window_10       25            6            0.124
ba3_keep      nand2_1  ba_delay_window_1        83            8            0.115
ba3_hold      a21oi_1  ba_delay_window_3        7             24           0.283
ba3_next      mux2_1   ba_delay_window_5        8             7            0.115
ba3_done      dfxtp_1  ba_delay_window_6        12            33           0.301
ba3_done_b    inv_4    ba_delay_window_7        18            71           0.094
ba3_done_c    inv_1    ba_delay_state_9         71            8            0.067
ba_sel1_n     inv_1    ba_delay_state_0         61            20           0.181
ba_sel1_b     inv_1    ba_delay_state_12        11            69           0.259
ba_read1      mux2_1   ba_delay_state_5         48            4            0.111
ba_read13_n   a21oi_1  ba_delay_state_3         45            5            0.195
ba_read_q     nand2_1  ba_delay_state_10        58            2            0.094
ba_read13     nor2_1   ba_delay_state_11        2             8            0.173
ba_read2_n    nand2_1  ba_delay_state_1         74            7            0.100
ba_keep_n     o21ai_1  ba_delay_state_4         37            5            0.179
ba_keep       nor2_1   ba_delay_state_2         5             47           0.390
rev_low       inv_1    regs_address_0           45            22           0.144
rev_high      inv_1    regs_address_9           4             68           0.208
rev_bit0      mux2_1   regs_address_5           64            92           0.339
============  =======  =======================  ============  ===========  ===============

No net that a spare drives is over the limit; the worst is 0.426 ns, the
DONE flip-flop of BA flow 1 over 116 um.

Whether the reach figures held
------------------------------

Plan sections 14.6 and 15.5 give an x1 gate's reach at ss as about 90 um
for inv_1 and nand2_1 and 50 um for the weaker kinds. Against the spares'
own nets, the figures held and were short for the stronger kinds: inv_1
spares drove 116 to 144 um at 0.353 to 0.403 ns (ab_read1_b, ab_keep_r,
ab2_ready, ba2_next), the dfxtp_1 of BA flow 1 116 um at 0.426 ns and mux2_1
spares 63 and 92 um at 0.257 and 0.339 ns (ab2_set, rev_bit0), all beyond
the reach and within the limit. The longest nor2_1 net, 47 um, gave 0.390
ns, close to the 50 um figure. No net within the reach missed. The nets that
missed in runs 42 to 44 were driven by release 3.0's own weak gates (a
nor2_2, a nand3_1 and a nor2_1), 78 to 90 um from the nearest free spare,
beyond the 50 um that section 14.6 gives for such kinds, so the weak kinds'
figure held where it was exceeded. Plan section 16.6 takes both results: the
reach of inv_1 can be taken as 140 um and that of dfxtp_1 and mux2_1 as 90
um, and the reach that a change needs is that of the weakest driver it
reads.

Spares left
-----------

The spares left, by region and kind, are given in the following table
(``make eco3-spares-left``, ``scripts/eco_spares_left.py``); every spare left
has its inputs on a tie net. The derivative placed 766 spares.

================================  =====  ======  =====  =======  =====  =====  ===  =====  ====  =====  ====  =====  =====  ===  ====  =====
Region                            a21oi  a222oi  a22oi  a2bb2oi  buf_4  dfxtp  inv  inv_4  mux2  nand2  nor2  o21ai  o22ai  or2  xor2  Total
================================  =====  ======  =====  =======  =====  =====  ===  =====  ====  =====  ====  =====  =====  ===  ====  =====
groups by the logic used (7)      1      0       0      0        2      1      8    3      0     2      2     2      0      0    0     21
other groups by the logic         15     0       0      0        15     15     45   15     15    30     30    15     0      0    0     195
clusters by the delay generators  32     8       32     16       0      8      128  0      16    16     16    32     16     8    8     336
centre grid                       8      0       0      0        0      2      24   0      8     16     16    8      0      0    0     82
west and east channels            6      0       0      0        0      2      18   0      6     12     12    6      0      0    0     62
total                             62     8       32     16       17     28     223  18     45    76     76    63     16     8    8     696
================================  =====  ======  =====  =======  =====  =====  ===  =====  ====  =====  ====  =====  =====  ===  ====  =====

``make eco3-spares-left`` ends::

   spares left 696, used 70, left with an input off a tie net 0

The spare check (``make eco3-spare-reach``) on the spares left fails, and
stands as a miss: the change took 70 spares from 7 groups of 13 (13 from the
AB delay mode group, 12 from AB delay window, 10, 10 and 12 from BA delay
mode, window and state, 10 from AB delay state and 3 from regs_address), so
those groups keep 21 spares between them, and 37 kinds of the 7 groups have
their nearest free spare beyond the reach::

   spare-reach: FAIL distances over the reach 37, patterns without a cell 0, kinds without a free spare 0
     ba_delay_mode: dfxtp_1 328.5 um from the centre, over the reach of 50 um (spare_logic_regs_read_data_6)
     ab_delay_mode: nand2_1 214.4 um from the centre, over the reach of 90 um (spare_centre_5_7)

The other 15 groups keep every kind within its reach. To keep a spare of each
kind in each group, the change could take none of the kinds that a group
holds once (a21oi_1, o21ai_1, mux2_1, dfxtp_1, inv_4, buf_4) from the groups,
and would draw its 33 gates of those kinds, the six DONE flip-flops among
them, from the centre grid and the clusters, 100 to 330 um from the groups'
centres (the lines above), where ECO 2 showed that x1 gates miss the slew
limit at ss. The change keeps the slew limit, which the ECO's targets bind,
and the spare check on the spares left stands as a miss. A second change on
the delay generators' flow logic would find its spares 100 to 330 um away, as
ECO 2 did; plan section 16.8 gives what a next base layout would do.

Nets, layers and masks
----------------------

The new wiring uses met1, met2 and met3 with mcon, via and via2, and
sign-off's frozen check finds 0 changes in base_layers, ports, pins,
pin_order, outline, clock_tree, via3, met4, via4 and met5 against run 39.
``make eco3-mask-layers`` compares the GDS with release 3.0's::

   cell instances differing 0 (kit cells and SRAM)
   VIA_L1M1_PR 266 337
   VIA_M1M2_PR 692 710
   VIA_M1M2_PR_M 0 826
   VIA_M2M3_PR 127 325
   VIA_M2M3_PR_R 0 6
   layer datatype polygons area_um2
   68 20 1193 636.595
   69 20 1126 642.545
   70 20 187 630.970

The instances of the kit's cells and the SRAM are the same, the via cells of
mcon, via and via2 differ (removed and added), and the top cell's shapes
differ on met1, met2 and met3 (GDS layers 68, 69 and 70) alone, so the masks
cut are mcon, met1, via, met2, via2 and met3.

Timing of the new logic
-----------------------

``make eco3-paths`` reads the worst paths through the 70 used spares and the
614 routed nets in func, shift and capture on run 45's extracted wires::

   ECO paths, func, setup at ss_100C_1v60: worst slack 2.718 ns through 70 new cells
   ECO paths, func, hold at ff_n40C_1v95: worst slack 0.310 ns through 70 new cells
   ECO paths, shift, setup at ss_100C_1v60: worst slack 29.102 ns through 70 new cells
   ECO paths, capture, setup at ss_100C_1v60: worst slack 2.718 ns through 70 new cells
   ECO paths, capture, hold at ff_n40C_1v95: worst slack 0.310 ns through 70 new cells

The worst setup path through a new gate runs from AB's eof_valid_q through
the read terms (ab_keep_n, spare_logic_ab_delay_state_1) to read data bit
8's flip-flop (rb_rdata[8], core_clk); the worst hold path runs from AB's
mode_q[1][1] through the inverter ab1_mode_n (spare_logic_ab_delay_mode_0)
into the DONE flip-flop of AB flow 1 (spare_logic_ab_delay_mode_6). Through
the routed nets the worst setup is +1.055 ns at ss (eof_flow_q[1] to AB's
profile address bit 8, through the room nets _04687_ and _06054_, a path of
run 39 whose wires were routed again) and the worst hold +0.198 ns at ff
(AB position_q[3][7] to the SCD pin of position_q[3][5], shift and capture).
REVISION's bit 0 (regs_address spares, axi_clk) keeps +15.236 ns. The read
data flip-flops are core_clk registers, so the read crossing to the axi
domain is release 3.0's.

Before and after
----------------

The following table compares run 45 with run 39, both read by sign-off and
the project's checks in the release run of ``make signoff`` on a fresh clone
of commit 381ae2a.

=============================================  ====================  ===================
Figure                                         Run 39 (release 3.0)  Run 45 (ECO 3)
=============================================  ====================  ===================
setup at ss: func, capture, shift              +0.377, +0.377,       +0.377, +0.377,
                                               +6.594 ns             +6.594 ns
hold at ff: func, capture, shift               +0.114, +0.142,       +0.114, +0.142,
                                               +0.106 ns             +0.106 ns
setup and hold through the new logic           \-                    +2.718 ns ss, +0.310
                                                                     ns ff
slew over 0.5 ns on any pin, every corner      none                  none (0.376 ns worst
                                                                     at ss)
power at tt, bench workload (est.)             108.6 mW              108.6 mW
static IR drop, VDD and VSS (est.)             0.200%, 0.210%        0.200%, 0.210%
wire length                                    3,175,769 um          3.1816e6 um (sign-off)
cell area, routed                              669,964 um2           669,964 um2
spares free                                    766                   696
DRC, LVS, antennas                             clean                 clean
frozen: base layers, pins, clock tree, via3    \-                    0 changes
to met5
cells added, removed, moved, resized           \-                    0, 0, 0, 0
nets routed by the ECO, and counted by         \-                    614, 394
sign-off as rerouted
REVISION, FLOW_MODE bit 8                      2, reads 0            3, DONE
=============================================  ====================  ===================

The project's checks of release 3.0 passed on run 45 in the release run of
``make signoff`` on a fresh clone of commit 381ae2a: the clock report and
budget (core_clk insertion 3.460 ns and skew 0.454 ns at ss, as run 39), the
SRAM timing report, the scan shift through every chain of the routed netlist
(8 chains, 21,037 bits), the four-state check (15,077 output samples, 0
unknown), the controller simulations without and with routed delays (32
captures at ss and ff, 13 points), the time-copy proof, the floorplan and
gate check, the Gray spread (1.391 ns at ss, 0.912 ns at ff), gate timing
(setup 4.581 ns at ss, hold 0.321 ns at ff), the hand-off constraint
comparisons (1,818 port slacks within 0.001 ns, both corners and each
corner, with their failures on a bad input), the wrap bench on the RTL and
the routed netlist, and the abstract against release 3.0's (``make
eco3-lef-equal``). The spare check on the spares left failed, as given
above.

Picture
-------

``make eco3-picture`` marks the 70 used spares on the layout
(runs/images/eco3.png): the AB groups in the centre channel's north half,
between the AB delay generator's flow registers and the register bus, the BA
groups west of them, and regs_address by the register block at the north
edge.

Not checked
-----------

The spare check on the spares left fails (above). The timed controller
simulation and the scan shift run on the routed netlist, in which the spare
flip-flops are not scanned; DONE's state in shift and capture is given in
the test protocol, section 8, and was not simulated in capture. Only the
ECO's own nets are reported by the project's slew report; sign-off's
electrical check reads every pin.
