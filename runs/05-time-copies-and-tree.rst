.. ----------------------------------------------------------------------------
.. 05-time-copies-and-tree.rst : routing without overflow, own clock tree
.. ----------------------------------------------------------------------------

Run 05: routing without overflow and the core_clk tree
======================================================

Run 03 left two causes open: the global route overflowed in the read channels,
where three 64-bit time values crossed each SRAM strip, and the tree builder's
core_clk tree took 5.05 ns from the root mux. This run covers the RTL change
that removed the crossings (commit d6ea7da), the core_clk tree built by
location (commits ef2fead, cbb3f54 and 7635ec2) and the first full sign-off,
which failed on names (commit ef2fead).

Time copies
-----------

The parser and rewriter now keep a copy of the core time value, fed by the
time base's 33-bit increment, and the parser sends a one-bit stamp event in
place of its 64-bit stamp (plan, section 5.1). Each strip is crossed by two
33-bit increments in place of three 64-bit values. The 12 bench runs give the
same logs as before the change, FIGURE lines included. Synthesis grew from
36,867 to 38,173 cells.

On the commit ef2fead layout, the global route ended with no overflow of the
routing resources. The router's note reads as follows.

::

   [INFO GRT-9010] 3517 gcell edges exceed the adjusted capacity by 9731 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (138.0, 1449.0) (165.6, 1476.6) um: 129% of what detailed routing can fill; 3.0% of the die is above 100%.

The adjusted capacity is the share of tracks that the settings leave free for
pin access, so these edges still have free tracks. Detailed routing then ended
with no violation and no antenna fault.

=====================================  ================  ==================
Figure                                 Run 03 (trial)    Run 05 (ef2fead)
=====================================  ================  ==================
global route overflow                  27,461 tracks     none
router markers after detailed route    598, 293 shorts   0
antenna nets after detailed route      706               0
setup WNS at ss, extracted             -0.044 ns         +0.344 ns
hold WNS at ff, extracted              +0.095 ns         +0.097 ns
=====================================  ================  ==================

core_clk tree
-------------

The tree builder's core_clk tree kept 9 to 10 levels, because its leaves aim at
a slew of 163 ps, and ran from the centre into an outer channel and back into a
read channel. Larger leaf clusters and a looser slew took it to 6 levels, still
2.8 to 3.3 ns from the root mux. Trees under 20 regional taps reached their taps
at 4.5 ns from a single driver and at 2.8 ns through three trunk buffers, and
the builder's own tree over the taps took 10 levels.

The tree now built by location (plan, section 7.2) has five levels of clkbuf_16.
Its first measurement, with the placement's estimate of wires, showed 0.69 ns
of slew on the wires from a single root to four trunks, so every outer trunk
got a root of its own. The first extracted measurement read 2.59 ns, which was
wrong: each tree net carried its driver's name, and the readers of the netlist
and of the parasitics lost 508 nets. With the nets renamed (commit cbb3f54) the
extracted tree reads as follows, at ss in func mode.

==========================  =========================  ============  ============  ======
Tree                        Change                     Controller    Latency       Skew
==========================  =========================  ============  ============  ======
root mux drives 10 roots    none                       0.864         3.530         0.386
buffer after the mux        one driver                 0.657         3.530         0.386
no trunk balancing          trial                      0.655         3.525         0.688
no port buffer              trial                      0.704         3.432         0.459
8 threads, cbb3f54          trunk cell made latest     0.723         3.542         0.482
whole step for a trunk      7635ec2, 6 threads         0.724         3.426         0.447
==========================  =========================  ============  ============  ======

The limits are 0.75 ns for the controller, 3.5 ns in all and 0.6 ns of skew.
The ts_clk and axi_clk trees are delayed to the core_clk tree's mean arrival.
On cbb3f54 the axi_clk tree ended 0.45 ns after core_clk, because a fine delay
cell moved it 0.9 ns on global routes, and its removal failed on the cell's
held state. Commit 7635ec2 holds the cells only once they stay.

The placement's estimate of clock wires reads the tree 0.3 to 0.8 ns later than
the extracted layout, so the flow reads the trees on global routes, which
agree with extraction to about 0.1 ns per branch.

First full sign-off (commit ef2fead)
------------------------------------

The run took 870 s. Its failures, before the nets were renamed, were these.

::

   ERROR rtl, structure, equiv, crossings, power, ir, gatesim
         yosys: final.v:113004: Cannot add cell `\core_branch_centre_0' because a signal with the same name was already created
   FAIL  parasitics   508 of 54695 loaded nets have no or partial parasitics: core_branch_centre_0, ...
   FAIL  electrical   slew: 2 pins over; worst u_ab.u_parser.word_keep_q[0]$_DFF_P_/D 0.5116 ns (at most 0.5)
   FAIL  slack        hold/shift/ff_n40C_1v95: -0.13393 ns, u_regs.u_bus_bridge.core_rdata[17] to rdata[17]
   FAIL  drc          rule/npc.2: 4 markers, and2_0 beside o21ai_0 and a21oi_1
   ERROR record       runs/signoff.csv has no row for inkster_pdv
   PASS  lock, design, size, grid, antenna, placement, bench, routing, macros, coverage,
         corners, clocks, constrained, sdc, exceptions, mutants, lvs, goals

The slack failures came from the lost tree parasitics, which made the core_clk
tree look early against the axi_clk tree in shift mode. Commit cbb3f54 renamed
the nets, pads and2_0 at every legalization like conb_1, keeps 15% slew and
10% capacitance margins in repair, and records the run's figures.
