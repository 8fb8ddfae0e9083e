.. ----------------------------------------------------------------------------
.. 02-first-placement.rst : first placements on the designed floorplan
.. ----------------------------------------------------------------------------

Run 02: first placements on the designed floorplan
==================================================

These runs placed the first complete RTL, at FLOWS = 4, on the floorplan of
the plan (two SRAM strips, read-register rows in the read channels, write
channels blocked) with scan flops swapped in and the chains stitched. Timing is
at ss_100C_1v60 with 5% OCV, 3% setup uncertainty and ideal clocks.

Attempt A repaired timing right after global placement and legalized last. It
ended with core_clk failing by 3.0 ns.

::

   clock      period_ns    wns_ns   goal_ns     met
   core_clk       12.80    -3.009     -0.64      no
   ts_clk         10.00     1.302     -0.50     yes
   total negative slack -86.47 ns

The failing paths ran from the bank read registers in the SRAM strips through
the bank select into the rewriter's tx register. Repair buffers that landed on
an SRAM or in a blocked write channel were moved up to about 500 um by
legalization, after the repair had timed them in place. An earlier try, which
held only the registers of the parser and rewriter in the outer channels, split
the rewriter's logic across the strip and lost about 10 ns on the same paths.

Attempt B keeps the gates of the parser and the rewriter (their hierarchy is
kept in synthesis) in their outer channel, legalizes first and repairs after.

========================  ==========  ==========
Figure                    Attempt A   Attempt B
========================  ==========  ==========
core_clk WNS (ns)         -3.009      +0.162
ts_clk WNS (ns)           +1.302      +2.063
TNS (ns)                  -86.47      0.00
cells                     56,650      57,236
cell area (um2)           657,825     657,548
SRAM read net, worst      5.3 fF      5.3 fF
========================  ==========  ==========

All 256 SRAM read nets stay under 6 fF against the 27.6 fF limit, because the
read registers are placed over the data pins. The tightest path after attempt
B is still the bank select into the rewriter (+0.16 ns), which the clock tree
may take back.

Placement grew the cell area 1.43 times over synthesis (456,175 um2), through
scan flops, repair buffers and sizing. The outline is derived from the measured
area with that growth, not from the plan's 450,000 um2, and came out at
2,071 x 1,937 um (core 2,058.5 x 1,906.7 um) against the plan's estimate of
about 1,800 x 1,920 um.

.. image:: images/place-02.png
   :width: 400

Not checked in these runs: clock tree, hold and the fast corner.
