.. ----------------------------------------------------------------------------
.. 10-baseline.rst : release 1.1's RTL laid out afresh, the power baseline
.. ----------------------------------------------------------------------------

Run 10: baseline for release 2.0
================================

ECO 1 is rolled into the RTL (commit 27962ae), and the rolled-in RTL is laid
out with release 1.1's scripts and settings at 8 threads (commit 2f2c992,
``make gds``), then signed off in full. Its figures are the "before" column of
the clock gating work (plan, section 12).

Sign-off
--------

Sign-off ended as follows.

::

   FAIL  rebuilt      0 of 1 items passed
           fail handoff/inkster_pdv.lef: differs from build/flow/handoff/inkster_pdv.lef
   FAIL  clocks       21 of 24 items passed
           fail slew/func/tt_025C_1v80: 162.69 ps (at most 150), u_regs.u_bus_bridge.core_rdata[11]$_DFFE_PP_/CLK; 18 of 10937 pins over
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 4720, recorded as 4722 (within 0.02)
   SIGNOFF FAIL inkster_pdv (not signed off): 28 passed; failed: clocks, rebuilt, record; not applicable: frozen, levels, faults

Every other check passed, power included. The failures are what a new layout
of release 1.1's flow gives: the tree of run 08 met the clock-pin slew limit
at tt (121.1 ps), and this placement leaves 18 register clock pins of the
register bus bridge over it. The abstract differs from release 1.1's because
the pins moved: the floorplan placed them by the netlist, so the rolled-in
RTL put every port of the four MAC streams, the AXI4-Lite port and the test
pins at new places along their edges (outline, clock pins and supply pins
unchanged). The record check compares against release 1.1's figures.

Power
-----

The breakdown that sign-off gives at tt on the bench workload is given in the
following table, with the parts summed from its power of each instance.

===========================================  ============
Part                                         Power (mW)
===========================================  ============
total                                        148.20
internal                                     84.62
switching                                    23.44
leakage                                      0.14
clock network                                23.49
sequential                                   37.18
combinational                                12.86
macros (16 SRAM ports, 34.68, and 40 counted 74.68
on top)
flip-flops (10,937, 3.10 uW each idle)       37.18
core_clk leaf buffers (552)                  15.93
core_clk branches, trunks and roots          5.24
===========================================  ============

Other figures
-------------

============================================  ==============================
Figure                                        Run 10
============================================  ==============================
cells after synthesis                         38,336
cell area (no SRAMs, taps, fill)              633,351 um2
setup, worst (func at ss)                     +0.384 ns
hold, worst (shift at ff)                     +0.012 ns
core_clk insertion delay and skew at ss       3.417 and 0.464 ns
ts_clk insertion delay and skew at ss         2.365 and 0.178 ns
clock-pin slew at tt, registers               162.7 ps
static IR drop                                0.239%
DRC, LVS, antennas                            clean
============================================  ==============================

The insertion delay, skew and ts_clk figures come from the clock report
(scripts/clock_report.tcl of commit df78c83) on this layout; the rest are
sign-off's.
