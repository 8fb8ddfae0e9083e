.. ----------------------------------------------------------------------------
.. 01-first-synthesis.rst : first synthesis and the choice of FLOWS
.. ----------------------------------------------------------------------------

Run 01: first synthesis and the choice of FLOWS
===============================================

The whole RTL was synthesized at the slow corner (ss_100C_1v60, 12.8 ns core
clock with 5% derate and 3% uncertainty) with the flow's own synthesis script,
once for each accepted value of FLOWS. Registers are kept by name, as the flow
does. The total counts in the following table come from each run's summary
line.

=====  ===========  ==========  ====================
FLOWS  Cells        Registers   Against 38,000
=====  ===========  ==========  ====================
2      36,867       10,427      -1,133
3      39,279       10,833      +1,279
4      41,606       11,239      +3,606
5      43,769       11,645      +5,769
6      45,904       12,051      +7,904
=====  ===========  ==========  ====================

Each flow costs about 1,200 cells in each direction, as planned. FLOWS = 2 comes
nearest the planned 38,000 cells, so the delivered block has FLOWS = 2. The
planned FLOWS = 4 lies 3,606 cells over.

The cells per unit at FLOWS = 2 are given in the following table, from a
synthesis that keeps every unit apart (``tools/synth_units.tcl``; 36,701 cells
in total, 166 fewer than the flat run because nothing is shared across unit
borders).

=====================  ==========  ==========  =======================
Unit                   AB          BA          Plan (FLOWS = 4)
=====================  ==========  ==========  =======================
parser                 2,440       2,404       3,000 each
delay generator        7,209       7,282       7,000 each
buffer                 1,110       1,072       2,000 each
rewriter               4,888       4,986       5,000 each
direction wrapper      138         136
time of day            2,632                   2,500 with the time base
time base              1,127
registers (u_regs)     937                     3,500 with the unit registers
clock controllers      101                     500 with the reset synchronizers
reset synchronizers    21
top level              218
=====================  ==========  ==========  =======================

The delay generator is the largest unit. Its 24-entry target table of 64-bit
values and the per-flow head copies hold most of its registers, and every
register with an enable is built as a flip-flop and a mux. The time units are
about 1,250 cells over the plan, because the ToD keeps its nanosecond count in
carry-save parts to close the 10 ns increment loop.

The figures of the FLOWS sweep were made on the RTL of the commit that sets
FLOWS = 2, with scratch copies that differ only in the default of FLOWS.
