.. ----------------------------------------------------------------------------
.. 04-trial-netlist.rst : trial netlist as CI builds it
.. ----------------------------------------------------------------------------

Run 04: trial netlist as CI builds it
=====================================

This run is ``bash .ci/run`` on a fresh clone of commit f268983, with an empty
HOME, as CI runs it. It took 9 min 11 s and ended with ``ci: 12 passed, 0
failed``. The RTL is at FLOWS = 2.

The first try of this run, on commit 19d574b, failed the floorplan check on the
local use of the outer channels.

::

   FAIL utilization/west_outer      0.604 = 106089 / 175647 um2 (target at most 0.60)
   FAIL utilization/east_outer      0.605 = 106264 / 175647 um2 (target at most 0.60)

The floorplan sized the outer channels by the parser and rewriter share of the
registers (0.159 each), which understates their share of the cells. At
FLOWS = 2 the delay generator, which stands in the centre, is smaller, so the
outer units' share rose. The channels are now sized by the cell area of the
parser and rewriter (0.184 each), which widened them to 106.72 um.

==========================  ==============  ==============
Figure                      Commit 19d574b  Commit f268983
==========================  ==============  ==============
outer channel rows (um2)    175,647         203,714
west outer local use        60.4%           52.1%
east outer local use        60.5%           53.9%
centre local use            46.5%           49.0%
utilization, total          46.8%           46.7%
core_clk WNS, placed (ns)   +0.870          +0.386
==========================  ==============  ==============

Placement at ss_100C_1v60, 5% OCV, 3% setup uncertainty, ideal clocks:

::

   clock      period_ns    wns_ns   goal_ns     met
   core_clk       12.80     0.386     -0.64     yes
   ts_clk         10.00     1.838     -0.50     yes
   axi_clk        25.60     7.717     -1.28     yes
   scan_clk       40.00    10.080     -2.00     yes
   total negative slack 0.00 ns

   SRAM read pins 256, worst load 5.3 fF, 0 over 27.6 fF
   cells 51583, cell area 599980 um2 (no SRAMs or taps)

The other steps of the run gave the following results.

=====================================  =================================================
Step                                   Result
=====================================  =================================================
sign-off lock, design, bench           PASS (12 runs; FIGURE throughput 1000 permille,
                                       release latency 9 cycles, delay error 10 ns,
                                       correction error 10 ns)
sign-off coverage                      PASS (90% of lines and branches)
sign-off mutants                       PASS, with 5 survivors (see below)
synthesis                              36,867 cells, 10,427 registers
early sign-off on the placed DEF       PARTIAL: lock, placement (taps), constrained
                                       26/26, sdc 32/32, exceptions 3/3 pass
equivalence, placed netlist and RTL    EQUIVALENT, scan_en held at 0, registers free
floorplan and scan check               88 of 88 items pass; fails as it must on a copy
                                       with bank 1 of AB turned
scan shift through all 8 chains        PASS, 22,359 bits compared; fails on a cut chain
four-state check after each reset      PASS, 15,077 output samples, none unknown; fails
                                       on a register without reset
=====================================  =================================================

The chains hold 1,551 or 1,552 flops in each of the six core chains, 781 in the
ts chain and 316 in the axi chain. The lock check of this local run read N/A,
because no locked copy lay beside the clone; CI has one.

The mutant survivors are a release stage of the core reset synchronizer, two
carry terms of the ToD counter, the reset of the time base's register
acknowledge and a parser condition of the discard count after reset. Each needs
a better test. The equivalence check runs with registers free, not paired one
to one, because the RTL holds an x that the stricter mode refuses.

Not run here: clock trees, routing and everything after them (run 03).
