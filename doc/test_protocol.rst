=============================
Inkster-PDV test protocol
=============================

1. Test logic
=============

Inkster-PDV (``inkster_pdv``) is tested through 8 scan chains of mux-D
flip-flops (sky130_fd_sc_hd__sdf*), shifted on scan_clk and captured at speed
by the block's own functional clocks. Each of the two fast domains (core and
ts) has a clock controller at its root. Its fast clock passes a latch-based
clock gate and then a clock mux whose other input is scan_clk. A two-flop
synchronizer brings scan_en into the fast domain, and a sequencer on the free
fast clock drives the gate and the mux select, so that the controller cuts the
programmed capture pulses from the fast clock itself. The axi domain's root is
a clock mux alone, which selects scan_clk whenever test_mode is high. In test
mode the reset synchronizers are bypassed, so each reset pin acts directly on
its domain's flip-flops.

The parts of the test logic are given in the following table.

================  ===============================================  ============================================
Instance          Content                                          In the chains
================  ===============================================  ============================================
u_clk_core        core clock controller (gate, mux, synchronizer,  launch and capture bits only, at the head
                  sequencer, two clock-control bits)               of chain 0
u_clk_ts          ts clock controller, the same                    launch and capture bits only, at the head
                                                                   of chain 6
u_clk_axi         axi clock mux, selected by test_mode             no
u_rst_core,       reset synchronizers, bypassed in test mode       yes, as domain registers
u_rst_ts,
u_rst_axi
clock gates       latch-based gates with a test enable (sdlclkp)   the registers behind them are, in their
(``*_gate``)      at the SRAM clock pins and at the delay          domain's chains
                  generators' target table and head targets;
                  test enable on scan_en
================  ===============================================  ============================================

The sequencers and the scan_en synchronizers of the controllers are not
scanned. They run on core_clk and ts_clk throughout test mode.

The clock gates of the core domain stand at the leaves of its tree. Their
test enable is scan_en, so in shift every gate is open and every register
behind one shifts with its chain. In capture scan_en is low and each gate
passes a launch or capture pulse only where its enable, latched in the low
phase before the pulse, is high: the launch pulse's enable comes from the
state loaded in shift, and the capture pulse's from the state after launch.
A gate passes a whole pulse or none. The SRAM ports are behind gates too, so
an SRAM port takes a capture pulse only where the pattern selects it. No
synchronizer and no controller flip-flop is behind a gate.

2. Modes
========

The block has three modes, set by test_mode and scan_en as the following
table shows. The names are those of the block's constraints.

=========  =========  =======  ================================  ================================  ================
Mode       test_mode  scan_en  Core domain clock                 ts domain clock                   axi domain clock
=========  =========  =======  ================================  ================================  ================
func       0          0        core_clk                          ts_clk                            axi_clk
shift      1          1        scan_clk                          scan_clk                          scan_clk
capture    1          0        programmed pulses of core_clk     programmed pulses of ts_clk       scan_clk
=========  =========  =======  ================================  ================================  ================

All eight chains shift together on scan_clk in shift mode. In capture mode each
fast domain gets at most two pulses of its own clock, and the axi domain at
most one slow pulse of scan_clk.

3. Scan chains
==============

3.1 Chains
----------

The chains of the released netlist are given in the following table. No chain
crosses a clock domain, so no lockup latch is needed. The cells of each chain
are ordered by their place on the die, and each cell's SCD pin is driven by
the Q of the cell before it, through buffers and pairs of inverters only. The
chains were traced in the routed netlist of run 62 (release 5.0) by
``scripts/scan_chains.py``, which found all 10,952 scan cells on a chain, each
chain within one clock domain and no inverting link between two cells. The
scan shift simulation of run 62 got every bit back after exactly the same
lengths on that netlist (21,816 bits compared). With ``--order
FILE`` the script writes the cells of every chain in order from scan_in, for
the pattern tool.

=====  ======  ==========  ===========  ======  =====================================================
Chain  Domain  Scan input  Scan output  Length  Cells from scan_in to scan_out
=====  ======  ==========  ===========  ======  =====================================================
0      core    scan_in[0]  scan_out[0]  1,638   launch bit, capture bit, 1,636 domain registers
1      core    scan_in[1]  scan_out[1]  1,636   domain registers
2      core    scan_in[2]  scan_out[2]  1,637   domain registers
3      core    scan_in[3]  scan_out[3]  1,636   domain registers
4      core    scan_in[4]  scan_out[4]  1,636   domain registers
5      core    scan_in[5]  scan_out[5]  1,637   domain registers
6      ts      scan_in[6]  scan_out[6]  816     launch bit, capture bit, 814 domain registers
7      axi     scan_in[7]  scan_out[7]  316     domain registers
=====  ======  ==========  ===========  ======  =====================================================

A full load or unload takes 1,638 scan_clk cycles, set by chain 0, which is
65.52 us at 40 ns, and the loads of the shorter chains begin with padding. The
last cell of each chain, which drives its scan_out pin, is given in the
following table. Names are given without the register suffix that they carry
in the netlist (such as ``$_DFFE_PP_``).

=====  ======================================
Chain  Last cell
=====  ======================================
0      ``u_ba.u_rewriter.crc_q[3]``
1      ``u_ba.u_delay.target_table_q[594]``
2      ``u_ba.u_delay.head_target_q[29]``
3      ``u_ba.u_delay.head_target_q[93]``
4      ``u_ab.u_delay.target_table_q[1233]``
5      ``u_ab.u_rewriter.crc_q[7]``
6      ``u_tod.incr_wrapped[15]``
7      ``u_regs.u_bus_bridge.rb_wdata[8]``
=====  ======================================

No chain ends on the first stage of a synchronizer, so no scan_out pin is
driven straight from a cell that samples another domain.

3.2 Clock-control bits
----------------------

Chains 0 and 6 begin with the two clock-control bits of their controller, the
launch bit L and the capture bit C. L is the first cell after scan_in and C the
second, so in a load the last bit shifted in lands in L and the one before it
in C. In an unload the two bits leave last. Their cells are given in the
following table.

=====  ================================  ==========  ======================
Chain  Bit                               Position    Shifted in a load
=====  ================================  ==========  ======================
0      L, ``u_clk_core.launch``          1 of 1,638  last
0      C, ``u_clk_core.capture``         2 of 1,638  last but one
6      L, ``u_clk_ts.launch``            1 of 783    last
6      C, ``u_clk_ts.capture``           2 of 783    last but one
=====  ================================  ==========  ======================

Positions count from the scan_in end. The four cells are plain flip-flops
(sky130_fd_sc_hd__dfxtp) with an enable, not scan cells. They shift only while
test_mode and scan_en are both high and hold their value in capture, so a
pattern tool must be told that they form the first two cells of their chain
and that their unloaded value equals their loaded one.

4. Tester's steps
=================

4.1 Sequence
------------

The tester drives the pins in the steps of the following table. Waits are
given in core_clk cycles of 12.8 ns, which also cover ts_clk.

.. list-table::
   :header-rows: 1
   :widths: 6 12 44 38

   * - Step
     - Name
     - Pins
     - Timing
   * - 1
     - entry
     - With scan_clk and axi_clk low, raise test_mode and scan_en together,
       or test_mode first.
     - First shift edge at least 16 cycles (204.8 ns) after scan_en rises.
   * - 2
     - shift
     - scan_en high, scan_clk pulses, scan_in driven and scan_out strobed.
     - Section 4.2.
   * - 3
     - capture
     - After the last shift edge, with scan_clk low, lower scan_en.
     - scan_clk stays low from here.
   * - 4
     - pulses
     - The controllers give their pulses, and the tester waits.
     - Section 4.3, over within 160 ns of step 3.
   * - 5
     - axi pulse
     - Optionally, one scan_clk pulse, 20 ns high, captures the axi domain.
     - Starts at least 16 cycles after scan_en fell, ends at least 40 ns
       before it rises.
   * - 6
     - next load
     - Raise scan_en with scan_clk low.
     - At least 16 cycles after scan_en fell. scan_clk then stays low for 16
       more cycles before the first shift edge (step 2).
   * - 7
     - exit
     - Assert all three resets, then lower scan_en and test_mode together,
       with scan_clk and axi_clk low.
     - Resets held for their minimum lengths after test_mode falls.

At entry each controller takes scan_en through its synchronizer while its gate
is still open, so three edges of core_clk and of ts_clk (four where the
synchronizer samples late) still reach the fast domains with scan_en high. The
state of the block is lost at entry, and the first load overwrites it. After
step 6 the gates are already closed, so the fast domains get no edge until the
next capture.

The minimum lengths at exit are 8 cycles of each domain's clock, 102.4 ns for
core_rst_n, 80 ns for ts_rst_n and 204.8 ns for axi_rst_n (Inkster-PDV
interface specification, section 11.1). The SRAMs are clocked in shift and
capture with whatever their enable flip-flops hold, so their contents, the
profile entries included, are unknown after test mode and must be written
again.

4.2 Shift timing
----------------

The shift constraints, against which the block was signed off, take scan_clk
at 40 ns and give the tester 16 ns on scan_in and 16 ns on scan_out, counted
from the clock at the block's registers. scan_clk reaches the registers of all
three domains between 2.579 and 3.226 ns after its pin at ss and between 0.981
and 1.168 ns at ff (clock report of run 08, shift mode). The timing at the pins
follows from these and is given in the following table.

=======================  ================================================================
Item                     At the pins
=======================  ================================================================
scan_clk                 period 40 ns or longer, high for half the period
scan_in                  changes between 3.3 ns and 16 ns after a rising edge of scan_clk
scan_out                 valid from 28 ns after a rising edge of scan_clk to the next
                         rising edge, where it is strobed
scan_en, test_mode       change only with scan_clk low, at the steps of section 4.1
functional inputs        held still from the first shift edge of a load to the end of
                         its capture (section 5)
=======================  ================================================================

The 3.3 ns before scan_in may change is the latest arrival of scan_clk at the
registers, so that no first cell of a chain takes the new bit at the same
edge. The 28 ns for scan_out is 40 ns less the tester's 16 ns, plus that latest
arrival, rounded up.

4.3 Capture pulses
------------------

The pulses of a controller fall in the two slots of the following table. Edges
are counted on the domain's own fast clock, and edge 1 is its first rising
edge after scan_en falls at the pin.

========  ================================  ============================================================
Slot      Edge                              Pulse
========  ================================  ============================================================
launch    10, or 11 where the synchronizer  one full high phase of the fast clock (6.4 ns on core_clk,
          samples late                      5.0 ns on ts_clk)
capture   the edge after launch             the same
========  ================================  ============================================================

A pulse appears in a slot only if its bit is 1. The domain's clock has no other
pulse from step 3 to step 6. The four settings of the two bits give the pulses
in the following table, the same on each controller.

=====  =====  ================  ======================================================
L      C      Pulses            Use
=====  =====  ================  ======================================================
0      0      none              the domain keeps its loaded state
0      1      capture slot      one capture of the loaded state (static faults)
1      0      launch slot       one capture, one fast period earlier
1      1      both slots        launch and capture one fast period apart, 12.8 ns on
                                core_clk and 10.0 ns on ts_clk (transition faults)
=====  =====  ================  ======================================================

The launch edge falls between 115.2 and 128.0 ns after scan_en falls on
core_clk, and between 90 and 100 ns on ts_clk, one period later where the
synchronizer samples late. Every fast pulse is therefore over within 160 ns of
the fall of scan_en, and the 16-cycle wait of steps 5 and 6 (204.8 ns) leaves
at least 44 ns after it. The controller switches its clock mux only while both
of its inputs are low, so no pulse is shorter than a functional high phase.

5. Rules
========

5.1 Rules for the chip's test logic
-----------------------------------

The chip's test logic must keep the rules in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - Rule
     - Requirement
     - Reason
   * - 1
     - scan_en is low whenever test_mode is low.
     - scan_en selects the scan path of every mux-D cell, in func mode too.
   * - 2
     - core_clk and ts_clk run at their functional periods throughout test
       mode.
     - The controllers synchronize scan_en and cut their pulses from them.
   * - 3
     - scan_clk is low whenever scan_en or test_mode changes, and stays low
       from the fall of scan_en to its rise, except for the axi pulse of
       step 5.
     - The muxes switch only while both their inputs are low, and scan_clk
       still reaches the fast domains for several cycles after scan_en falls.
   * - 4
     - test_mode changes only while axi_clk is low, at least 5 ns before
       axi_clk rises, or with axi_clk stopped low.
     - The axi root is a plain mux, so a change of test_mode while axi_clk is
       high gives the axi domain a short pulse. The select reaches the mux
       2.12 ns after the pin at ss (run 08).
   * - 5
     - The three resets are high through shift and capture, and are asserted
       before test_mode falls at exit.
     - In test mode each reset pin acts directly on its domain's flip-flops.
   * - 6
     - The functional inputs are held still from the first shift edge of a
       load to the end of its capture.
     - The launch and capture pulses then take the same values whatever the
       tester's timing.

5.2 Pattern rules
-----------------

The core and ts pulses come from two asynchronous clocks. With both
synchronizers sampling on time, the last ts pulse rises at the pins at least
5.2 ns before the core launch pulse, but a late sample on either controller can
bring a ts pulse next to a core pulse. The only path from ts to core is the Gray-coded tick count, which
the capture constraints bound to 1.5 ns as a crossing rather than time at
speed. A pattern that pulses both fast domains must therefore not expect the
values that the core domain captures in the first stages of the tick count
synchronizers (``u_timebase.g_tick_sync[*].u_sync.stage1``). The axi pulse comes
after every fast pulse, and the paths between the axi domain and the fast
domains are bounded to one fast period, so the axi domain and the fast domains
take each other's values deterministically.

The SRAMs have no test bypass. Their read registers, placed over the data
pins, capture the SRAM outputs, so a pattern tool without a model of the
SRAMs must not expect their captured values.

Both rules are derived from the slot timing, the constraints and the RTL, and
no simulation has tested them.

6. Simulation results
=====================

6.1 Zero-delay simulation
-------------------------

The controller simulation (tests/controller, ``make controller-sim`` on the RTL
and ``make controller-sim-final`` on the routed netlist of run 31) drives the
block from func mode through entry, 33 loads, 32 captures and exit back to
func mode, and watches the three root cells (the output of each root mux) and
two gated leaves of the core domain: the clock pin of a target table register
behind its gate, and an SRAM clock pin behind a port gate. For each capture it
holds each watched gate's enable high or low for the launch and the capture
pulse apart, by forcing the gate's enable pin, so that every pair of values
meets every setting of the clock-control bits. It uses the cells' functional
models without delays. Its results are given in the
following table. Both runs gave the same results and ended with ``PASS
controller: 32 captures``.

========================================  ==================================================================
Check                                     Result, RTL and routed netlist
========================================  ==================================================================
func mode before entry and after exit     every root rose exactly at the edges of its own clock for 24
                                          core_clk cycles
shift, 33 loads of 2 to 4 bits            every root followed scan_clk pulse for pulse, 20 ns high
clock-control bits                        each controller held the L and C that were shifted in, through
                                          every capture
captures                                  32, every setting of L and C on both controllers, each with and
                                          without the axi pulse, at 32 phases of ts_clk against core_clk
fast pulses                               exactly those of section 4.3, launch always at edge 10
shortest high phase                       6.400 ns core, 5.000 ns ts, 20.000 ns axi
shortest low phase between two pulses     6.400 ns core, 5.000 ns ts
gated leaves in shift                     every scan_clk pulse, as at the roots
gated leaves in capture                   a whole pulse where the enable was high, none where it was low:
                                          launch 8 passed and 8 held back, capture 8 and 8, the first
                                          pulse after scan_en fell 12 and 12, at each leaf
========================================  ==================================================================

The check is seen to fail on two broken controllers (``make
controller-sim-fails``). One that gives its capture pulse an edge late fails
with the core root pulsing at edge 12, and one that switches its mux while a
clock is high fails with a 0.000 ns glitch on the core root. The gated-leaf
checks fail on four bad inputs (``make controller-sim-gated-fails``): an SRAM
port gate whose test enable is held low (no pulse at its leaf in shift), and a
table gate forced open, shut or cut short in capture.

The following was not shown by this simulation:

- Without delays, the synchronizer samples late only when scan_en falls within
  0.5 ns of an edge, which no capture did, so the late slot (edge 11) was never
  taken.
- Only the root cells and two gated leaves are watched; the timed simulation
  below watches the leaves of every domain.
- test_mode changes in the low phase of axi_clk in both runs, so the short
  axi pulse of rule 4 is not exercised.
- The shift in the simulation drives scan_in and strobes scan_out 10 ns before
  each rising edge of scan_clk, not in the windows of section 4.2.

6.2 Timed simulation on the routed netlist
------------------------------------------

The controllers are also simulated on the routed netlist of run 31 (release
2.0) with its delays (tests/controller/controller_timed_tb.sv, ``make
controller-sim-timed``). The timer writes an SDF file for each corner from the
extracted parasitics, and the simulator annotates every cell, path, wire and
timing check of it (51,615 cells, 107,529 paths, 135,174 wires). The bench runs the steps of section 4.1: entry, 33 loads, 32 captures
with every setting of L and C on both controllers at 16 phases of ts_clk
against core_clk, with and without the axi pulse of step 5, and exit. It
watches each domain at its root and at its earliest and latest leaf (chosen by
the timer's clock arrivals at that corner), and in the core domain four gated
leaves: a table register, an SRAM clock pin, and the earliest and latest
registers behind a gate. It measures every high and low phase, and fails on a missing, extra, off-slot or short pulse, on an unknown
value, and on a timing check that fails at a cell of a controller or that has
no known cause. At exit it
lowers test_mode 3.4 ns before axi_clk rises. Both corners passed (``PASS
controller timed: 32 captures, 13 points``), and every capture gave exactly the
pulses of section 4.3 at the roots and leaves, and at each gated leaf a whole
pulse where its enable was high and none where it was low. Compile and run take 3 to
4 s a corner.

The phases in func mode and the shortest phases seen from entry to exit are
given in the following table, in ns, as run 08's layout gave them; on run
31's layout no shortest phase differed from the functional one at any point
either, gated leaves included.

===============  ==========  ============  ==========  ============
Point            ss, high    ss, low       ff, high    ff, low
===============  ==========  ============  ==========  ============
core root        6.688       6.112         6.478       6.322
core early leaf  6.594       6.206         6.455       6.345
core late leaf   6.439       6.361         6.422       6.378
ts root          5.290       4.710         5.080       4.920
ts early leaf    5.281       4.719         5.083       4.917
ts late leaf     5.256       4.744         5.072       4.928
axi root         13.111      12.489        12.871      12.729
axi early leaf   13.152      12.448        12.877      12.723
axi late leaf    13.148      12.452        12.873      12.727
===============  ==========  ============  ==========  ============

On run 31's layout the fall of scan_en reaches the core synchronizer at most
4.633 ns after the pin at ss (1.629 ns at ff) and the ts synchronizer 5.254 ns
after it (1.816 ns at ff); the clock gates' test enables are on the same tree. Where it fell within the setup or hold window of an edge, the bench
allowed either slot (edge 10 or 11); that happened in 1 (core) and 2 (ts) of
the 32 captures at ss and in 2 and 1 at ff, and every other capture took the
slot that the synchronizer's inputs gave. Every timing check that fails is given a cause: before reset, at the first
stage of a synchronizer, in the scan entry window (the core_clk edges that
still pass after scan_en rises, while scan_en takes up to 13.7 ns at ss to
reach the furthest SCE pin), or at a controller's cell. A check at a
controller's cell, or one that no cause covers, fails the run. The release of
a reset, which the tester makes at any time against the clock, is a cause at
the removal and recovery checks of the two flops of each reset synchronizer.
On the layout of run 31 the run reported 3 at ss (2 before reset, 1 at the
core reset synchronizer's release) and 11 at ff (all at first synchronizer
stages). Run 09's layout gave 26 at ss and 20 at ff.

The check is seen to fail on five bad inputs at ss (``make
controller-sim-timed-fails``): test_mode moved while axi_clk is high (a short
axi pulse at entry, 5.103 ns), the core mux select delayed by 40 ns into a
launch pulse (a 3.954 ns core pulse), a setup limit of 12 ns at a register of
the core controller (a failed timing check), a setup limit of 12.7 ns at the
first stage of a Gray tick synchronizer outside the controllers (a timing
check without a known cause), and an SDF that names a cell missing from the
netlist (annotation not complete).

On the layout before the select of the axi mux got a net of its own, the same
exit gave the axi domain a first high phase of 11.998 ns against 13.111 ns at
ss, because test_mode then took 4.65 ns to reach the mux. Rule 4 of section 5 comes from
that run.

The SRAM has a typical view only, used at both corners. The earliest and
latest leaves of each domain are chosen among flip-flops; the gated leaves
add an SRAM clock pin.

7. Four-flow derivative inkster_pdv4
====================================

The derivative inkster_pdv4 (Inkster-PDV interface specification, section
13) has the block's test logic, modes, clock-control bits, tester's steps and
rules. Its chains are longer, as the following table gives, traced in the
routed netlist of run 39 by ``scripts/scan_chains.py``, which found all
11,727 scan cells on a chain, each chain within one clock domain and no
inverting link. The scan shift simulation got every bit back after exactly
these lengths on that netlist.

=====  ======  ==========  ===========  ======  ==============================================
Chain  Domain  Scan input  Scan output  Length  Last cell
=====  ======  ==========  ===========  ======  ==============================================
0      core    scan_in[0]  scan_out[0]  1,773   ``u_ba.u_rewriter.crc_q[14]``
1      core    scan_in[1]  scan_out[1]  1,772   ``u_ba.u_delay.target_table_q[392]``
2      core    scan_in[2]  scan_out[2]  1,772   ``u_ba.u_delay.target_q[36]``
3      core    scan_in[3]  scan_out[3]  1,771   ``u_ba.u_delay.target_q[35]``
4      core    scan_in[4]  scan_out[4]  1,772   ``u_ab.u_delay.target_table_q[78]``
5      core    scan_in[5]  scan_out[5]  1,772   ``u_ab.u_rewriter.crc_q[15]``
6      ts      scan_in[6]  scan_out[6]  783     ``u_tod.incr_wrapped[9]``
7      axi     scan_in[7]  scan_out[7]  316     ``u_regs.u_bus_bridge.rb_wdata[19]``
=====  ======  ==========  ===========  ======  ==============================================

Chains 0 and 6 begin with the launch and capture bits of their controller, as
in the block. A full load or unload takes 1,773 scan_clk cycles, set by chain
0, which is 70.92 us at 40 ns.

The derivative's registers behind clock gates stand under buffers of the gate
(design plan, section 15.4), so a gate passes or stops the pulses of its 64
registers through three cells. The controller simulations with and without the
routed delays of run 39, at ss and ff, gave 32 captures at 13 points and every
programmed pulse at the watched leaves (``make pdv4-controller-sim-final``
and ``pdv4-controller-sim-timed``). The watched gated leaves are a table
register, found through the gate's buffers 64 pins below the gate, and an
SRAM clock pin. The timed runs reported 22 timing-check violations at ss (14
before reset, 2 at first synchronizer stages, 1 at the reset release and 5 at
entry) and 11 at ff, all at first synchronizer stages, and none without a
known cause.


8. ECO 3 on the derivative (release 3.1)
========================================

ECO 3 (design plan, section 16) makes DONE of each flow of the derivative in
metal, on six spare flip-flops (``dfxtp_1``), and changes no chain: the chain
lengths and last cells of section 7 hold for release 3.1, and the scan shift
simulation of the ECO's routed netlist flushes every chain
(``make eco3-scan-shift-final``).

The six flip-flops have no reset and no scan input. They hang on ungated leaves
of the core_clk tree, so in shift they take every scan_clk pulse and load
values that follow the chains' state, and in capture they take the launch and
capture pulses. A test pattern cannot set them, so their state is unknown to
the pattern in every capture. When a pattern loads a read of FLOW_MODE of
flows 1 to 3 into a direction's register access registers, DONE reaches the
scan cell of that direction's read data bit 8 (``rb_rdata[8]`` of the delay
generator) through the read term, and the pattern must mask that cell; with no
such read loaded the read term passes the old bit 8 unchanged. The core reset
that ends test mode (section 4) clears DONE at its first core_clk edge, since
it clears MODE.

The 69 spares add about 480 stuck-at faults on their pins (an estimate, two
per pin; the faults were not counted by testability). Those of the gates
between the flow registers and each DONE (commit, set, hold and MODE gates,
and the buffers on DONE's data) cannot be observed through a chain, and those
on DONE's side of the read terms cannot be set, so a full-scan pattern set
tests neither; the data inputs of the two gating gates of bit 8 and the three
gates of REVISION's bit 0 stay testable with every read select off. The
function of all of them is covered by the bench run ``done`` on the RTL and
on the routed netlist (sign-off's gate-level runs), and by equivalence.

The four-state check starts the ECO's netlist from unknown flip-flops, and
DONE is known after the first core_clk edge of the reset, when MODE is 0
(``make eco3-xcheck``).


9. Revision B of the derivative (releases 4.0 to 5.1)
======================================================

Revision B (design plan, section 17) has the derivative's test logic, modes,
clock-control bits, tester's steps and rules. DONE and REVISION are ordinary
logic there, so the six DONE flip-flops are scan flip-flops (``sdfxtp``) on
the chains, stitched by location with the other flow registers. The
following table gives the chains of run 63 (release 5.0) and run 67
(release 5.1), the same lengths in both, whose scan shift simulation got
every bit back after exactly these lengths on each (``make
pdv4b-scan-shift-final``, 20,998 bits compared).

=====  ======  ==========  ===========  ======
Chain  Domain  Scan input  Scan output  Length
=====  ======  ==========  ===========  ======
0      core    scan_in[0]  scan_out[0]  1,774
1      core    scan_in[1]  scan_out[1]  1,773
2      core    scan_in[2]  scan_out[2]  1,773
3      core    scan_in[3]  scan_out[3]  1,772
4      core    scan_in[4]  scan_out[4]  1,773
5      core    scan_in[5]  scan_out[5]  1,773
6      ts      scan_in[6]  scan_out[6]  816
7      axi     scan_in[7]  scan_out[7]  316
=====  ======  ==========  ===========  ======

Chains 0 and 6 begin with the launch and capture bits of their controller.
The chains hold 11,766 flip-flops, 33 more than release 4.0's (run 57), the
ToD's held read data and its access flag. A full load or unload takes 1,774
scan_clk cycles, which is 70.96 us at 40 ns. The patterns of an earlier
release do not apply, since the chains' order follows each layout's
placement.

A pattern loads DONE like any other flow register and observes it through
the chains, so the faults of its set, hold and read logic are testable in
the usual way, and a pattern that loads a read of FLOW_MODE of flows 1 to 3
needs no mask on read data bit 8. The capture mask of section 8 applies to
release 3.1 alone. The core reset that ends test mode clears DONE within
three core_clk edges, since it clears MODE on an edge.

At exit the fall of scan_en reaches the scan cells while the first edges of
each domain arrive. The timed controller simulation at ss gave setup checks
there at the axi domain's write registers, which have no reset: 4 on run 57
(``u_regs.aw_address[14]``, ``w_strobe[0]`` and ``[1]``, and the bus bridge's
``rb_wstrb[1]``), and on run 52 the same at ``u_regs.w_data`` and
``aw_address`` as well, which failed that run before the cause was given. Every
domain is held in reset through exit (step 7), and a register without a
reset is unknown after test mode until it is written, so the run gives the
checks from the fall of test_mode to the release of the resets the cause
"exit", as it gives the checks at entry theirs. On run 57 the run reported
21 checks at ss (7 before reset, 5 at first synchronizer stages, 4 at reset
release, 1 at entry, 4 at exit) and 15 at ff (all at first synchronizer
stages). On run 63 it reported 10 at ss (5 before reset, one of them at the
ts controller's ``step[2]`` at the first ts_clk edge, 4 at first
synchronizer stages, 1 at reset release, none at entry or exit) and none at
ff, none without a known cause (``make pdv4b-controller-sim-timed``). On run
67 it reported 17 at ss (12 before reset, 4 at first synchronizer stages, 1
at reset release, none at entry, exit or the controllers' cells) and 1 at ff
(at a first synchronizer stage), none without a known cause.
