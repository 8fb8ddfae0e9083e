.. ----------------------------------------------------------------------------
.. 46-pdv4b.rst : layouts of revision B of the derivative
.. ----------------------------------------------------------------------------

Runs 46 to 57: revision B of the derivative
===========================================

Revision B lays out release 3.1's function (the derivative with DONE) as a
second base layout of ``inkster_pdv4`` (plan, section 17). Runs 46 to 57 are
its layouts, each from synthesis to extracted parasitics with ``make
pdv4b-final`` at the level's fixed count of 8 threads, about four minutes a
layout. Runs 46 to 53 ran in trial folders with the settings of the table
below over revision B's first settings; runs 54 to 57 ran from the
committed settings, and run 57 is the one kept. Run 52's settings rebuilt in
revision B's own folder gave a DEF byte-identical to the trial's.

Synthesis and outline
---------------------

The synthesis gave 39,180 cells, 11,755 of them registers, with 442,170 um2
of cell area. The floorplan stage derived the outline from that area, the
growth of run 39 and the spares that revision B adds over run 39's::

   measured cell area              442170 um2 (no SRAMs)
   projected cell area             670221 um2 (x 1.512: scan, tree, repair; +1659 um2 of spares over the growth's)
   placeable area needed          1410991 um2 (projected / 0.475)
   core width                     2050.68 um = 2 x 130.18 outer + 2 x 703.10 strip + 384.12 centre
   projected utilization            0.475 overall, 0.545 in the channels
   die                            2063.12 x 1937.20 um

Runs 46 to 54 were drawn before the term groups were counted (1,659 um2 in
place of 878 um2), on a die of 2,062.20 um. Run 57 routed 673,017 um2 of
cells, a growth of 1.522 and a utilization of 47.69% by the plan's
definition, which the floorplan check holds to 48% (``make
pdv4b-check-floorplan-final``)::

   PASS utilization/total         0.477 = 673010 / 1411115 um2 (target at most 0.48)
   PASS utilization/west_outer    0.516 = 128189 / 248446 um2 (target at most 0.60)
   PASS utilization/centre        0.522 = 381904 / 731952 um2 (target at most 0.60)
   PASS utilization/east_outer    0.515 = 127950 / 248446 um2 (target at most 0.60)

Clock tree
----------

The runs differ in the structure of the core_clk tree above the gates and
in the spare groups. The following table gives the clock report at ss in
func for each (``make pdv4b-clock-report``) and the flow's own slack and
routed cell area.

=====  =============================================  ========  =====  ==========  =====  =====  ========  ==========
Run    Change                                         Latency   Skew   Controller  Pins   Slew   Setup at  Cell area
                                                      (ns)      (ns)   (ns)        at tt  at ss  ss (ns)   (um2)
                                                                                   (ps)   (ns)
=====  =============================================  ========  =====  ==========  =====  =====  ========  ==========
46     gate trunks on the two root drivers            3.638     0.659  0.688       \-     0.608  +0.302    674,262
47     a gate driver for each delay generator         3.385     0.497  0.727       139    0.536  +0.325    666,893
48     centre roots of 2 trunks                       3.340     0.484  0.709       139    0.541  +0.374    673,919
49     gate trunks 0.4 of the way to the mux, outer   3.346     0.459  0.726       179    0.389  +0.164    672,070
       branches of 6 leaves and trunks of 4
50     gate trunks at 0.25, one root driver, buf_16   3.335     0.462  0.728       138    0.434  +0.302    674,608
       side drivers
51     as 50 with clkbuf_16 side drivers              3.308     0.473  0.693       141    0.432  +0.373    672,854
52     as 51 with outer roots of 2 trunks             3.271     0.458  0.693       141    0.434  +0.380    671,568
53     as 51 with clkbuf_16 outer roots               3.330     0.494  0.693       139    0.427  +0.379    671,371
54     run 52 with the spare groups clamped and       \-        \-     \-          \-     \-     \-        \-
       groups by the terms' drivers
55     term groups with mux2_1 and dfxtp_1, outline   3.288     0.440  0.720       156    \-     +0.373    670,663
       for the added spares
56     leaf groups split beyond 250 um                3.287     0.454  0.716       130    0.431  +0.358    673,010
57     last slew repair on the routed database        3.287     0.454  0.716       130    0.431  +0.358    673,017
=====  =============================================  ========  =====  ==========  =====  =====  ========  ==========

Run 46 hung the four gate trunks of each delay generator off a root driver's
net, in place of the gate root. Each root driver then drove the wire to four
trunks, its output read 0.588 ns of slew, and every sink came later. Run 47
gave each delay generator's trunks a clkbuf_16 of their own beside the mux;
its net still read 0.536 ns at the trunks. With the gated registers earlier,
the latest sinks were ungated registers at the south end of the outer
channels, behind the side driver's 970 um net to the channel's north end,
the root's 870 um net down the channel and the trunk's net to its branches.
The run 47 path at ss::

   u_ab.u_rewriter.fcs_held_q[9]/CLK   arrival 3.385 ns
     core_leaf_east_outer_0/A          2.999
     core_branch_east_outer_0/A        2.486
     core_trunk_east_outer_2/A         1.984
     core_root_east_outer_2/A          1.506
     core_side_driver_east_outer/A     1.005

Run 48 split the centre roots without effect on that path. Run 49 pulled the
gate trunks 0.4 of the way to the mux, which ended the slew at the driver but
put 0.179 ns on 28 gates' clock pins at tt, and lightened the outer branches
and trunks. Runs 50 and 51 put the gate trunks at 0.25 and cut the mux's
loads to five with one root driver; a buf_16 side driver (run 50) loaded the
mux more than it gained, and with clkbuf_16 the controller fell to 0.693 ns.
Run 52 gave each outer root two trunks, which halved the side driver's pin
load, and reached 3.271 ns. A clkbuf_16 outer root (run 53) was slower.

Run 52 was the first kept candidate. Its spare checks failed: the density
screen had moved five groups of the outer channels onto the strips' halos,
where blocked sites counted as room, and the legalizer scattered their
spares 100 to 250 um, so 16 distances of check (a) were over the reach; and
99 distances of check (c) were over, the last positions and commits of AB's
flows standing 40 to 60 um east of their flow groups and BA's 60 to 90 um
west and south. Its timed controller run at ss failed on setup checks at the
axi write registers in the exit window (test protocol, section 9). Run 54
kept every group inside its free area with blocked bins counted as full, and
added a group of five spares by the drivers of each flow's commit and last
position; checks (a) and (b) passed, and (c) left the mux2_1 and dfxtp_1 of
AB flows 1 and 3's last positions 90 to 117 um away. Run 55 gave the term
groups those two kinds and widened the outline for the 1,659 um2 of spares;
(c) passed, but one leaf group of the centre took a register 235 um from the
rest (u_rst_core.sync_stage) and put 0.156 ns on 18 clock pins at tt. Run
56 splits leaf groups wider than 250 um, and every clock figure passes.

Run 56's sign-off failed its electrical check, on which every other check
that had run passed (it was stopped before the gate-level runs and mutants):
two pins of one net at 0.824 ns at ss, a clkbuf_1 that the route stage's repair had put ahead of a buf_12 of a
later repair round (``load_slew92271`` to ``load_slew93714``), 62 um apart.
Run 57 adds a last repair on the routed database (``flow/repair_eco.tcl``,
plan section 17.3), which sized that driver up and, in a second round on
the new extraction, a second clkbuf_1 of the same kind (``load_slew92236``),
each with every other net held and every other cell locked::

   repair_eco: round 0, 2 pins over the slew limit at ss_100C_1v60: load_slew92271/X load_slew93714/A
   repair_eco: round 0 changed 1 cells, routed 2 nets again
   repair_eco: round 1, 2 pins over the slew limit at ss_100C_1v60: load_slew92236/X load_slew93710/A
   repair_eco: round 1 changed 1 cells, routed 2 nets again
   repair_eco: 0 pins over the slew limit at ss_100C_1v60 after 2 rounds

The latest sink of runs 56 and 57 is a gated table register of AB at 3.287 ns; the
gated registers arrive from 2.910 to 3.287 ns at ss, against 3.311 to 3.460
ns in run 39, and the latest ungated register (an outer channel's) at 3.271
ns, against 3.421 ns.

Sign-off
--------

Sign-off of run 57 (``make pdv4b-signoff-record``; its figures are committed
in runs/signoff.csv by commit 1ffcccc)::

   PASS  rebuilt      12 of 12 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS inkster_pdv4b: 30 passed; not applicable: frozen, levels, faults, record

The goals are the locked die area of at most 4,011,000 um2, the outline's
3,996,677 um2 and 125 mW; the bench's figures are 1000 permille, 9 cycles, 11
ns of delay error and 10 ns of correction error. Equivalence compares the
layout with revision B's own synthesis, DONE's registers included. The one
surviving mutant is the parser's, as in every release.

The project's checks of release 3.1 all passed on run 57: the clock report
and budget, the SRAM timing report, the scan shift through every chain of the
routed netlist (8 chains, 21,031 bits, the DONE flip-flops among them), the
four-state check, the controller simulations without and with routed delays
at ss and ff (32 captures, 13 points; 21 timing checks at ss and 15 at ff,
each with its cause), the time-copy proof, the floorplan and gate check with
its failure behind a gate's leaf buffer, the Gray spread, the gate enable
timing, the hand-off constraint comparisons in both forms, the wrap bench on
the RTL and the routed netlist, and the spare checks with their failing
inputs.

Spares
------

Revision B carries 971 spares and 103 tie cells, 6,459 um2, against 766 and
86 (4,800 um2) in run 39. The spare checks on run 57::

   spare-reach: PASS 24 groups, distances over the reach 0, patterns without a cell 0, kinds without a free spare 0
   spare-reach: PASS 24 groups after a change of 70 gates, gates left without a spare 0, distances over the reach 0, patterns without a cell 0, kinds without a free spare 0
   spare-terms: PASS 24 terms, 48 drivers (0 terms at their registers), distances over the reach 0, drivers not in the layout 0, kinds without a free spare 0

The routed wire over each group's window, against the block's average over
the rows (``make pdv4b-spare-room``), is 1.36 to 1.84 times the average at the
flow groups, 1.47 and 1.51 at the read select groups, and 1.24 to 2.16 at the
term groups, which stand at the drivers by construction; the other groups read
0.77 to 1.33. On run 39 the AB delay groups, where ECO 3's router met its
faults, read 1.40 to 1.78, and the BA groups 1.24 to 1.48. The density screen
reads placed cells, not wires, and it moved no flow group by more than 5 um
here, so revision B's groups by the logic stand in wiring as dense as the AB
groups of run 39: whether a change's router reaches them is not shown by any
check of this run.

Before and after
----------------

The following table compares run 57 with run 39 (release 3.0) and run 45
(release 3.1). Sign-off figures are each run's own; clock figures from the
clock report and ``make pdv4b-clock-power-levels``.

===========================================  ==========================  ==========================  ==========================
Figure                                       Run 39 (release 3.0)        Run 45 (release 3.1)        Run 57 (release 4.0)
===========================================  ==========================  ==========================  ==========================
cells after synthesis (sign-off)             39,304 (39,296)             as run 39                   39,180 (39,172)
placed cells (sign-off)                      56,753                      56,753                      56,840
cell area, routed                            669,964 um2                 669,964 um2                 673,017 um2
die                                          2,094.40 x 1,937.20 um      as run 39                   2,063.12 x 1,937.20 um
die area                                     4,057,272 um2               4,057,272 um2               3,996,677 um2
utilization by the plan's definition         45.6%                       45.6%                       47.7%
local use: outer, centre, strips             49.1/49.2, 50.1,            as run 39                   51.6/51.5, 52.2,
                                             17.0/15.0%                                              17.8/20.6%
setup at ss: func, capture, shift            +0.377, +0.377, +6.593 ns   +0.377, +0.377, +6.594 ns   +0.364, +0.364, +6.243 ns
hold at ff: func, capture, shift             +0.114, +0.142, +0.106 ns   +0.114, +0.142, +0.106 ns   +0.141, +0.141, +0.095 ns
insertion delay at ss, core_clk and ts_clk   3.460 and 2.208 ns          3.460 and 2.208 ns          3.287 and 2.127 ns
skew at ss, core_clk and ts_clk              0.454 and 0.039 ns          0.454 and 0.039 ns          0.454 and 0.054 ns
clock pin slew at tt                         140 ps                      140 ps                      130 ps
clock power, all trees                       19.893 mW                   19.893 mW                   20.645 mW
core_clk ungated leaf buffers, and the       11.924 and 0.462 mW         as run 39                   12.232 and 0.461 mW
gated part below the gate trunks' feed
power at the bench workload (est.)           108.6 mW                    108.6 mW                    109.4 mW
static IR drop, VDD and VSS (est.)           0.200%, 0.210%              0.200%, 0.210%              0.203%, 0.209%
wire length                                  3,175,769 um                3.1816e6 um                 3,188,995 um
spare and tie cells                          766 + 86                    696 free of 766, 86 ties    971 + 103
spares: inv_1, nand2_1, nor2_1, a21oi_1,     236, 88, 88, 68, 68, 52,    \-                          244, 115, 113, 91, 91,
o21ai_1, mux2_1, dfxtp_1, x4, others         34, 44, 88                                              91, 55, 83, 88
spares' share of the cell area               0.72%                       0.72%                       0.96%
DONE flip-flops                              \-                          6 spares, unscanned         6 scanned registers
===========================================  ==========================  ==========================  ==========================

The clock power is 0.752 mW over run 39's, against the plan's target of at
most 19.893 mW (plan, section 17.3), so that target is missed. The following
table gives the core_clk tree by level, from ``make pdv4-clock-power-levels``
and ``make pdv4b-clock-power-levels`` in the release run of 96939aa.

====================  ==================  ==================  =========
Level                 Run 39 (cells, mW)  Run 57 (cells, mW)  Change
====================  ==================  ==================  =========
root drivers          4, 0.242            5, 0.294            +0.052
roots                 16, 0.719           16, 0.759           +0.040
gate roots            2, 0.117            0, 0                -0.117
trunks                23, 1.326           26, 1.431           +0.105
gate trunks           8, 0.202            8, 0.320            +0.118
branches              83, 2.821           92, 3.045           +0.224
leaf buffers          398, 11.924         426, 12.232         +0.308
the rest              \-, 0.337           \-, 0.310           -0.027
core_clk tree         1,200, 17.688       1,243, 18.391       +0.703
====================  ==================  ==================  =========

The ts_clk and axi_clk trees add 0.049 mW. The gate roots' 0.117 mW is saved,
but the gate trunks' nets, pulled towards the mux, take 0.118 mW more; the
outer channels' lighter branches and trunks add 9 branches and 3 trunks, and
the split leaf groups and the spare flip-flops 28 leaf buffers. Each of those
buffers was put in for the insertion delay margin or the clock pin slew, and
no layout was tried that traded them back.

What was not checked
--------------------

No metal-only change was replayed on revision B's spares, and the routed wire
over the groups has no bound. The figures that rest on the SRAM's typical-only
timing view or on its assumed 5 mW are estimates, as in the block. The trial
layouts 46 to 53 were judged by the clock report and the flow's own timing,
not by sign-off.
