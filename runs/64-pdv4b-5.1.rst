.. ----------------------------------------------------------------------------
.. 64-pdv4b-5.1.rst : revision B laid out again, release 5.1
.. ----------------------------------------------------------------------------

Runs 64 to 67: release 5.1
==========================

Release 5.1 lays out revision B of the derivative (``inkster_pdv4b``) again
from release 5.0's sources, to recover the three plan targets that run 63
missed: the core_clk insertion delay at ss (3.303 ns against at most 3.3 ns),
the spare check after a change of ECO 3's size (ab_flow2's nearest free
o21ai_1 at 53.1 um against a 50 um reach) and the clock power of all trees
(20.275 mW against at most 19.893 mW). The function, the netlist (synthesis
is byte-identical to run 63's), the outline, the floorplan and the pins stay
as release 5.0 has them; only ``pdv4b/settings`` changes. The block
(``inkster_pdv``, run 62) is not laid out again.

Causes
------

On run 63 the latest core_clk sink at ss was a register of BA's rewriter at
the south end of the west outer channel, 3.303 ns after the clock pin. Its
clock passes five buffers after the mux, each stage 0.38 to 0.49 ns at ss:
the side driver (0.49 ns to the roots at the channel's north end, 930 um
away), the root (0.48 ns to a trunk 868 um down the channel), the trunk
(0.49 ns to a branch 827 um further), the branch (0.47 ns, six leaves) and
the leaf (0.38 ns, 18 registers). The wires' resistance adds little at these
lengths; each stage's delay is the cell's own at its load and input slew, so
the figure moves with the cells of the lower levels, not with the trunks'
positions, which already balance the two long wires.

The leaves and branches were clkbuf_16. At a leaf's load (80 to 90 fF) buf_12
is 0.04 ns faster at ss (0.317 against 0.359 ns at 85 fF and 0.2 ns of input
slew) and 0.035 ns at tt, with an output slew within 5 ps of clkbuf_16's at tt
and 10 ps at ss, and takes 0.157 pJ a cycle of internal energy at tt against
0.180 pJ (Liberty of the kit). Its input is 1.8 fF larger. The 408 leaf
buffers took 11.9 of the core_clk tree's 18.0 mW in run 63, 5.7 mW of it
internal.

In the spare check after a change, each of ECO 3's 70 gates takes the
nearest free spare of its kind to its group's centre. AB's three flow groups
stand 33 to 53 um apart, so ab flow 1's o21ai_1 took one of ab_flow2's two
(19.0 um from ab_flow1's centre, where its own stood 23 um away) and ab flow
2's the other; the nearest left to ab_flow2 was a term group's, 53.1 um away.

Trial layouts
-------------

Runs 64 to 67 ran in two further checkouts of commit f75c9fe's tree, each
from synthesis with its own settings, at 8 threads. On runs 64, 66 and 67
the sign-off groups slack, power, electrical and clocks ran
(``signoff run --only``), with the project's clock report, clock power by
level and spare checks; run 65 stopped at its final stage's report.

=====  ============================================  ==========================================================
Run    Change                                        Result
=====  ============================================  ==========================================================
64     leaves buf_12; the flow groups' a21oi_1 and   insertion delay 3.312 ns: the outer far ends fell to 3.276
       o21ai_1 three each                            ns, but an SRAM clock pin at the centre's south edge became
                                                     the latest, behind a trunk whose four branches spanned 364
                                                     x 307 um (0.467 ns of slew at its branches); clock power
                                                     19.748 mW; spare checks pass; slack +0.306 / +0.101 ns
65     run 64 with branches buf_12 and trunk         the route stage's repair met a path at -3.336 ns at global
       groups split beyond 500 um                    route and grew the cell area to 689,397 um2 (+11,703 on run
                                                     64), over what the 48% bar holds; not taken further
66     run 64 with trunk groups split beyond 500 um  insertion delay 3.277 ns, skew 0.547 ns, clock slew 0.475
                                                     ns at a trunk of the new fourth centre root; clock power
                                                     19.871 mW (two trunks and a root more); slack +0.363 /
                                                     +0.097 ns
67     run 64 with branches buf_12                   insertion delay 3.270 ns, skew 0.511 ns, clock slew 0.476
                                                     ns (the same wide centre group); clock power 19.599 mW;
                                                     slack +0.375 / +0.101 ns; kept
=====  ============================================  ==========================================================

Run 65's placement was the same as run 64's; the difference lies after the
tree: at global route a path through a cell placed 930 um from its
neighbours read -3.336 ns, and the repair there grew the area. Run
66 splits the wide group but adds two trunks and a root, whose power takes
almost all of what the leaves saved. Run 67 keeps the trunk groups as run 63
cut them and speeds up the level below them, so every sink gains, and it
meets each target with margin: it is kept. ``pdv4b/settings`` of commit
490ac1f holds its settings, and ``make pdv4b-final`` in the project's own
checkout rebuilt it with a byte-identical routed DEF, as did ``make
signoff`` on a fresh clone of the release 5.1 candidate d37d765 (``signoff:
62 passed, 0 failed``, both configurations ``SIGNOFF PASS`` with 31 passed).

Kept layout
-----------

Run 67 passed every project step of revision B and its full sign-off.
``make pdv4b-signoff-record`` recorded the figures and read::

   SIGNOFF PASS inkster_pdv4b: 30 passed; not applicable: frozen, levels, faults, record
   figures: ... power_mw=108.63 period_ns=12.8 setup_slack_ns=0.37472 hold_slack_ns=0.10095 ...

The clock report at ss (``make pdv4b-clock-report``)::

   core_clk tree on core_clk (10708 sinks) controller    0.701    0.750  ok
   core_clk tree on core_clk (10708 sinks) latency       3.270    3.500  ok
   core_clk tree on core_clk (10708 sinks) skew          0.511    0.600  ok
   ts_clk tree on ts_clk (816 sinks)  latency       2.178    3.500  ok
   ts_clk tree on ts_clk (816 sinks)  skew          0.048    0.500  ok
   core_clk    13403 pins, worst 0.476 ns at core_branch_centre_3/A, limit 0.500
   clock pins  11932 pins, worst 0.140 ns at u_ba.u_delay.g_table\[5\].u_gate.u_cell/CLK, limit 0.150 at tt_025C_1v80

The latest core_clk sink is an SRAM's clock pin (BA's bank 2) behind the
centre's southern trunk, 3.270 ns; the west outer channel's far registers,
the latest in run 63, are at 3.258 ns. Clock power by level (``make
pdv4b-clock-power-levels``)::

   level                cells  loads  sinks   wire um  internal  switching  leakage    total
   trunks                  25     88      0     17782     0.434      0.979   0.0000    1.414
   branches                88    430      0     18045     1.071      1.900   0.0000    2.971
   leaf buffers           414      0   7108     67544     5.058      6.215   0.0000   11.273
   core_clk tree         1332   1331  10717    263387     7.243     10.085   0.0000   17.328
   all clock trees                                                                   19.599

The spare check after ECO 3's change (``make pdv4b-spare-change``)::

   sky130_fd_sc_hd__nor2_1        31.9 um, reach  50 um, ba_rewriter_patch        spare_west_outer_0_8
   sky130_fd_sc_hd__a21oi_1       34.6 um, reach  50 um, ba_rewriter_patch        spare_logic_ba_rewriter_patch_3
   sky130_fd_sc_hd__o21ai_1       31.3 um, reach  50 um, ba_rewriter_patch        spare_logic_ba_rewriter_patch_4
   spare-reach: PASS 24 groups after a change of 70 gates, gates left without a spare 0, distances over the reach 0, patterns without a cell 0, kinds without a free spare 0

The floorplan check holds the layout to the plan's bars::

   PASS utilization/total                                0.479 = 679229 / 1417254 um2 (target at most 0.48)
   PASS utilization/centre                               0.531 = 390128 / 734583 um2 (target at most 0.60)

The reset-cut run passed at ss and ff, every trial whole or not at all, with
no timing check at a transfer register or SRAM pin (at ss 241 trials written
in each write case, 122 reads answered OKAY with ffffffff and 119 SLVERR,
every ToD read ffffff9b; at ff 94 and 147 reads, and 157 ToD reads cut early
enough to answer 00000000, the registers' reset value, with 84 ffffff9b).
The timed controller run gave 17 timing checks at ss and 1 at ff, none
without a known cause. The other steps gave: scan shift 8 chains, 20,998
bits; xcheck 15,164 samples, 0 unknown; gate timing +4.307 ns setup (ss),
+0.194 ns hold (ff) at the 72 gates; SRAM-bound +4.582 ns setup (ss), +0.176
ns hold (ff); spare check on the layout and term check (24 terms, 89
drivers) within reach; the routed wire over the spare groups 0.75 to 1.93
times the block's average (``make pdv4b-spare-room``, no bound).

Before and after
----------------

The following table gives run 67's figures against run 63 (release 5.0).

======================================  ==============  ==============
Figure                                  Run 63          Run 67
======================================  ==============  ==============
cells after synthesis                   40,001          40,001
spare and tie cells                     964 + 102 ties  976 + 102 ties
die area (um2)                          4,002,914       4,002,914
utilization by the plan's definition    47.9%           47.9%
setup, worst (ns, est.)                 +0.386          +0.375
hold, worst (ns, est.)                  +0.062          +0.101
insertion delay at ss, core_clk (ns)    3.303           3.270
insertion delay at ss, ts_clk (ns)      2.117           2.178
skew at ss, core_clk / ts_clk (ns)      0.479 / 0.054   0.511 / 0.048
clock slew at ss, worst (ns)            0.428           0.476
clock pin slew at tt (ps)               138             140
clock power, all trees (mW)             20.275          19.599
power, bench workload at tt (mW, est.)  109.1           108.6
static IR drop (est.)                   0.209%          0.209%
spare check after a change, worst (um)  53.1 (o21ai_1)  34.6 (a21oi_1)
Gray tick spread at ss / ff (ns)        1.378 / 0.908   1.464 / 0.928
scan bits compared, routed netlist      20,998          20,998
======================================  ==============  ==============

Not checked
-----------

The trial layouts 64 to 66 had no project checks beyond the clock report,
clock power and spare checks, and no full sign-off. The centre's southern
trunk group still spans 364 x 307 um and puts 0.476 ns of slew at ss on its
branches, within the 0.5 ns limit; splitting it (run 66) cost the power that
the leaves saved. No metal-only change was replayed on revision B's spares.
