.. ----------------------------------------------------------------------------
.. 34-pdv4.rst : layouts of the four-flow derivative inkster_pdv4
.. ----------------------------------------------------------------------------

Runs 34 to 39: the four-flow derivative
=======================================

The derivative inkster_pdv4 is the block as handed off in release 2.1 at
FLOWS = 4, laid out in an outline of its own (plan, section 15). Runs 34 to 39
are its layouts, from synthesis to GDS with ``make pdv4-final pdv4-gds``. Run
34 ran at 8 threads, the others at the derivative's fixed count of 6. Run 39
is the one kept, signed off by ``make pdv4-signoff-record``. Each layout took
3 to 4 minutes from the floorplan to the extracted parasitics.

Synthesis and outline
---------------------

The first synthesis gave 39,304 cells, 11,749 of them registers, with 442,962
um2 of cell area, against 41,600 planned cells; the block has 34,823. The
floorplan stage derived the outline from that area::

   measured cell area              442962 um2 (no SRAMs)
   projected cell area             691021 um2 (x 1.56: scan, tree, repair)
   placeable area needed          1470258 um2 (projected / 0.47)
   core width                     2081.96 um = 2 x 136.62 outer + 2 x 703.10 strip + 402.52 centre
   die                            2094.40 x 1937.20 um

Placement reached +0.441 ns of setup slack on core_clk at ss with ideal
clocks (scan flops, OCV and uncertainty in), 3.4% of the period, and sign-off's
early run on the placed layout passed, so the first full pass went ahead.
The global route of run 34 overflowed by 1,021 before the router's rerouting
passes, which cleared it.

Clock tree
----------

The runs differ in the gated subtrees of plan section 15.4 and in two
settings of the tree. The following table gives the clock report at ss in
func for each (``make pdv4-clock-report``).

=====  ================================================  ===========  =========  ================  ================
Run    Change                                            Latency      Skew       Clock pins at tt  ts_clk controller
                                                         (ns)         (ns)       (ps)              (ns)
=====  ================================================  ===========  =========  ================  ================
34     leaf buffers at their registers (8 threads)       3.881        0.891      144               0.657
35     leaf buffers beside the gate                      3.705        0.672      150               0.763
36     one buffer beside each gate for its leaves        3.577        0.562      139               0.762
37     two buffers a gate, leaves halfway; the tree      3.462        0.460      138               0.673
       builder's roots beside their muxes
38     spare groups centred on their register groups     3.492        0.481      140               0.692
39     centre trunks of 4 branches in place of 6         3.460        0.454      140               0.680
=====  ================================================  ===========  =========  ================  ================

In run 34 the gate drove its 8 leaf buffers across the table, and repair put
two buffers into each gate's net. With the leaf buffers beside the gate (run
35) the gate's output slew at ss still took two repair buffers, and the leaf
nets reached the far registers with 150 ps at tt, at the limit. One
clkbuf_16 beside the gate for all 8 leaf buffers took 0.46 ns into 0.19 pF
(run 36). Two such buffers, each with 4 leaf buffers standing halfway to
their registers, brought the gated registers under the ungated ones (run 37).
In runs 35 and 36 the ts_clk tree's root buffer stood 174 um from its mux,
which put the controller at 0.762 ns, over 0.75 ns; moved beside the mux it
reads 0.673 ns. Run 38 placed the spare groups centred on their register
groups (in run 37 a group's rows started at the centre, and one spare
flip-flop ended 51.4 um from its group's centre, over the reach of 50 um), and
its latest sink, under a centre trunk of 6 branches that drove 0.29 pF with
0.46 ns of slew, came to 3.492 ns. Run 39 takes 4 branches a centre trunk.

The latest sink of run 39 is a gated table register::

   latest sink u_ab.u_delay.target_table_q[957]$_DFF_P_/CLK at 3.460 ns, 1815 um from the port
     core_root_driver_1/A                         sky130_fd_sc_hd__clkbuf_16       0.002   0.467   1.459
     core_gate_root_u_ab_u_delay/A                sky130_fd_sc_hd__buf_16          0.017   0.448   1.925
     core_gate_trunk_u_ab_u_delay_1/A             sky130_fd_sc_hd__clkbuf_16       0.023   0.371   2.319
     u_ab.u_delay.g_table[14].u_gate.u_cell/CLK   sky130_fd_sc_hd__sdlclkp_4       0.001   0.394   2.714
     core_gate_buffer_57_0/A                      sky130_fd_sc_hd__clkbuf_16       0.001   0.376   3.090
     core_gate_leaf_57_1/A                        sky130_fd_sc_hd__clkbuf_16       0.006   0.357   3.453

Its margin to 3.5 ns is 0.040 ns, against 0.238 ns in run 31.

Sign-off
--------

Sign-off of run 39 (commit of this record, ``make pdv4-signoff-record``)::

   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS inkster_pdv4: 30 passed; not applicable: frozen, levels, faults, record

Run 34's sign-off failed on the axi_clk tree, whose root net read 0.5018 ns of
slew at ss against 0.5 ns (``clkbuf_0__00928_/A``), and on rebuilt, since no
hand-off view was committed yet; moving the builder's roots beside their muxes
ended the first. Run 37's passed all but rebuilt and record, for the same
reason.

The project's checks on run 39 all passed: clock report and budget, gate
enable timing (setup 4.581 ns at ss, hold 0.321 ns at ff), SRAM timing, the
floorplan and gate check and its failure with a synchronizer behind a gate's
leaf buffer, the Gray spread (1.391 ns at ss, 0.912 ns at ff, bound 2.8 ns),
the scan shift (8 chains, 11,731 cells), the four-state check, the controller
simulations without and with routed delays at ss and ff (32 captures, 13
points), the time-copy proof, the wrap bench on the RTL and the routed
netlist, the hand-off constraint comparisons (1,818 port slacks within
0.001 ns) and the spare check::

   spare-reach: PASS 22 groups, distances over the reach 0, patterns without a cell 0, kinds without a free spare 0

The same check on run 31 fails, as it must (``make spare-reach-release``)::

   spare-reach: FAIL distances over the reach 111, patterns without a cell 0, kinds without a free spare 0
     sky130_fd_sc_hd__inv_1        153.1 um, reach  90 um, ba_delay_state           spare_centre_12_0
     sky130_fd_sc_hd__mux2_1       168.7 um, reach  50 um, ba_delay_state           spare_centre_12_5

The worst setup paths into the release pick and the profile address, new at
four flows, keep +0.979 ns (``u_ab.now_q[18]`` to ``u_ab.u_delay.release_slot[2]``)
and +1.121 ns (``u_ba.u_delay.eof_flow_q[2]`` to the BA profile address) at ss
in func.

Before and after
----------------

The following table compares run 39 with run 31, the block at FLOWS = 2
(release 2.0). Sign-off figures are from each run's sign-off; clock figures
from the clock report and ``make clock-power-levels``.

===========================================  ==========================  ==========================
Figure                                       Run 31 (FLOWS = 2)          Run 39 (FLOWS = 4)
===========================================  ==========================  ==========================
cells after synthesis                        34,823                      39,304 (sign-off 39,296)
placed cells (sign-off)                      52,264                      56,753
cell area, routed                            620,189 um2                 669,964 um2
die                                          2,028.16 x 1,937.20 um      2,094.40 x 1,937.20 um
utilization by the plan's definition         46.1%                       45.6%
local use: outer, centre, strips             48.8/49.9, 51.6, 19.3/15.2% 49.1/49.2, 50.1, 17.0/15.0%
setup at ss: func, capture, shift            +0.384, +0.384, +6.750 ns   +0.377, +0.377, +6.593 ns
hold at ff: func, capture, shift             +0.139, +0.141, +0.092 ns   +0.114, +0.142, +0.106 ns
insertion delay at ss, core_clk and ts_clk   3.262 and 2.269 ns          3.460 and 2.208 ns
skew at ss, core_clk and ts_clk              0.496 and 0.059 ns          0.454 and 0.039 ns
clock pin slew at tt                         146 ps                      140 ps
clock power, all trees                       23.919 mW                   19.893 mW
core_clk tree: ungated leaf buffers, and    10.869 and 1.648 mW         11.924 and 0.462 mW
the register gates with what they drive
power at the bench workload                  111.3 mW                    108.6 mW
static IR drop                               0.206%                      0.210%
wire length                                  2,986,562 um                3,175,769 um
spare and tie cells                          726 + 66                    766 + 86
spares: inv_1, nand2_1, nor2_1, a21oi_1,     242, 92, 92, 70, 70, 54,    236, 88, 88, 68, 68, 52,
o21ai_1, mux2_1, dfxtp_1, x4, others         18, 0, 88                   34, 44, 88
register gates and their copies              52 + 713                    56 + 0, over 461 leaf buffers
===========================================  ==========================  ==========================

The gated registers' part of the core_clk tree, from the gate roots down,
takes 0.462 mW for 3,584 registers (0.13 uW each), where run 31's gates and
copies took 1.648 mW for 3,328, and their 765 gate leaves took a larger upper
tree. The clock figure is 4.0 mW under run 31's with 828 more core_clk sinks
(10,691 against 9,863).

No violation was left after routing in run 39 (the route stage's repair on
extracted wires closed slew, capacitance and hold), so no ECO stage on the
routed database was needed.

What was not checked
--------------------

The derivative's figures that rest on the SRAM's typical-only timing view or
on its assumed 5 mW are estimates, as in the block. The order across the wrap
of the core time value itself is not reached in simulation (plan section
15.6). No metal-only change was replayed on the derivative's spares, so the
spare check's distances are the only measure of them.
