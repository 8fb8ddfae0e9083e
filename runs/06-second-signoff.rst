.. ----------------------------------------------------------------------------
.. 06-second-signoff.rst : full sign-off of commit cbb3f54
.. ----------------------------------------------------------------------------

Run 06: full sign-off of commit cbb3f54
=======================================

This is the first full sign-off that read the whole routed layout: the clock
tree nets carry names of their own, so the netlist and the parasitics are
complete. It ran ``make signoff-full`` (``signoff run --record``, 8 jobs) on the
layout that ``make gds`` built from commit cbb3f54 at 8 threads, and took
855 s. Every mode (func, shift, capture) was timed at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 with extracted parasitics.

::

   FAIL  structure    constant_output: a_tx_tuser, b_tx_tuser
                      unread_input: axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1]
   FAIL  electrical   slew/func/ss_100C_1v60: 5 pins over; worst core_branch_west_outer_2/A 0.5176 ns (at most 0.5)
                      port_buffers: 2 ports meet logic with no buffer or pad between: core_clk, ts_clk
   FAIL  gatesim      final/test=scan: BENCH FAIL (40 errors in run scan), after: ERROR 3033.6 ns cycle 237:
                      tx A: tkeep 0 inside a frame
   FAIL  clocks       tree/func: core_clk, ts_clk: drives 9 registers with no tree between
                      slew/func/tt_025C_1v80: 171.59 ps (at most 150), u_clk_core.capture$_DFFE_PP_/CLK; 38 pins over
   PASS  lock, design, size, equiv, crossings, placement, coverage, bench, antenna,
         parasitics, corners, slack (66 of 66), routing, grid, macros, power, lvs,
         constrained, sdc, exceptions, ir, rtl, mutants, drc, goals
   figures: synth_cells=38165 cell_area_um2=6.2032e+05 power_mw=144.69 setup_slack_ns=0.38941
            hold_slack_ns=0.073774 ir_drop_pct=0.231

The static drop was 0.224% on VDD and 0.231% on VSS, against 3%, with 5 mW in
each SRAM and the block fed at its met5 pins on the die edge. DRC and LVS
passed, the padding of and2_0 having removed the npc.2 markers of run 05.

Causes and fixes:

- The tx tuser outputs are tied low and address bits 1:0 are ignored, both as
  the interface specifies. They are listed under ``[[allow]]`` with their
  reasons.
- The slew at the far west branches came from trunks that took branches of
  the outer channel and of the channels across the strip together. Each free
  area now has trunks of its own (commit 71c4be6).
- The port buffers of core_clk and ts_clk had been left out to save 0.1 ns of
  insertion delay. Sign-off wants a buffer between each port and its logic,
  and a tree ahead of the controllers' own registers, whose clock pins then
  also broke the 150 ps clock slew limit at tt. The buffers are back.
- The bench's scan run checks tx A while the block is in test mode. On the
  routed netlist the scan chains shift through the tx registers, so tx A shows
  the shifted data; the RTL and the synthesized netlist, which have no chains,
  pass. The specification says that the state is lost at test entry. The bench
  is changed to leave both tx ports unchecked from test entry to the end of
  the exit reset.
