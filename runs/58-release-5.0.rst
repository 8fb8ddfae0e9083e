.. ----------------------------------------------------------------------------
.. 58-release-5.0.rst : layouts of release 5.0, the reset mend
.. ----------------------------------------------------------------------------

Runs 58 to 63: release 5.0
==========================

Release 5.0 lays out both designs that are handed off again, from sources in
which a reset asserted at any time leaves every transfer between domains and
every SRAM access whole or not started (plan, section 3.1). ``inkster_pdv``
is the block with sequence-once mode, release 2.1's function, as a base
layout of its own in release 1.1's outline and pins; ``inkster_pdv4b`` is
revision B of the derivative, release 4.0's function. Each layout runs from
synthesis to extracted parasitics at 8 threads in about six minutes.

Cause
-----

Design review finding R2-4 had put the reset of the crossing registers and
of the SRAM controls on an edge (rst_sync_n), but not the flops in front of
them. Their D and enable inputs were made from flops of the same domain that
rst_n clears between edges, so a reset asserted within that path's delay
before the edge that loads a transfer changed them inside its setup window.
A register write cut by an axi reset could reach the core domain with a mixed
address and word, a profile write cut by a core reset could overwrite an
entry that nobody wrote, and a read cut by a core or ts reset could be
answered OKAY with a mixed word. Zero-delay simulation puts the assertion on
one side of the edge, and static timing has no path from an asynchronous
assertion, so neither showed it.

The reset-cut run (``tests/reset_cut``, ``make reset-cut``) shows it on the
routed netlist with its delays. It asserts each reset every 50 ps from 8 ns
before to 4 ns after the edge that loads a register write, a ToD write, a
profile write, a register read's completion and a ToD read (1,205 trials a
corner), checks the outcome of each trial, and fails on any timing check at a
register that loads for another domain or an SRAM (found in the netlist by
tracing each register's clock) or on a changed SRAM pin inside its window. On
the layouts of release 2.1 (run 33) and release 4.0 (run 57), rebuilt from
commit 1d9058c, it failed at both corners::

   run 33, ss: FAIL reset cut: timing checks at transfer registers: u_regs.u_bus_bridge.rb_write$_DFFE_PP_ $setup (axi_write -1.600 ns)
               FAIL reset cut: 61 failures in 1205 trials, the first: axi_tod 150 at -0.500 ns: TOD_LOAD_SEC_LO reads 00000040 after a write of 00000064 over ffffff9b
               timing checks: 2558 violations, ..., 627 at transfer registers, 0 without a known cause
   run 33, ff: 95 violations at transfer registers, 21 failed trials
   run 57, ss: FAIL reset cut: timing checks at transfer registers: u_regs.u_bus_bridge.rb_wdata[24]$_DFFE_PP_ $setup (axi_write -2.000 ns)
               FAIL reset cut: 52 failures in 1205 trials, the first: ts_tod 86 at -3.700 ns: read of TOD_LOAD_SEC_LO (ffffff9b, reset value 0) answered OKAY with 00000010
               timing checks: 7136 violations, ..., 608 at transfer registers, 0 without a known cause
   run 57, ff: 100 violations at transfer registers, 18 failed trials

On run 33 at ss, five trials of the profile case left AB entries 0x020, 0x02A
or 0x030 overwritten, and the read case answered OKAY with words such as
e410897f in place of ffffffff.

Fix
---

Every flop that loads a value for another domain or for an SRAM's pins, and
every flop that its D and enable are made from, now takes rst_sync_n as a
synchronous reset or has no reset, and the loads of the held accesses and
read data are gated by rst_sync_n (plan, section 3.1, which lists the flops).
The ToD read data passes through a held register, so the ToD acknowledge
comes a ts_clk cycle later, and tx tvalid is gated by rst_n so that it still
falls at once. Synthesis of the block grew by 795 cells (35,454 against
34,659 for the same sources before the fix).

The block's sources take ECO 2's RTL change directly. The model and the
testbench stay as release 2.0 has them, and the block's bench reads a copy
under build/src with ECO 2's patches of both (``make block-source``); the
derivative's and revision B's sources are built from that copy.

Trial layouts
-------------

Runs 58 to 61 ran in a second checkout on the sources before the fix, to
find what the flow needed for the block's new netlist. The block's last
layout, run 31, routed release 2.0's netlist; run 58 routes the netlist with
ECO 2's logic.

=====  ============================================  ==========================================================
Run    Change                                        Result
=====  ============================================  ==========================================================
58     block, merged sources, release 2.0's flow     electrical fails: a_tx_tuser and _23649_/X 0.524 ns at ss
                                                     (a buf_1 that synthesis left behind the tie cell holding
                                                     the port low); slack passes (+0.378 ns setup, +0.087 ns
                                                     hold)
59     the last slew repair on the routed database   the same 2 pins: the repair's own extraction read the pin
       (revision B's stage) for every level, a pin   under 0.45 ns, and repair does not take a constant net
       within 10% of the limit counted as failing
60     a tie-held output port's buf_1 swapped for    electrical 28/28, slack 60/60 (+0.378 ns, +0.081 ns)
       the port buffers' buf_2 at placement
61     revision B with run 60's flow                 electrical 28/28, slack 60/60 (+0.373 ns, +0.057 ns)
=====  ============================================  ==========================================================

Runs 62 and 63 are the block and revision B on the fixed sources with run
60's flow, built first in the second checkout and then by ``make signoff``
in the project's own, with byte-identical routed DEFs.

Kept layouts
------------

Runs 62 and 63 passed every step of ``make signoff`` but the full sign-off,
which failed on two items: ``rebuilt``, since the new hand-off views were
committed after the run had read them, and ``record``, whose figures moved
with the new sources (on revision B also ``goals``, whose outline goal named
release 4.0's die). With the views committed and the outline goal set to the
new outline, ``make signoff-record`` and ``make pdv4b-signoff-record``
recorded the figures and read::

   SIGNOFF PASS inkster_pdv: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS inkster_pdv4b: 30 passed; not applicable: frozen, levels, faults, record

The block's layout keeps release 1.1's outline and pins. Revision B's
floorplan took its outline from the new netlist's area at 47.5%, 2,066.34 x
1,937.20 um, 3.22 um wider than run 57's::

   measured cell area              444013 um2 (no SRAMs)
   projected cell area             673007 um2 (x 1.512: scan, tree, repair; +1659 um2 of spares over the growth's)
   placeable area needed          1416857 um2 (projected / 0.475)
   die                            2066.34 x 1937.20 um

and the floorplan check holds both to 48% (``make check-floorplan-final``)::

   run 62: PASS utilization/total   0.460 = 619103 / 1344456 um2 (target at most 0.48)
   run 63: PASS utilization/total   0.479 = 679395 / 1417254 um2 (target at most 0.48)

The reset-cut run passed on both at ss and ff. On run 62 at ss::

   axi_write     241 trials: 241 written
   axi_tod       241 trials: 241 written
   core_profile  241 trials: 241 written
   core_read     241 trials: 113 OKAY ffffffff; 128 SLVERR 00000000
   ts_tod        241 trials: 241 OKAY ffffff9b
   SRAM pin window violations: 0
   timing checks: 443 violations, 10 before reset, 0 at reset release, 22 at the reset stages, 0 at first synchronizer stages, 411 in the domain under reset, 0 at SRAM pins, 0 at transfer registers, 0 without a known cause
   PASS reset cut: 5 cases, 1205 trials, resets from -8.000 to 4.000 ns of each loading edge every 0.050 ns

A register write or ToD write cut in its raise cycle is now raised whole at
the first edge after the assertion, where rst_sync_n is still high, and a
read cut at its completion is answered SLVERR or with the register's whole
value.

On run 63 the same cases gave the same outcomes (at ss 241 trials written in
each write case, 108 reads answered OKAY with ffffffff and 133 SLVERR, every
ToD read ffffff9b), with 913 timing checks at ss, 400 of them in the domain
under reset and 488 at first synchronizer stages, none at transfer registers
or SRAM pins and none without a known cause.

Two checks of revision B that run 57 passed fail on run 63, by small
amounts: the core_clk insertion delay at ss is 3.303 ns, 3 ps over the
plan's 3.3 ns (the west outer channel's far end, 869 um from its root to its
trunk and 827 um on to the branch), and the spare check after ECO 3's change
finds ab_flow2's nearest free o21ai_1 53.1 um from the group's centre, over
the 50 um reach, since ab flow 1's gates took its nearer spares. No layout of
the mended sources has tried to recover either; both stand in
``signoff/pending``. Revision B's clock power is 20.275 mW against the
target of at most 19.893 mW (20.645 mW in run 57).

The timed controller run on run 63 gave one setup check at the ts
controller's ``step[2]`` at the first ts_clk edge, 7.4 ns into the run, while
the controllers' unreset flops settled from the simulator's unknown start;
the run had failed every check at the controllers' cells whatever its time.
It now gives the start cause to checks before the bench starts watching at
those cells too, and fails on every bad input as before; with that, run 63
passed at both corners.

Before and after
----------------

The following table gives the block's figures against run 33 (release 2.1,
ECO 2 on run 31) and revision B's against run 57 (release 4.0).

==========================================  ==============  ==============  ==============  ==============
Figure                                      Run 33          Run 62          Run 57          Run 63
==========================================  ==============  ==============  ==============  ==============
cells after synthesis                       34,651          35,446          39,172          40,001
die area (um2)                              3,928,951       3,928,951       3,996,677       4,002,914
utilization by the plan's definition        46.1%           46.0%           47.7%           47.9%
setup, worst (ns, est.)                     +0.384          +0.384          +0.364          +0.386
hold, worst (ns, est.)                      +0.092          +0.077          +0.095          +0.062
pins over the slew limit at ss              22              0               0               0
insertion delay at ss, core_clk (ns)        3.262           3.340           3.287           3.303
skew at ss, core_clk / ts_clk (ns)          0.496 / 0.059   0.492 / 0.291   0.454 / 0.054   0.479 / 0.054
clock pin slew at tt (ps)                   146             142             130             138
clock power, all trees (mW)                 23.9            22.8            20.645          20.275 mW
power, bench workload at tt (mW, est.)      111.3           110.1           109.4           109.1
static IR drop (est.)                       0.206%          0.202%          0.209%          0.209%
Gray tick spread at ss / ff (ns)            1.446 / 0.921   1.458 / 0.939   \-              1.378 / 0.908
scan bits compared, routed netlist          21,849          21,816          21,031          20,998
reset-cut run                               fails           passes          fails           passes
==========================================  ==============  ==============  ==============  ==============

Not checked
-----------

The reset-cut run sweeps one phase between the clocks (two for the ToD
read), at 50 ps steps, over windows measured on runs 33 and 57; it has no
metastability, and it allows checks at registers that the reset clears
anyway by an argued cause. No flow step checks that a domain's rst_sync_n
flop sees an assertion before a cleared flop can disturb a flop in front of
a transfer. The trial layouts 58 to 61 had no project checks and no full
sign-off.
