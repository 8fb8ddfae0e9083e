.. ----------------------------------------------------------------------------
.. 29-release-2.0.rst : trunks by branch count, sign-off, release 2.0
.. ----------------------------------------------------------------------------

Runs 29 to 31: release 2.0
==========================

Run 29 takes the number of trunks of each free area from its branch count (5
branches a trunk in the outer channels, 4 in the strip channels, 6 in the
center, with a center root for every three trunks) in place of a fixed count,
and splits a gate's group of sinks that spans more than 120 um among more
copies. Its clock report passed every figure: 3.343 ns of core_clk insertion
delay, 0.460 ns of skew, 131 ps at the worst clock pin at tt.

Run 30 draws every signal pin with the exact shape of release 1.1's abstract
(commit e750f0e). With place_pin, the 0.485 um deep pins of the north and
south edges came out 5 nm off, since their centres fall between grid points;
the comparison of the abstracts found them. Its sign-off passed every check
but one, with 111.2 mW of power::

   ERROR rtl          0 of 1 items passed
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   SIGNOFF FAIL inkster_pdv (not signed off): 29 passed; failed: rtl

Sign-off's RTL reader took the target table and the head targets, unpacked
arrays whose entries are written on clocks of their own, for memories with a
write port on each clock, which it cannot map. Run 31 (commit f1f643c)
declares both as packed arrays; the registers, gates and behaviour are the
same, and the netlist names the table's bits by their place in the packed
vector (``target_table_q[1469]`` for entry 22, bit 61).

Sign-off of run 31
------------------

``make signoff-record`` on run 31 ended as follows.

::

   PASS  rebuilt      12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        60 of 60 items passed
   PASS  power        5 of 5 items passed
   PASS  clocks       24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: ... synth_cells=34823 ... cell_area_um2=6.2019e+05 ... power_mw=111.33 ... setup_slack_ns=0.38371 hold_slack_ns=0.091546 ...
   SIGNOFF PASS inkster_pdv: 30 passed; not applicable: frozen, levels, faults, record

The project's checks passed on the same layout: the clock report (3.262 ns,
0.496 ns, 146 ps at tt) and its two bad inputs, the SRAM timing report, the
floorplan check (90 items), the Gray spread (1.446 ns at ss, 0.921 ns at ff,
bound 2.8 ns), the scan shift (8 chains, 21,849 bits), the wrap bench on the
routed netlist, the controller simulations with and without delays (13 points,
4 of them gated leaves, at ss and ff), the hand-off constraint comparisons and
the abstract's outline and pins against release 1.1's. The timed controller
simulation's bad inputs first failed on this layout, because the short axi
pulse also broke setup checks of the axi registers, whose guard line came
first; the check now looks for the pulse among the verdict's first lines.

Power
-----

Sign-off's power at tt on the bench workload went from 148.2 mW in run 10 to
111.3 mW, against the plan's 108 mW. The SRAMs' Liberty power fell from 34.7
to 8.1 mW and the flip-flops' from 37.2 to 26.9 mW, as the plan expected
(26.6 and 10.3 mW). The clock network did not fall (23.5 to 23.9 mW): the
leaf nets behind the gates save, but the 781 gate cells take 1.7 mW and the
core_clk tree, with 713 gate copies and 18 more center trunks, grew from 552
leaf buffers and 115 upper cells to 646 tree cells at 20.1 mW, so the plan's
leaf-level saving (5.4 mW) did not come.

Before and after
----------------

The following table sets release 2.0 (run 31) against release 1.1 (run 09,
ECO 1 on release 1.0's layout) and run 10 (release 1.1's RTL laid out afresh).
Setup and hold are sign-off's worst per mode; every figure at ss and ff marked
(est.) rests on the SRAM's typical view.

==============================================  ================  ================  ================
Figure                                          Run 09            Run 10            Run 31
==============================================  ================  ================  ================
power at tt, bench workload (mW, est.)          148.1             148.2             111.3
internal, switching, leakage (mW)               84.59, 23.40,     84.62, 23.44,     48.97, 22.22,
                                                0.14              0.14              0.14
clock, sequential, combinational, macro (mW)    23.56, 37.22,     23.49, 37.18,     23.92, 26.91,
                                                12.67, 74.68      12.86, 74.68      12.42, 48.09
clock gates (RTL, in the layout)                0, 0              0, 0              68, 781
gated registers                                 0                 0                 3,328 of 10,937
                                                                                    (30.4%)
gated SRAM ports                                0 of 16           0 of 16           16 of 16
spare cells, tie cells                          0                 0                 726, 66
cells after synthesis                           38,336            38,336            34,823
cell area (um2, no SRAMs, taps, fill)           632,646           633,351           620,189
utilization, plan's definition                  47.1%             47.1%             46.1%
setup, func at ss and ff (ns)                   +0.387, +1.161    +0.384, +1.163    +0.384, +1.162
setup, shift at ss and ff (ns)                  +6.465, +8.758    +6.374, +8.668    +6.750, +8.823
setup, capture at ss and ff (ns)                +0.387, +1.161    +0.384, +1.163    +0.384, +1.162
hold, func at ss and ff (ns)                    +0.517, +0.113    +0.514, +0.108    +0.459, +0.139
hold, shift at ss and ff (ns)                   +0.569, +0.110    +0.296, +0.012    +0.459, +0.092
hold, capture at ss and ff (ns)                 +0.569, +0.149    +0.514, +0.143    +0.459, +0.141
core_clk insertion delay and skew at ss (ns)    3.350, 0.488      3.417, 0.464      3.262, 0.496
ts_clk insertion delay and skew at ss (ns)      2.172, 0.101      2.365, 0.178      2.269, 0.059
clock pin slew at tt (ps)                       121.1             162.7             146.2
static IR drop (est.)                           0.239%            0.239%            0.206%
DRC, LVS, antennas                              clean             clean             clean
==============================================  ================  ================  ================

Run 10's clock-pin slew (18 register pins over 150 ps) and its abstract's
pins, which the rolled-in netlist had moved, are the two sign-off failures
that release 2.0 had to clear beside the power (runs/10-baseline.rst).

Picture
-------

The picture (images/release-2.0.png, ``make picture-marked``) marks the
clock gates and spare cells in red: the table gates down the center channel,
the two spare clusters beside the delay generators, and the spare groups.
