.. ----------------------------------------------------------------------------
.. 11-clock-gating.rst : gated layouts, runs 11 to 28
.. ----------------------------------------------------------------------------

Runs 11 to 28: clock gates in the core_clk tree
===============================================

These runs lay out the gated RTL of plan section 12 (68 gates behind
``pdv_scan_clock_gate``: every SRAM port, each target table entry and head
target of the two delay generators) with the spare cells of section 13, at 8
threads, each from synthesis to the final database. Each was judged with the
clock report on the extracted layout (``make clock-report``, ss and ff in
every mode, and the clock pins at tt) and ``make clock-budget``. The ones that
decided something are summed up below; runs 16 to 23 tried the outer
channels' part of the tree and are in one table.

Gates as leaves (runs 11 to 15)
-------------------------------

Run 11 made each gate a leaf of the tree, driving its registers or its SRAM
pin directly, with copies of 8 sinks, on release 1.1's tree. The center, where
the table gates stand, went from 311 leaves to 554, about 12 branches a trunk
on six trunks::

   core_clk tree on core_clk (9842 sinks) latency       3.555    3.500  FAIL
     over: core_trunk_centre_0/X                                         0.588 ns

Run 12 had 11 center trunks on 4 roots and the spare cells. The read
registers over the SRAM pins were gated too, and their gates made a branch of
a strip's read channel drive six gates and two leaf buffers over 460 um::

   latest sink u_ba.u_buffer.u_bank0.port1_rdata[7]$_DFF_P_/CLK at 3.690 ns
     core_branch_west_channel3_0/A   0.628 ns of slew (limit 0.5)

The read registers were left ungated (0.9 mW of expected saving) and run 13
read 3.454 ns and 0.457 ns of skew, with setup +0.377 ns and hold +0.117 ns.
Its first timing at tt then showed the clock pins of seven SRAM port gates in
the read channels at 162 to 175 ps, over the 150 ps that sign-off holds the
register clock pins to (design review, finding G-1). The channels' branches
now take 4 leaves. Run 13 also had the profile SRAMs' unused port 1 behind a
gate with its enable tied low, which gave the pin no clock in func mode. Run
14 clocked it from port 0's gate output instead: clk0 and clk1 sit on
opposite edges of the macro, and the net read 1.27 ns of slew. Run 15 gave
port 1 a gate of its own with port 0's enable, beside its pin.

Outer channels (runs 16 to 24)
------------------------------

From run 15 on, the latest sink moved between the south of the outer channels
and the center from run to run, at 3.48 to 3.63 ns, with slews of 0.50 to 0.65
ns at the outer trunks and branches. The following table gives the tries.

=====  ========================================================  ========  =======  =========================================
Run    Outer channels                                            Latency   Skew     Other misses
                                                                 (ns)      (ns)
=====  ========================================================  ========  =======  =========================================
15     3 trunks, pulled 0.45 towards the mux, 2 root drivers     3.625     0.601    branch slew 0.544 ns
16     4 trunks, 3 root drivers                                  3.578     0.566    branch slew 0.528 ns
17     4 trunks, pulled 0.25                                     3.499     0.488    trunk input 0.652 ns (1.9 mm root wire)
18     3 trunks, pulled 0.25                                     3.506     0.508    controller 0.759 ns (ts)
19     4 trunks, pulled 0.35, buf_16 branches                    3.486     0.462    trunk input 0.517 ns, gate pins 160 ps
20     4 trunks, pulled 0.45, buf_16 branches                    3.479     0.468    branch slew 0.540 ns, gate pins 156 ps
21     5 trunks, 14 center trunks, center branches of 6          3.512     0.535    branch slew 0.505 ns, gate pins 151 ps
22     as 21, pulled 0.35                                        3.511     0.498    root and trunk slews 0.50 to 0.56 ns
23     3 trunks, 2 drivers, gate copies of 6                     3.581     0.421    branch slew 0.563 ns, gate pin 216 ps
24     roots at the north end of each outer channel, fed by a    3.468     0.470    gate pin 215 ps at tt
       side driver beside the mux
=====  ========================================================  ========  =======  =========================================

Run 23 showed the cause: the outer trunks, pulled towards the mux, stood in
the strips and the center channel, and their wires crossed the strip through
its channels to the branches, 1.5 to 1.7 mm::

   core_trunk_east_outer_2 at 1168,979 wire 1656.83 um -> 3: core_branch_east_outer_2@1960,353 ...

Run 24 put each outer channel's roots at its north end, fed by a driver of
their own beside the mux, and pulled the trunks towards them along the
channel. The outer slews fell under the limit, and the latest sink moved to
the center.

Center and branches (runs 25 to 28)
-----------------------------------

Run 24's last miss was a center branch whose six leaves spread over 273 x 343
um (932 um of wire), which put 215 ps on a gate's clock pin at tt. Run 25
splits a branch group that spans more than 300 um and made the center roots
buf_16: every clock pin then read at most 130 ps at tt, and the latency 3.502
ns, with the mux driving two buf_16 side drivers. Run 26 made the side
drivers clkbuf_16 and added a third root driver: 3.452 ns, but the mux's five
loads took the controller to 0.757 ns (limit 0.75). Run 27, with two root
drivers, passed every figure of the clock report (3.421 ns, skew 0.506 ns,
controller 0.715 ns, worst clock pin at tt 130 ps). Its sign-off, stopped
after the power and timing checks, passed them all but electrical, where the
constant output a_tx_tuser read 0.510 ns of slew at ss, and its power was
about 109 mW (from sign-off's power of each instance).

Run 27's abstract did not have release 1.1's pins: the floorplan placed them
by the netlist, which the gates changed. Run 28 holds every signal pin where
release 1.1 put it (``flow/pins.txt``, read from its abstract). With the new
placement, 18 center trunks carried 8 branches each after the span split, and
a gate copy's six registers spread over a wide box::

   core_clk tree on core_clk (9854 sinks) latency       3.464    3.500  ok
     over: core_branch_centre_0/A                                        0.515 ns
     clock pin over: u_ba.u_delay.target_table_q\[2\]\[11\]$_DFF_P_/CLK  0.194 ns

Run 29 (runs/29-release-2.0.rst) takes its trunk count from the branch count
(5 branches a trunk outside, 6 in the center, a center root for every three
trunks) and splits a gate's group of sinks that spans more than 120 um.
