=============================
Inkster-PDV release notes
=============================

1. Release 5.1
==============

Release 5.1 lays out revision B of the derivative (``inkster_pdv4b``) again,
run 67, from release 5.0's sources, netlist, outline, floorplan and pins, and
closes the three plan targets that release 5.0's run 63 missed: the core_clk
insertion delay at ss, the spare check after a change of ECO 3's size and the
clock power of all trees (plan, sections 17.3, 17.4 and 17.6;
runs/64-pdv4b-5.1.rst). The function and the ports are release 5.0's. The
block, ``inkster_pdv``, is release 5.0's run 62, unchanged.

1.1 Changes
-----------

The changes are given in the following table.

======================  ==========================================================
Change                  Content
======================  ==========================================================
clock tree              revision B's leaf and branch buffers are buf_12 in place
                        of clkbuf_16: 0.04 ns faster a stage at ss at their
                        loads, and 13% less internal energy a cycle
spares                  each flow group of revision B holds three a21oi_1 and
                        three o21ai_1 (two before), 12 spares more in all
views                   ``handoff/inkster_pdv4b/`` rebuilt from run 67: the same
                        pins and outline, port figures within the budgets
                        (integration datasheet, section 12)
======================  ==========================================================

1.2 Release rebuild
-------------------

The release 5.1 candidate is commit d37d765. ``make signoff`` on a fresh
clone of it, with an empty HOME, rebuilt the block and revision B side by
side at 8 threads each, with routed DEFs byte-identical to runs 62 and 67,
and ran every step. It ended with ``signoff: 62 passed, 0 failed`` in 1 h 23
min 20 s. The sign-off verdicts were::

   SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS inkster_pdv4b: 31 passed; not applicable: frozen, levels, faults

Both configurations passed rebuilt (12 of 12) and record (19 of 19). CI on a
fresh clone of d37d765 ended with ``ci: 26 passed, 0 failed`` in 37 min 40
s, beside the release run. Later commits change documents and one comment in
``pdv4b/settings``, after which ``make pdv4b-final`` rebuilt run 67's routed
DEF byte-identically.

1.3 Main figures
----------------

The figures of run 67 are given in the following table, against run 63
(release 5.0); the run record (runs/64-pdv4b-5.1.rst) gives more.

======================================  ====================  =======
Figure                                  Run 63                Run 67
======================================  ====================  =======
sign-off                                PASS                  PASS
insertion delay at ss, core_clk (ns)    3.303 (over 3.3)      3.270
clock power, all trees (mW)             20.275 (over 19.893)  19.599
spare check after a change, worst       53.1 um (over 50)     34.6 um
setup, worst (ns, est.)                 +0.386                +0.375
hold, worst (ns, est.)                  +0.062                +0.101
skew at ss, core_clk (ns)               0.479                 0.511
clock slew at ss, worst (ns)            0.428                 0.476
utilization by the plan's definition    47.9%                 47.9%
power, bench workload at tt (mW, est.)  109.1                 108.6
======================================  ====================  =======

1.4 Open items
--------------

- No metal-only change was replayed on revision B's spares.
- The centre's southern trunk group of revision B spans 364 x 307 um, and
  its branches read 0.476 ns of slew at ss, within the 0.5 ns limit; the
  latest core_clk sink, an SRAM's clock pin, stands behind it.
- The reset-cut run rests on measured windows and one clock phase, and no
  flow step checks the timing of the reset synchronizers' assertion against
  the flops in front of a transfer (README, known weaknesses).
- Releases 2.1 and 3.1 keep their open items (sections 6.4 and 4.4) at
  commit 96939aa, where they are built.

2. Release 5.0
==============

Release 5.0 lays out both designs that are handed off again, the block
``inkster_pdv`` and revision B of the derivative ``inkster_pdv4b``, from
sources in which a reset asserted at any time leaves every transfer between
domains and every SRAM access whole or not started (plan, section 3.1;
runs/58-release-5.0.rst). The block is release 2.1's function (MODE 3,
sequence once) as a base layout of its own, run 62, in release 1.1's outline
and pins; revision B is release 4.0's function in release 4.0's floorplan,
run 63. Releases 2.0 to 4.0 rebuild at commit 96939aa.

2.1 Changes
-----------

The changes are given in the following table.

======================  ==========================================================
Change                  Content
======================  ==========================================================
reset                   every flop that loads for another domain or an SRAM, and
                        every flop in front of it, resets on rst_sync_n or not at
                        all; the loads of held accesses and read data are gated
                        by rst_sync_n; tx tvalid is gated by rst_n
ToD access              the read data passes through a held register, so the
                        acknowledge comes one ts_clk cycle later
block sources           ECO 2's RTL change in ``rtl/``; the bench reads the model
                        and testbench with ECO 2's patches (``make block-source``)
flow                    the last slew repair on the routed database for both
                        designs, taking pins within 10% of the slew limit; a
                        tie-held output port's buf_1 driver becomes a buf_2
outline                 revision B 2,066.34 x 1,937.20 um (3.22 um wider, from
                        the larger netlist); the block's unchanged
checks                  the reset-cut run on both routed netlists with its
                        failing inputs; the core-reset check in CI with its
                        failing mutants
views                   ``handoff/`` and ``handoff/inkster_pdv4b/``; integration
                        datasheet section 11
make signoff            builds and checks the block and revision B only
======================  ==========================================================

2.2 Release rebuild
-------------------

The release 5.0 candidate is commit 16560d7. ``make signoff`` on a fresh
clone of it, with an empty HOME, rebuilt the block and revision B side by
side at 8 threads each, with routed DEFs byte-identical to runs 62 and 63,
and ran every step. It ended with ``signoff: 61 passed, 1 failed`` in 1 h 34
min 41 s, the failed step being revision B's spare check after a change
(``pdv4b-spare-change``, section 2.4). The sign-off verdicts were::

   SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS inkster_pdv4b: 31 passed; not applicable: frozen, levels, faults

Both configurations passed rebuilt (12 of 12) and record (19 of 19). CI on a
fresh clone of 16560d7 ended with ``ci: 26 passed, 0 failed`` in 42 min 22 s,
beside the release run. Later commits change only documents.

2.3 Main figures
----------------

The figures of runs 62 and 63 are given in the following table, against
run 33 (release 2.1) and run 57 (release 4.0); the run record
(runs/58-release-5.0.rst) gives more.

======================================  ==============  ==============  ==============  ==============
Figure                                  Run 33          Run 62          Run 57          Run 63
======================================  ==============  ==============  ==============  ==============
sign-off                                OPEN            PASS            PASS            PASS
pins over the slew limit at ss          22              0               0               0
reset-cut run                           fails           passes          fails           passes
setup, worst (ns, est.)                 +0.384          +0.384          +0.364          +0.386
hold, worst (ns, est.)                  +0.092          +0.077          +0.095          +0.062
utilization by the plan's definition    46.1%           46.0%           47.7%           47.9%
insertion delay at ss, core_clk (ns)    3.262           3.340           3.287           3.303
power, bench workload at tt (mW, est.)  111.3           110.1           109.4           109.1
======================================  ==============  ==============  ==============  ==============


2.4 Open items
--------------

- Revision B's core_clk insertion delay at ss is 3.303 ns, 3 ps over the
  plan's 3.3 ns (run 57: 3.287 ns), and its spare check after a change of
  ECO 3's size finds ab_flow2's nearest free o21ai_1 at 53.1 um against a 50
  um reach (run 57 passed); no layout of the mended sources had tried to
  recover either. Both are closed in release 5.1 (section 1).
- Revision B's clock power, 20.275 mW against the plan's target of at most
  19.893 mW, stayed open as in release 4.0; it is closed in release 5.1
  (section 1).
- No metal-only change was replayed on revision B's spares.
- The reset-cut run rests on measured windows and one clock phase, and no
  flow step checks the timing of the reset synchronizers' assertion against
  the flops in front of a transfer (README, known weaknesses).
- Releases 2.1 and 3.1 keep their open items (sections 6.4 and 4.4) at
  commit 96939aa, where they are built.


3. Release 4.0
==============

Release 4.0 is revision B of the derivative ``inkster_pdv4``: release 3.1's
function, the derivative with DONE and REVISION 3, laid out again as a second
base layout (plan, section 17; runs/46-pdv4b.rst). Release 3.1 carried three
weaknesses that only a new layout could mend: an outline drawn for a growth
of 1.56 where 1.512 was measured (45.6% utilization), 0.040 ns of margin to
the insertion delay limit, and spare groups that ECO 3 had used up. Revision
B takes the outline at 47.5% by the measured growth (3,996,677 um2, 1.5%
smaller), drops the gate root of the delay generators' gated subtrees and
lightens the outer channels' trunks (0.213 ns of margin), and places spare
groups by each flow, by the read selects and by the drivers of the terms that
a change reads, which survive a change of ECO 3's size. Its layout is run 57.
Releases 2.0, 2.1, 3.0 and 3.1 are rebuilt unchanged.

3.1 Changes
-----------

The changes are given in the following table.

======================  ==========================================================
Change                  Content
======================  ==========================================================
sources                 release 3.1's derivative with ECO 3's patches, unchanged;
                        DONE and REVISION are synthesized logic, DONE on the chains
outline                 2,063.12 x 1,937.20 um at 47.5% by run 39's growth with
                        the added spares; east pins 31.28 um and north and south
                        pins 15.64 um west, same edges, order and pitch
clock tree              no gate root: a gate driver for each delay generator
                        beside the mux, gate trunks a quarter of the way towards
                        it; one root driver; outer channels with branches of 6
                        leaves, trunks of 4 branches and roots of 2 trunks; leaf
                        groups split beyond 250 um
spares                  a group of 22 by each flow of each delay generator, 22 by
                        each direction's read selects, 7 by the drivers of each
                        flow's commit and last position, kept in their free area
                        and screened for room, a free site beside each; 971
                        spares and 103 tie cells
repair                  a last slew repair on the routed database
                        (``flow/repair_eco.tcl``)
checks                  the spare checks on the layout, after a change of ECO 3's
                        size and against the terms' drivers, each with its failing
                        input; the routed wire over the groups
views                   ``handoff/inkster_pdv4b/``; integration datasheet section
                        10.7, test protocol section 9 (no capture mask on read
                        data bit 8)
make signoff            adds revision B's chain beside the other four
======================  ==========================================================

3.2 Release rebuild
-------------------

The release 4.0 candidate is commit 96939aa. ``make signoff`` on a fresh
clone of it, with an empty HOME, ran the block's steps (release 2.0 and ECO
2, at 8 threads), the derivative's and ECO 3's (at 6 threads) and revision
B's (at 8 threads) side by side, with at most two full sign-off runs at a
time. Release 2.0's and ECO 2's routed DEFs were byte-identical to runs 31 and 33, the derivative's to run 39, ECO 3's to run 45 and revision B's to run 57. It ended with ``signoff: 128 passed, 1 failed`` in 1 h 40 min 41 s, the failed step being the spare check on the spares left after ECO 3 (``eco3-spare-reach``, open above), so the command exits with an error. The sign-off verdicts were::

   SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN inkster_pdv_eco2 (not signed off): 31 passed; open: electrical; not applicable: levels, faults
   SIGNOFF PASS inkster_pdv4: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS inkster_pdv4_eco3: 32 passed; not applicable: levels, faults
   SIGNOFF PASS inkster_pdv4b: 31 passed; not applicable: frozen, levels, faults

Release 4.0 is therefore signed off for inkster_pdv4b, with releases 3.1,
3.0 and 2.0 signed off as before and release 2.1 open on its slew item.
Revision B's configuration passed rebuilt (12 of 12, the views in ``handoff/inkster_pdv4b/``), goals (7 of 7) and record (19 of 19, against run 57's figures), and every project check passed on its layout, the three spare checks and their failing inputs among them. A first release run, of 1ffcccc with four sign-off runs at once and CI beside them, lost two routing checks to the kernel's out-of-memory killer and was stopped; 96939aa adds the two slots and changes nothing else. CI on a fresh clone of 1ffcccc ended with ``ci: 31 passed, 0 failed`` in 47 min 22 s beside that run; the steps of ``make ci`` have not changed since. Later commits change only documents.

3.3 Main figures
----------------

The figures of run 57 are given in the following table, against run 45's
(release 3.1) and the targets of plan section 17.

======================================  ======================  ======================
Figure                                  Run 45 (release 3.1)    Run 57 (release 4.0)
======================================  ======================  ======================
die area                                4,057,272 um2           3,996,677 um2
utilization by the plan's definition    45.6%                   47.7%
setup, worst (func, ss)                 +0.377 ns (est.)        +0.364 ns (est.)
hold, worst (shift, ff)                 +0.106 ns (est.)        +0.095 ns (est.)
insertion delay at ss, core_clk         3.460 ns                3.287 ns
skew at ss, core_clk                    0.454 ns                0.454 ns
clock pin slew at tt                    140 ps                  130 ps
clock power, all trees                  19.893 mW               20.645 mW
power, bench workload at tt             108.6 mW (est.)         109.4 mW (est.)
static IR drop                          0.210% (est.)           0.209% (est.)
free spares                             696                     971
spare checks on the layout, after a     fails after ECO 3       pass
change, and by the terms' drivers
DONE flip-flops                         6 unscanned spares      6 scan registers
======================================  ======================  ======================

3.4 Open items
--------------

- The clock power of 20.645 mW misses the plan's target of at most 19.893
  mW by 0.752 mW; the buffers that the insertion delay margin took were not
  traded back (plan, section 17.6; a project row in ``signoff/pending``).
- No metal-only change was replayed on revision B's spares; the spare checks
  measure distances, and the routed wire over each group is measured against
  run 39's with no bound (plan, section 17.4).
- The timed controller run gives the cause "exit" to every check between the
  fall of test_mode and the release of the resets (test protocol, section 9).
- Release 3.1's open items on ECO 3's spares left and its DONE flip-flops, and
  the 0.040 ns margin, stand for release 3.1 itself; those of releases 2.1
  and 2.0 stand (sections 4.4, 6.4 and 7.4).

4. Release 3.1
==============

Release 3.1 is ECO 3 on the derivative ``inkster_pdv4``: a read-only DONE
bit, bit 8 of FLOW_MODE of each of flows 1 to 3 in both directions, and
REVISION 3 (interface specification, sections 9.3 and 13.6). A step test
runs a flow in MODE 3 and needs to know when the sequence has been played,
so that it measures the settled delay from a known frame; DONE is 0 after
reset and after every write of FLOW_MODE, and the draw of a MODE 3 frame that
takes the flow's last entry sets it. The change is made in metal alone on
release 3.0's routed layout (run 39) with the spares that the derivative
placed by the logic, and is the first change made on them (plan, section 16;
runs/40-eco3.rst). Its layout is run 45. ``inkster_pdv`` does not change:
release 2.0 and ECO 2 are rebuilt byte-identically, and REVISION stays 2 in
release 2.1.

4.1 Changes
-----------

The changes are given in the following table.

======================  ==========================================================
Change                  Content
======================  ==========================================================
DONE                    bit 8 of FLOW_MODE of flows 1 to 3, both directions of
                        ``inkster_pdv4``: set by the MODE 3 draw with p + 1 >=
                        LENGTH, held through FLOW_BASE, FLOW_LENGTH and FLOW_SEED
                        writes, cleared by the core reset and every FLOW_MODE
                        write; never set in MODE 0, 1 or 2
REVISION                reads 3 in ``inkster_pdv4`` (section 9.3)
specification           interface specification sections 6, 9.3, 9.6, 10.3,
                        11.1 and 13.6 (a FLOW_MODE write in the cycle of the
                        setting draw, a read in the cycle that DONE sets);
                        integration datasheet section 10.6; test protocol
                        section 8
RTL                     the derivative's own patch on its built copy
                        (``eco3/rtl.patch``, ``eco3/derive.py``); the locked RTL
                        and ``inkster_pdv`` do not change
layout                  70 spares of 7 groups by the logic (13 inv_1, 12
                        nand2_1, 12 nor2_1, 7 mux2_1, 6 a21oi_1, 6 dfxtp_1, 5
                        buf_4, 5 o21ai_1, 4 inv_4), 9 pins moved, 614 nets
                        routed on met1 to met3 with every other net held; no
                        cell added, removed, moved or resized
masks                   mcon, met1, via, met2, via2 and met3; the base layers
                        and via3 to met5 are release 3.0's
checks                  the ECO's sign-off configuration
                        (``signoff/inkster_pdv4_eco3.toml``), the bench's DONE
                        run on the patched RTL and on release 3.0's derivative,
                        where it must fail, every project check of release 3.0
                        on the ECO's layout, the paths through the new logic,
                        the mask layers, the spare check on the spares left
make signoff            adds ECO 3's chain once the derivative's layout is
                        built, and compares both derivative DEFs with runs 39
                        and 45
======================  ==========================================================

4.2 Release rebuild
-------------------

The release 3.1 candidate is commit 381ae2a. ``make signoff`` on a fresh
clone of it, with an empty HOME, ran the block's steps (release 2.0 and ECO
2, at 8 threads), the derivative's (at 6 threads) and ECO 3's (at 6 threads,
once the derivative's layout was built) side by side. The routed DEFs of
release 2.0, ECO 2, release 3.0 and ECO 3 were byte-identical to runs 31,
33, 39 and 45. It ended with ``signoff: 100 passed, 1 failed`` in 1 h 40 min
38 s; the failed step is the spare check on the spares left after ECO 3
(section 4.4). The sign-off verdicts were::

   SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN inkster_pdv_eco2 (not signed off): 31 passed; open: electrical; not applicable: levels, faults
   SIGNOFF PASS inkster_pdv4: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS inkster_pdv4_eco3: 32 passed; not applicable: levels, faults

Release 3.1 is therefore signed off for inkster_pdv4_eco3, with releases 3.0
and 2.0 signed off as before and release 2.1 open on its slew item. In the
same run the DONE run passed on the patched RTL and failed on release 3.0's
derivative. The masks cut are mcon, met1, via, met2, via2 and met3: the
instances of the kit's cells and the SRAM are release 3.0's, and the top
cell's shapes differ on met1, met2 and met3 alone (``make
eco3-mask-layers``). CI on a fresh clone of 88a7516 ended with ``ci: 30
passed, 0 failed`` in 29 min 25 s; later commits change only documents.

4.3 Main figures
----------------

The figures of run 45 are given in the following table, against run 39's.

======================================  ======================  ======================
Figure                                  Run 39 (release 3.0)    Run 45 (release 3.1)
======================================  ======================  ======================
setup, worst (func, ss)                 +0.377 ns (est.)        +0.377 ns (est.)
hold, worst (shift, ff)                 +0.106 ns (est.)        +0.106 ns (est.)
through the new logic, setup and hold   \-                      +2.718 ns ss, +0.310 ns
                                                                ff
slew over 0.5 ns, every corner          none                    none
power, bench workload at tt             108.6 mW (est.)         108.6 mW (est.)
static IR drop                          0.210% (est.)           0.210% (est.)
cells added, removed, moved, resized    \-                      0, 0, 0, 0
nets routed, and rerouted by sign-off   \-                      614, 394
free spares                             766                     696
masks changed                           \-                      mcon, met1, via, met2,
                                                                via2, met3
======================================  ======================  ======================

4.4 Open items
--------------

- The spare check on the spares left fails: the change took 70 of the 91
  spares of 7 groups, and 37 kinds of those groups have their nearest free
  spare 103 to 329 um from the group's centre. The other 15 groups keep
  every kind within reach. A next base layout would place a group by each
  flow's register group (plan, section 16.8).
- The six DONE flip-flops are spare flip-flops, outside the scan chains and
  without reset; a capture pattern that reads FLOW_MODE of flows 1 to 3 must
  mask read data bit 8 (test protocol, section 8).
- The derivative's insertion delay keeps 0.040 ns of margin to 3.5 ns, since
  the ECO holds the clock tree (plan, section 15.7).
- Release 3.0's other open items and those of releases 2.1 and 2.0 stand
  (sections 5.4, 6.4 and 7.4).

5. Release 3.0
==============

Release 3.0 adds the derivative ``inkster_pdv4``: the function of the block
as handed off in release 2.1 at FLOWS = 4, for a chip that needs four flows a
direction, laid out from the start in an outline of its own (runs 34 to 39,
runs/34-pdv4.rst; plan, section 15). It also carries into a new base layout
what releases 2.0 and 2.1 taught: its clock gates each drive a buffered
subtree in place of copies, and its spare groups stand by the logic that a
later change would touch. The block ``inkster_pdv`` is unchanged: ``make``
still rebuilds release 2.0 and ECO 2 on it with routed DEFs byte-identical to
runs 31 and 33, and ``handoff/`` keeps release 2.1's views of it.

5.1 Changes
-----------

The changes are given in the following table.

======================  ==========================================================
Change                  Content
======================  ==========================================================
derivative              ``inkster_pdv4``: release 2.0's RTL with ECO 2's patch,
                        its top renamed with FLOWS = 4, built from the checkout
                        by ``pdv4/derive.py``; no other RTL change
outline                 2,094.40 x 1,937.20 um, from its own synthesis area and
                        run 31's growth; the block's pins on the same edges
clock gates             56 register gates, each over two buffers and 8 leaf
                        buffers of 8 registers, fed by gate trunks and a gate
                        root for each delay generator; no copies
spares                  a group of 13 spares by each of 22 register groups that
                        a change would touch, clusters by the delay generators
                        and a coarse grid; ``make spare-reach`` measures them
specification           interface specification section 13 (registers of
                        flows 1 to 3, rule priority, release order, shared
                        profile entries) and a sentence in 5.2 (round robin
                        after a core reset); integration datasheet section 10,
                        test protocol section 7
checks                  the derivative's sign-off configuration and bench runs
                        (release order, MODE 3 on each flow, MODE 2 and MODE 3
                        changes, FLOW_BASE and FLOW_LENGTH writes across a draw,
                        shared profile entries, slot reuse, writes swept over
                        a commit, full slots, rule priority, per-flow register
                        words); every project
                        check of release 2.0 on its layout; the spare check and
                        its failure on run 31; the floorplan check's failure
                        behind a gate's leaf buffer
make signoff            builds and signs off release 2.0, ECO 2 and the
                        derivative, the block's and the derivative's steps side
                        by side, and compares release 2.0's and ECO 2's routed
                        DEFs with runs 31 and 33
======================  ==========================================================

5.2 Release rebuild
-------------------

The release 3.0 candidate is commit a24b617. ``make signoff`` on a fresh clone
of it, with an empty HOME, ran the block's steps (release 2.0 and ECO 2, at 8
threads) and the derivative's (at 6 threads) side by side. Release 2.0's and
ECO 2's routed DEFs were byte-identical to runs 31 and 33, and the
derivative's to run 39. It ended with ``signoff: 73 passed, 0 failed`` in 1 h 53 min 55 s. The
sign-off verdicts were::

   SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN inkster_pdv_eco2 (not signed off): 31 passed; open: electrical; not applicable: levels, faults
   SIGNOFF PASS inkster_pdv4: 31 passed; not applicable: frozen, levels, faults

Release 3.0 is therefore signed off for inkster_pdv4, with release 2.0 signed
off as before and release 2.1 open on its slew item. CI on a fresh clone of
9725ae8 ended with ``ci: 27 passed, 0 failed`` in 31 min 9 s. Later commits
change only documents.

5.3 Main figures
----------------

The derivative's figures of run 39 are given in the following table, against
the block's of run 31.

=========================================  ===================  ===================  ===================
Figure                                     Target               Run 39 (FLOWS = 4)   Run 31 (FLOWS = 2)
=========================================  ===================  ===================  ===================
cells after synthesis                      about 41,600 at 4    39,304               34,823
utilization by the plan's definition       at most 48%          45.6%                46.1%
die area                                   its own outline      4,057,272 um2        3,928,951 um2
setup at ss, every mode                    no negative slack    +0.377 ns            +0.384 ns
hold, every mode and corner                no negative slack    +0.106 ns            +0.092 ns
insertion delay at ss, core_clk            at most 3.5 ns       3.460 ns             3.262 ns
skew at ss, core_clk                       at most 0.6 ns       0.454 ns             0.496 ns
clock pin slew at tt                       at most 150 ps       140 ps               146 ps
clock power, all trees                     under 23.9 mW        19.893 mW            23.919 mW
power at the bench workload                at most 125 mW       108.6 mW             111.3 mW
static IR drop                             at most 3%           0.210%               0.206%
spare reach, 22 groups                     90 and 50 um         all within           111 of 152 over
=========================================  ===================  ===================  ===================

5.4 Open items
--------------

- The derivative's insertion delay keeps 0.040 ns of margin to 3.5 ns, at a
  gated table register, against 0.238 ns in run 31.
- The spare check measures from the centre of each register group, which is
  where its spares were placed, so it is a weak measure of a real change, and
  no metal-only change was replayed on the derivative (design review, D4-13).
- The groups that release 2.0 leaves ungated stay ungated in the derivative,
  since a gate there is a change of the RTL.
- The order across the wrap of the core time value at 2^64 units is not
  reached in simulation.
- Release 2.1's and 2.0's open items stand (sections 6.4 and 7.4).

6. Release 2.1
==============

Release 2.1 of Inkster-PDV is ECO 2, made in metal alone on release 2.0's
routed database (runs 32 and 33, runs/32-eco2.rst). It turns MODE 3 of a
flow from zero delay into sequence once, for synchronization tests that apply
one delay step or replay a captured profile once, and REVISION reads 2.
Every cell of release 2.0 keeps its master and place, fill included, and only
the wiring from mcon to met3 changes. Release 2.0's RTL, scripts and layout
are unchanged, and ``make`` still rebuilds them; the ECO's RTL, model and
testbench changes are patches in ``eco/``.

6.1 Changes
-----------

The changes are given in the following table.

======================  ==========================================================
Change                  Content
======================  ==========================================================
MODE 3, sequence once   the delay is profile entry (BASE + p) mod 512 as in MODE
                        1, and p steps as in MODE 1 but stays at its last entry,
                        so every later frame of the flow takes that entry until
                        FLOW_MODE is written again (interface specification,
                        section 6); release 2.0 gives MODE 3 zero delay
REVISION                reads 2 (section 9.3)
sequence mode's text    the step of MODE 1 is stated as the block makes it in
                        every release (p = 0 once p + 1 >= LENGTH); earlier
                        editions gave (p + 1) mod LENGTH, which differed after a
                        FLOW_LENGTH write below p
wiring                  6 spare gates used, 2 gates of release 2.0 reused in
                        place, 11 pins moved, 26 nets touched, routed on met1 to
                        met3 with every other wire held (plan, section 14)
masks                   mcon, met1, via, met2, via2 and met3 change; li1, via3,
                        met4, via4, met5 and every base layer are release 2.0's
hand-off views          the LEF equals release 2.0's; the Liberty views and
                        constraints follow the ECO's parasitics (the axi_clk
                        minimum period in the model rises by 0.15 ns with the new
                        REVISION path, and some reference pins of the
                        constraints changed)
checks                  the bench's sequence-once run (``+test=once``, and after
                        the delay run in sign-off's bench), its failure on
                        release 2.0's RTL, the ECO's own sign-off configuration
                        with its frozen table and goals, the project's checks on
                        the ECO's layout
======================  ==========================================================

6.2 Release rebuild
-------------------

Release 2.1 is not signed off: sign-off of its configuration,
inkster_pdv_eco2, reads SIGNOFF OPEN with the slew item of section 6.4. The
candidate is commit 26d1c88. ``make signoff`` on a fresh clone of it, with an
empty HOME and 8 threads, rebuilt release 2.0 with a routed DEF
byte-identical to run 31's, applied ECO 2 with a routed DEF byte-identical to
run 33's, and ran the sign-off command and the project's checks on both
layouts. It ended with ``signoff: 50 passed, 0 failed`` in 1 h 38 min 24 s. The sign-off verdicts
were::

   SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF OPEN inkster_pdv_eco2 (not signed off): 31 passed; open: electrical; not applicable: levels, faults

The release configuration passed rebuilt (the abstract, 1 of 1) and record
(19 of 19). ECO 2's configuration passed rebuilt (12 of 12), frozen (10 of
10), goals (11 of 11: no cell added, removed, moved or resized, 26 nets
rerouted), gatesim (24 of 24, the sequence-once run on the routed netlist
among them) and record (19 of 19); its electrical check is open with the 22
slew pins of ``signoff/pending``. In the same run the sequence-once run passed
on the patched RTL and failed on release 2.0's, and the project's checks
passed on both layouts. CI (``bash .ci/run``, which runs ``make ci``) on a fresh clone of
26d1c88 with an empty HOME ended with ``ci: 23 passed, 0 failed`` in 12 min 19 s. Later commits
change only documents.

6.3 Main figures
----------------

The main figures of release 2.1 (run 33) are those of release 2.0 (run 31)
but for the following, from sign-off and the project's checks; the full
before-and-after table is in runs/32-eco2.rst.

==============================================  ================  ================
Figure                                          Release 2.0       Release 2.1
==============================================  ================  ================
setup, worst (func at ss, est.)                 +0.384 ns         +0.384 ns
hold, worst (shift at ff, est.)                 +0.0915 ns        +0.0915 ns
worst path through the changed logic            \-                +4.070 ns setup
                                                                  at ss, +0.762 ns
                                                                  hold at ff
slew over 0.5 ns on data pins at ss             none              22 pins, worst
                                                                  0.908 ns (open)
power at tt, bench workload (est.)              111.33 mW         111.33 mW
cells added, removed, moved, resized            \-                none
==============================================  ================  ================

6.4 Open items
--------------

- The ECO's nets that an x1 gate of release 2.0 drives out to a spare break
  the 0.5 ns slew limit at ss on 22 pins (worst 0.908 ns, 5 nets, none at tt
  or ff). The changed logic lies 100 um or more from every spare group, and
  three attempts (nearest spares, wider spacing, reuse of freed gates in
  place) left this. It stands in signoff/pending, and sign-off of
  inkster_pdv_eco2 reads SIGNOFF OPEN. Timing is met: the worst path through
  the changed logic has +4.070 ns of setup at ss.
- Release 2.0's open items stand (section 7.4).


7. Release 2.0
==============

Release 2.0 of Inkster-PDV is a new base-layer release of the same block, in
the same outline and with the same pins, so that the chip's floorplan stands.
What is seen at the ports and registers is release 1.1's, and REVISION still
reads 1. It rolls ECO 1 into the RTL, gates the clocks of the SRAM ports and
of the delay generators' target tables, and carries spare cells for the next
metal-only change. Its layout is run 31 (runs/29-release-2.0.rst).

7.1 Changes
-----------

The changes are given in the following table.

======================  ==========================================================
Change                  Content
======================  ==========================================================
ECO 1 in the RTL        the release compare across the wrap of the core time
                        value and REVISION are in rtl/, the model and the
                        testbench; ECO 1's patches, make rules and configuration
                        are retired, and the wrap bench runs on the RTL and the
                        routed netlist
clock gates             68 latch-based gates with scan_en as test enable
                        (sdlclkp), behind the wrapper pdv_scan_clock_gate: every
                        SRAM port, each of the 48 target table entries and the 4
                        head targets; 3,328 of 10,937 registers (30.4%) and all 16
                        SRAM ports stand behind a gate (plan, section 12)
clock tree              the gates are leaves of the core_clk tree, with copies of
                        at most 6 sinks (713 copies); the outer channels are fed
                        from their north end, trunks follow the branch count, and
                        branch and gate groups are split by span
spare cells             726 spare cells and 66 tie cells (4,197 um2): a cluster of
                        one 64-bit compare beside each delay generator and 38
                        groups through every free area (plan, section 13)
pins                    held where release 1.1 placed them, from its abstract
checks                  the clock report holds every clock pin of the tree to 150
                        ps at tt; the floorplan check holds every gate's test
                        enable on scan_en and keeps synchronizer and controller
                        flops off gated clocks; the controller simulations watch
                        gated leaves; the abstract's outline and pins are
                        compared with release 1.1's
power goal              power_mw at most 125 at the bench workload at tt, a goal of
                        the block's sign-off configuration
======================  ==========================================================

Antenna figures of the abstract changed on 274 of its 303 pins, since the
wires behind the pins were routed anew; the outline, every pin's layer and
shape and the obstructions are release 1.1's.

7.2 Release rebuild
-------------------

Release 2.0 is commit e32bfc2. ``make signoff`` on a fresh clone of it, with an
empty HOME and 8 threads, rebuilt the block from the RTL to GDS with a routed
DEF byte-identical to run 31's, built the hand-off views, and ran the sign-off
command and the project's checks on the routed block. It ended with
``signoff: 27 passed, 0 failed`` in 45 min 17 s. The sign-off verdict was::

   SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults

The committed hand-off views equalled the fresh ones (rebuilt, 12 of 12), the
goals passed with power at 111.33 mW (at most 125), and the recorded figures
matched (record, 19 of 19). In the same run the abstract's outline and pins
equalled release 1.1's, the wrap bench passed on the RTL and the routed
netlist and failed on the unsigned compare, and the controller simulations
passed with their gated leaves at ss and ff. CI (``bash .ci/run``, which runs
``make ci``) on a fresh clone of e32bfc2 with an empty HOME ended with ``ci: 20
passed, 0 failed`` in 9 min 31 s. Later commits change only documents, comments, the
tools README and the ``gate-timing`` target, which is not a step of ``make
signoff``.

7.3 Main figures
----------------

The main figures of release 2.0 (run 31, sign-off and the project's checks)
are given in the following table beside those of release 1.1 (run 09). The
full before-and-after table, with run 10 (release 1.1's RTL laid out afresh),
is in runs/29-release-2.0.rst.

==============================================  ================  ================
Figure                                          Release 1.1       Release 2.0
==============================================  ================  ================
power at tt, bench workload (est.)              148.1 mW          111.3 mW
gated registers and SRAM ports                  none              3,328 of 10,937
                                                                  and 16 of 16
setup, worst (func at ss, est.)                 +0.387 ns         +0.384 ns
hold, worst (shift at ff, est.)                 +0.110 ns         +0.092 ns
core_clk insertion delay and skew at ss         3.350, 0.488 ns   3.262, 0.496 ns
clock pin slew at tt                            121.1 ps          146.2 ps
utilization, plan's definition                  47.1%             46.1%
static IR drop (est.)                           0.239%            0.206%
DRC, LVS, antennas                              clean             clean
==============================================  ================  ================

7.4 Open items
--------------

- Groups with an enable that would repay a gate are left ungated: the
  per-frame words of the parsers, rewriters and delay generators and the
  configuration registers (about 9 mW by the plan's estimate), and the read
  registers over the SRAM pins (0.9 mW), whose gates made a read register the
  tree's latest sink (run 12).
- The clock network's power did not fall (23.9 mW against 23.5 mW), since
  the gate copies and the larger center tree take back what the gated leaf
  nets save.
- The clock pin slew at tt is 146.2 ps against the 150 ps limit, and the Gray
  tick spread 1.446 ns at ss against 1.267 ns in release 1.1 (bound 2.8 ns).


8. Release 1.1
==============

Release 1.1 of Inkster-PDV is ECO 1, made on the routed database of release
1.0 (run 09, runs/09-eco1.rst). Release 1.0's RTL, scripts and layout are
unchanged, and ``make`` still rebuilds them. The ECO's RTL, model and
testbench changes are patches in ``eco/``.

8.1 Changes
-----------

The changes are given in the following table.

==========================  ======================================================
Change                      Content
==========================  ======================================================
release compare             a committed head frame is eligible once now - T,
                            modulo 2^64 and read as signed, is not negative, so
                            the compare holds across the wrap of the core time
                            value (interface specification, section 5.2);
                            release 1.0 released some frames at once and stalled
                            others for 78 hours there
REVISION                    new read-only global register at 0x00C, reads 1
                            (release 1.0 reads 0 there)
hand-off constraints        each mode also has a file for each corner alone, which
                            gives the block's port slacks exactly when a timer
                            loads one corner a session
timed controller            every failed timing check gets a cause, and one
simulation                  without a known cause fails the run
==========================  ======================================================

ECO 1 copied 915 gates of the changed cones into release 1.0's routed
database, removed 561 gates that they left dead, and placed, repaired and
routed only the new logic and the nets that it touched. No start cell moved or
changed size, and pins, outline and clock trees are release 1.0's. Its own
sign-off configuration, ``signoff/inkster_pdv_eco1.toml``, holds the same
limits as the block's, a [frozen] table against release 1.0's routed DEF, and
the ECO's targets as goals.

8.2 Release rebuild
-------------------

Release 1.1 is commit 122b2c9. ``make signoff`` on a fresh clone of it, with an
empty HOME and 8 threads, rebuilt release 1.0 from the RTL to GDS with a
routed DEF byte-identical to run 08's, made ECO 1 on that database with a
routed DEF byte-identical to run 09's, built the hand-off views of both and ran
the sign-off command and the project's checks on both layouts. It ended with
``signoff: 40 passed, 0 failed`` in 78 min 32 s. The sign-off verdicts were::

   SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS inkster_pdv_eco1: 32 passed; not applicable: levels, faults

Under ECO 1's configuration the committed hand-off views equalled the fresh
ones (12 of 12), the [frozen] check passed (7 of 7) with the ECO's goals (10 of
10), and the 19 recorded figures matched. The wrap bench passed on the ECO's
routed netlist and failed in both ways on release 1.0's RTL and routed
netlist. Every check of the release 1.0 table below passed again on both
layouts.

CI (``make ci``) on a fresh clone of commit da5eaf6, which adds only documents
to the release, ended with ``ci: 20 passed, 0 failed`` in 9 min 42 s.

8.3 Main figures
----------------

The main figures of run 09 are given in the following table, beside run 08's.
Those marked (est.) rest on the SRAM's typical-only timing view or its assumed
power.

=========================================  ==================  ==================
Figure                                     Run 08              Run 09
=========================================  ==================  ==================
cells after synthesis                      38,165              38,336
cells added, removed, moved, resized       -                   1,298, 561, 0, 0
nets rerouted                              -                   3,116
setup, worst over modes and corners        +0.387 ns (est.)    +0.387 ns (est.)
setup through the new logic, ss            -                   +1.081 ns (est.)
hold, worst over modes and corners         +0.110 ns (est.)    +0.110 ns (est.)
core_clk insertion and skew at ss          3.350, 0.488 ns     3.350, 0.488 ns
static IR drop                             0.238% (est.)       0.239% (est.)
power, bench workload at tt                147.9 mW (est.)     148.1 mW (est.)
=========================================  ==================  ==================

9. Release 1.0
==============

Release 1.0 of Inkster-PDV (``inkster_pdv``) is the block at commit
4e9650e, with the RTL frozen at commit d6ea7da (FLOWS = 2) and the die
outline of 2,028.16 x 1,937.20 um. The layout is that of run 08 (runs/,
08-closure.rst).

9.1 Release rebuild
-------------------

``make signoff`` on a fresh clone of commit 4e9650e, with an empty HOME and
8 threads, rebuilt the block from the RTL to GDS, with a routed DEF
byte-identical to run 08's, built the hand-off views and ran the sign-off
command and the project's checks. It ended with ``signoff: 21 passed, 0
failed`` in 40 min 6 s. The sign-off command's verdict was::

   SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults

Its rebuilt check found the committed LEF, Liberty and SDC files equal to the
fresh ones (6 of 6), and its record check matched the 19 recorded figures of
runs/signoff.csv. The project's checks in the same run gave the results of the
following table.

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
clock report, every mode, ss and ff    PASS; core_clk 3.350 ns, skew 0.488 ns at ss
clock report on a 1 ps limit           fails, as it must
SRAM timing report                     every figure measured; fails with no clock at the SRAMs
scan shift, routed netlist             PASS, 8 chains, 21,849 bits; fails on a cut and a swapped
                                       chain
four-state check                       PASS, 15,077 samples, none unknown; fails on a removed
                                       reset
controller simulation, zero delay      PASS, 32 captures, RTL and routed netlist; fails on two
                                       broken controllers
controller simulation, routed delays   PASS at ss and ff, 32 captures, 9 points; fails on four
                                       bad inputs
proof of the time copies               PASS, 4 tasks; every mutant fails with a counterexample
floorplan check, routed layout         PASS, 88 items
Gray tick spread                       1.267 ns ss, 0.859 ns ff (bound 2.8 ns)
hand-off SDC against the project's     PASS, port slacks equal within 1 ps; fails on a changed
                                       input delay
=====================================  ==========================================================

CI (``make ci``) on a fresh clone of commit b096242, which adds one README
line to the release, ended with ``ci: 17 passed, 0 failed`` in 10 min 12 s.

10. Contents
============

The release holds the items of the following table, built from release
2.1's layout (ECO 2) by ``make eco-handoff`` into ``build/eco/flow/handoff``.
The small views are committed in ``handoff/``, and sign-off compares them with
a fresh build. Release 2.0's views are built by ``make handoff`` into
``build/flow/handoff``, and its abstract equals release 2.1's. The
derivative's views in ``handoff/inkster_pdv4/`` are release 3.1's, built from
run 45 by ``make eco3-handoff``; release 3.0's are built by ``make
pdv4-handoff``, and its abstract equals release 3.1's.

===============================  ====================================  ===========
View                             File                                  Committed
===============================  ====================================  ===========
layout                           inkster_pdv.gds                       no
abstract, met1 to met4 blocked   inkster_pdv.lef                       yes
timing model, ss_100C_1v60       inkster_pdv_ss_100C_1v60.lib          yes
timing model, ff_n40C_1v95       inkster_pdv_ff_n40C_1v95.lib          yes
scan-stitched netlist            inkster_pdv.v                         no
parasitics, each corner          ss_100C_1v60.spef, ff_n40C_1v95.spef  no
constraints, plain SDC, both     constraints/func.sdc, shift.sdc,      yes
corners in one session           capture.sdc
constraints, plain SDC, one      constraints/MODE_ss_100C_1v60.sdc,    yes
corner a session                 MODE_ff_n40C_1v95.sdc
===============================  ====================================  ===========

The RTL, testbench, constraints and flow are in the repository, and the
documents are the plan (doc/plan.rst), the interface specification
(doc/interface.rst), the design review (doc/design_review.rst), the
integration datasheet (doc/integration.rst) and the test protocol
(doc/test_protocol.rst).

11. Main figures of release 1.0
===============================

The main figures of run 08 are given in the following table. Those marked
(est.) rest on the SRAM's typical-only timing view or its assumed power.

=========================================  ==========================================
Figure                                     Run 08
=========================================  ==========================================
cells after synthesis                      38,165
setup, worst over modes and corners        +0.387 ns (est.)
hold, worst over modes and corners         +0.110 ns (est.)
core_clk insertion and skew at ss          3.350 and 0.488 ns
ts_clk insertion and skew at ss            2.172 and 0.101 ns
static IR drop                             0.238% (est.)
power, bench workload at tt                147.9 mW (est.)
exceptions, excepted endpoints             41, 4,722
=========================================  ==========================================

12. Known weaknesses and open items
===================================

- The SRAM has a typical timing view only, used at every corner with a 10%
  derate.
- One mutant of the parser survives the bench, visible only with an rx gap
  inside a frame, which the interface excludes.
- Equivalence runs with registers free and scan_en held low.
- The failure case of the time-copy proof starts from a settled state whose
  reachability is argued, not proven.
- The timed controller simulation grants the synchronizer cause by instance
  name and does not judge timing checks before reset.
- The wrap bench runs one scenario of 11 frames at the reset increments in the
  project's simulator only, so sign-off's gate-level runs and mutants do not
  use it, and its stall figure is a lower bound.
- Release 1.1's hand-off constraints for each corner close release 1.0's open
  item of 0.0136 ns.
- The locked limits give a planned size of 76,000 cells, twice the
  specification's 38,000. Nothing fails under that figure.
- ECO 2's slew at ss on 22 pins (section 6.4). The spare groups stand on a
  grid through the free areas and the clusters by the delay generators' middle,
  so none lies within an x1 gate's reach of the flow registers by the register
  bus.
- The bench sweeps only FLOW_MODE writes across a frame's draw; FLOW_BASE,
  FLOW_LENGTH and profile writes are not swept, and MODE 2 to MODE 3 changes
  are not run.
- ECO 3 used 70 of the 91 spares of 7 groups by the logic, and the spare
  check on the spares left fails for those groups (section 4.4).
