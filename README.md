# Inkster-PDV

Inkster-PDV is the packet delay variation emulator of a synchronization test
set's network ASIC. It sits between two 2.5GbE MACs and delays PTP traffic in
both directions the way a loaded network would: each direction parses PTP over
Ethernet, UDP/IPv4 and UDP/IPv6, maps frames to flows, holds them in a
three-SRAM buffer until a delay drawn from a recorded sequence or an
inverse-CDF table has passed, and rewrites the correctionField, the UDP
checksum and the FCS on the way out. It is one flat sky130hd block
(`inkster_pdv`) with eight 512x32 SRAMs, run at 78.125 MHz. A derivative,
`inkster_pdv4`, has the same function with four flows a direction in an
outline of its own.

<img src="runs/images/release-2.0.png" width="320" alt="routed layout of release 2.0">

The picture shows the routed block of release 2.0: the two SRAM strips
(buffer AB and its profile east, BA west), the centre channel with the delay
generators, buffer writers, time base and registers, and the outer channels
with each edge's parser and rewriter. The clock gates and spare cells are
marked in red: the gates of the target tables down the centre, the two spare
clusters beside the delay generators, and the spare groups through every free
area. Release 2.1 (ECO 2) changes only the wiring of this layout;
runs/images/eco2.png marks the six spares that it uses. Release 3.1 (ECO 3)
changes only the wiring of the derivative's layout; runs/images/eco3.png
marks the 70 spares that it uses. Release 4.0 is a second base layout of the
derivative; runs/images/pdv4b.png marks its clock gates with their buffered
subtrees and its spares.

## Status

**Release 4.0 (revision B of the derivative), candidate.** Revision B lays
out release 3.1's function, the derivative with DONE and REVISION 3, as a
second base layout of `inkster_pdv4` (doc/plan.rst, section 17;
runs/46-pdv4b.rst). Its sources are release 3.1's patched RTL, unchanged, so
DONE is an ordinary scanned register. The outline is 2,063.12 x 1,937.20 um
(3,996,677 um2, 1.5% under release 3.1's), taken at 47.5% from the growth
that run 39 measured, and run 57, its layout, routes at 47.7%. The gate root
level of the delay generators' gated subtrees is gone and the outer channels'
trunks are lighter, so the core_clk insertion delay at ss is 3.287 ns, 0.213
ns under the 3.5 ns limit (release 3.1: 3.460 ns). A group of spares stands
by each flow's registers, by each direction's read selects and by the drivers
of each flow's commit and last position, and the spare checks pass on the
layout, after a change of ECO 3's size taken from it, and against the
drivers of the terms that a change reads. Its sign-off configuration,
`signoff/inkster_pdv4b.toml`, reads `SIGNOFF PASS` on run 57, and every project
check of release 3.1 passes on it. Its clock power, 20.645 mW, misses the
plan's target of at most release 3.0's 19.893 mW, and stands open. The hand-off views of release 4.0 are in
`handoff/inkster_pdv4b/`; the integration datasheet (section 10.7) gives
what the chip sees change. The release 4.0 candidate is commit 96939aa
("Rebuild and CI" below).

**Release 3.1 (ECO 3 on the derivative).** ECO 3 adds DONE, bit 8
of FLOW_MODE of each of flows 1 to 3 in both directions of `inkster_pdv4`:
a flow in MODE 3 sets it with the draw that takes its last entry, so that a
step test knows when the sequence has been played, and a write of FLOW_MODE
clears it; REVISION reads 3 (interface specification, sections 9.3 and
13.6). It is made in metal alone on run 39, release 3.0's routed layout, with
70 of the spares that the derivative placed by the logic (doc/plan.rst,
section 16; runs/40-eco3.rst): no cell is added, removed, moved or resized,
the base layers and via3 to met5 are release 3.0's, and the masks cut are
mcon, met1, via, met2, via2 and met3. Its layout is run 45, and its sign-off
configuration, `signoff/inkster_pdv4_eco3.toml`, reads `SIGNOFF PASS` on it,
with no pin over the slew limit at ss. The DONE run passes on the patched RTL
and the ECO's routed netlist and fails on release 3.0's derivative (`make
done-release`). The spare check on the spares left fails (37 kinds of the 7
groups that the change used are now beyond their reach), and stands as a
miss in `signoff/pending`. The hand-off views in `handoff/inkster_pdv4/` are
release 3.1's. `inkster_pdv` and its releases do not change. The release 3.1
candidate is commit 381ae2a ("Rebuild and CI" below).

**Release 3.0 (the four-flow derivative).** `inkster_pdv4` is the
block as handed off in release 2.1 (release 2.0's RTL with ECO 2's patch) at
FLOWS = 4, for a chip that needs four flows a direction (doc/plan.rst, section
15; runs/34-pdv4.rst). Its sources are built from the checkout by
`pdv4/derive.py` (the top renamed, FLOWS = 4, and the derivative's bench runs),
and its layout (run 39) has an outline of its own, 2,094.40 x 1,937.20 um,
clock gates that each drive a buffered subtree, and spare groups by the logic
that a later change would touch. Its sign-off configuration,
`signoff/inkster_pdv4.toml`, reads `SIGNOFF PASS` on run 39; release 3.1's
views, which replace its hand-off views in `handoff/inkster_pdv4/`, keep its
abstract and constraints for shift and capture, which that configuration
still compares. The block's layouts are unchanged:
release 2.0 and ECO 2 rebuild with routed DEFs byte-identical to runs 31 and
33. The release 3.0 candidate is commit a24b617 ("Rebuild and CI" below),
where a fresh clone's `make signoff` gives `SIGNOFF PASS` for inkster_pdv and
inkster_pdv4.

**Release 2.1 (ECO 2), not signed off.** ECO 2 turns MODE 3 of a flow from
zero delay into "sequence once" (the flow plays its profile entries once and
holds the last, for step tests), and REVISION reads 2. It is made in metal
alone on release 2.0's routed layout: no cell is added, removed, moved or
resized, every base layer and via3 to met5 are release 2.0's, and the masks
from mcon to met3 change (doc/plan.rst, section 14; runs/32-eco2.rst). Its
sign-off configuration, `signoff/inkster_pdv_eco2.toml`, reads `SIGNOFF OPEN`:
every check passes but the electrical one, whose 22 pins over the 0.5 ns slew
limit at ss stand in `signoff/pending` (the changed logic lies 100 um or more
from every spare, and three attempts left this). Timing, equivalence with the
patched RTL, the frozen layers, DRC, LVS and the gate-level bench with the
sequence-once run pass. The release 2.1 candidate is commit 26d1c88
("Rebuild and CI" below).

**Release 2.0 (clock gating)** is commit e32bfc2, whose layout is run 31
(runs/29-release-2.0.rst): a new base-layer release in release 1.1's outline
and pins that rolls ECO 1 into the RTL, gates the clocks of every SRAM port
and of the delay generators' target tables and head targets with 68
latch-based gates, and carries 726 spare cells. Power at the bench workload
fell from 148.2 mW (run 10) to 111.3 mW, under the goal of 125 mW (doc/plan.rst,
sections 12 and 13), and `make signoff` on a fresh clone of it gave `SIGNOFF
PASS`. The release notes are in [doc/release_notes.rst](doc/release_notes.rst).

Release 1.1 is commit 122b2c9 (ECO 1 on release 1.0's layout, run 09) and
release 1.0 is commit 4e9650e (run 08); their rebuilds are given in the
release notes. The die outline is 2,028.16 x 1,937.20 um (doc/plan.rst,
section 6.5).

The figures below come from run 33, ECO 2's layout on run 31 (built by commit
f1f643c), as read by sign-off and the project's checks from commit 77ee833,
unless the table says otherwise; run 33 equals run 31 in every figure but
those of the change. Figures marked (est.) rest on the SRAM's typical-only timing
view, used at every corner with a 10% derate, or on its assumed 5 mW, and
are estimates.

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput at line rate, both directions | at least 1000 permille | 1000 | 31 and 33, bench workload |
| Release latency, nothing ahead | at most 9 cycles | 9 | 31 and 33, bench workload |
| Applied delay error | at most 25 ns | 10 ns | 31 and 33, bench workload |
| Written correction error | at most 25 ns | 10 ns | 31 and 33, bench workload |
| Delay and correction across the wrap | at most 25 ns | 5.8 and 7.6 ns, order kept | 33, wrap bench on the routed netlist |
| MODE 3, sequence once, both directions | as the interface specification, section 6 | bench run passes on the RTL and the routed netlist; fails on release 2.0's RTL | 33, sign-off's bench and gate-level runs, `make once-release` |
| ECO 2 in metal only | no cell added, removed, moved or resized; base layers, via3 to met5 kept | none changed; 26 nets rerouted (at most 26) | 33, sign-off's frozen check and goals |
| Power, bench workload at tt | at most 125 mW (goal of release 2.0) | 111.3 mW (est.), 148.2 mW in run 10 | 31 and 33 |
| Cells (FLOWS = 2) | about 38,000 | 34,823 after synthesis (38,336 in run 10); 34,651 for the patched RTL | 31 and 33 |
| Die area | at most 3,929,000 um2 | 3,928,951 um2 (2,028.16 x 1,937.20 um) | 31 and 33 |
| Outline and pins | equal to release 1.1's | equal (`make lef-compare`); the ECO's abstract equals release 2.0's | 31 and 33 |
| Utilization by the plan's definition, spares included | at most 48% | 46.1% (routed; regions at most 51.6%) | 31 and 33 |
| Setup, every mode and corner | no negative slack | +0.384 ns worst, func at ss (est.); +4.070 ns through the changed logic | 33 |
| Hold, every mode and corner | no negative slack | +0.092 ns worst, shift at ff (est.); +0.762 ns through the changed logic | 33 |
| Slew on data pins, every mode and corner | at most 0.5 ns | 0.908 ns on 22 pins at ss (open), none over at tt and ff | 33 |
| Clock gates' enables, setup and hold, func and capture | no negative slack | +5.283 ns at ss, +0.311 ns at ff (est.) | 31, `make gate-timing` |
| SRAM-bound setup and hold, worst | no negative slack | 4.589 and 0.178 ns (est.) | 31 and 33, `make sram-timing` |
| Insertion delay at ss, core_clk and ts_clk | at most 3.5 ns | 3.262 and 2.269 ns | 31 and 33 |
| Skew at ss, core_clk and ts_clk | 0.6 and 0.5 ns | 0.496 and 0.059 ns | 31 and 33 |
| Clock pin slew at tt, every pin of the tree, gates included | at most 150 ps | 146 ps | 31 and 33, `make clock-report` |
| Static IR drop, 5 mW per SRAM | at most 3% | 0.206% (est.) | 31 and 33 |
| DRC, LVS, antennas | clean | clean | 31 and 33 |
| Gray tick spread at the synchronizers | at most 2.8 ns | 1.446 ns ss, 0.921 ns ff | 31 and 33 |
| Scan shift through every chain, routed netlist | all bits back | 8 chains, 21,849 bits | 31 and 33 |
| Controllers from shift through capture and back, routed delays | programmed pulses, none short | 32 captures at ss and ff, roots, leaves and gated leaves | 31 and 33 |

The derivative's figures come from run 39 (built by commit 5abdf02, with
sign-off and the project's checks from the same commit), as the following
table gives.

| Target, inkster_pdv4 | Limit | Measured | Run |
|---|---|---|---|
| Throughput, latency, delay and correction error | 1000 permille, 9 cycles, 25 ns, 25 ns | 1000, 9, 11 ns, 10 ns | 39, bench workload |
| Cells (FLOWS = 4) | about 41,600 | 39,304 after synthesis | 39 |
| Die area, its own outline | at most 4,057,272 um2 | 4,057,272 um2 (2,094.40 x 1,937.20 um) | 39 |
| Utilization by the plan's definition | at most 48%, regions 60% | 45.6%, regions at most 50.1% | 39 |
| Setup and hold, every mode and corner | no negative slack | +0.377 ns (func, ss), +0.106 ns (shift, ff) | 39 |
| Slew and capacitance | at most 0.5 ns | none over | 39 |
| Insertion delay and skew at ss, core_clk | 3.5 and 0.6 ns | 3.460 and 0.454 ns | 39 |
| Clock pin slew at tt | at most 150 ps | 140 ps | 39, `make pdv4-clock-report` |
| Clock power, all trees | under 23.9 mW (release 2.0) | 19.893 mW | 39, `make pdv4-clock-power-levels` |
| Power, bench workload at tt | at most 125 mW | 108.6 mW (est.) | 39 |
| Static IR drop | at most 3% | 0.210% (est.) | 39 |
| Spare of each kind within reach of each named register group | 90 um (inv, nand2), 50 um (others) | all 22 groups within; run 31 fails with 111 over | 39 and 31, `make pdv4-spare-reach`, `make spare-reach-release` |
| DRC, LVS, antennas | clean | clean | 39 |

ECO 3's figures come from run 45 (built by commit 89d89d9, rebuilt
byte-identically by later commits), read by `make eco3-signoff-record` and
the project's reports from commit 9a7ac51 (the spares left from a7bffdf), as
the following table gives.

| Target, inkster_pdv4_eco3 | Limit | Measured | Run |
|---|---|---|---|
| DONE and REVISION 3, both directions, flows 1 to 3 | as the interface specification, section 13.6 | DONE run passes on the patched RTL and the routed netlist; fails on release 3.0's derivative (DONE reads 0, REVISION 2) | 45, sign-off's bench and gate-level runs, `make done-release` |
| Metal only | no cell added, removed, moved or resized; base layers, via3 to met5 kept | none changed; 614 nets routed on met1 to met3, 394 of them with new wiring by sign-off's count (at most 614) | 45, sign-off's frozen check and goals |
| Slew on every pin, every mode and corner | at most 0.5 ns | none over; 0.376 ns worst at ss; 0.473 ns worst on the ECO's nets | 45, sign-off, `make eco3-net-slews` |
| Setup and hold through the new logic | no negative slack | +2.718 ns at ss, +0.310 ns at ff (func, capture) | 45, `make eco3-paths` |
| Setup and hold, every mode and corner | no negative slack | +0.377 ns (func, ss), +0.106 ns (shift, ff), as run 39 | 45 |
| Power, bench workload at tt | at most 125 mW | 108.6 mW (est.) | 45 |
| Die area and abstract | release 3.0's outline, abstract equal | 4,057,272 um2; abstract byte-equal past its first line | 45, `make eco3-lef-equal` |
| Masks cut | mcon to met3 | mcon, met1, via, met2, via2, met3; 0 cell instances differ | 45, `make eco3-mask-layers` |
| Spare of each kind within reach of each register group, after the change | 90 um (inv, nand2), 50 um (others) | fails: 37 kinds of the 7 groups used, 103 to 329 um; 15 groups pass (open) | 45, `make eco3-spare-reach` |

Release 4.0's figures come from run 57, revision B's layout (built by commit
d0afdb0 and rebuilt byte-identically by later commits), read by `make
pdv4b-signoff-record` and the project's checks, as the following table
gives.

| Target, inkster_pdv4b | Limit | Measured | Run |
|---|---|---|---|
| Throughput, latency, delay and correction error | 1000 permille, 9 cycles, 25 ns, 25 ns | 1000, 9, 11 ns, 10 ns | 57, bench workload |
| DONE and REVISION 3 | as the interface specification, section 13.6 | bench run done passes on the RTL and the routed netlist | 57, sign-off's bench and gate-level runs |
| Die area | at most 4,011,000 um2 (the 47% outline of run 39's growth) | 3,996,677 um2 (2,063.12 x 1,937.20 um) | 57 |
| Utilization by the plan's definition | at most 48%, regions 60% | 47.69%, regions at most 52.2% | 57, `make pdv4b-check-floorplan-final` |
| Setup and hold, every mode and corner | no negative slack | +0.364 ns (func and capture, ss), +0.095 ns (shift, ff) | 57 |
| Slew and capacitance | at most 0.5 ns | none over | 57 |
| Insertion delay at ss, core_clk and ts_clk | at most 3.3 ns (0.2 ns of margin) | 3.287 and 2.127 ns (0.213 ns of margin) | 57, `make pdv4b-clock-report` |
| Skew at ss, core_clk and ts_clk | 0.6 and 0.5 ns | 0.454 and 0.054 ns | 57 |
| Clock pin slew at tt | at most 150 ps | 130 ps | 57 |
| Clock power, all trees | at most 19.893 mW (run 39) | 20.645 mW, missed (open) | 57, `make pdv4b-clock-power-levels` |
| Power, bench workload at tt | at most 125 mW | 109.4 mW (est.) | 57 |
| Static IR drop | at most 3% | 0.209% (est.) | 57 |
| Spares on the layout, after a change of ECO 3's size, and by the terms' drivers | 140 um (inv_1), 90 um (nand2_1, mux2_1, dfxtp_1), 50 um (others) | all 24 groups within, before and after the change; all 24 terms within at their nearest driver | 57, `make pdv4b-spare-reach`, `pdv4b-spare-change`, `pdv4b-spare-terms` |
| DRC, LVS, antennas | clean | clean | 57 |

The before-and-after table of the clock gating is in
[runs/29-release-2.0.rst](runs/29-release-2.0.rst). The insertion delay has
0.238 ns of margin and the skew 0.104 ns; the plan (section 7.3) gives the
delay stage by stage.

## Closed and open

Closed with run 57 (release 4.0 candidate, revision B of the derivative):

- Revision B is a level of its own, `inkster_pdv4b`, on release 3.1's
  sources unchanged, with its settings, make rules, sign-off configuration
  including the locked limits, and hand-off views in
  `handoff/inkster_pdv4b/`; its sign-off reads `SIGNOFF PASS` on run 57.
- Outline: 3,996,677 um2 (2,063.12 x 1,937.20 um), under the locked 4,011,000
  um2, taken at 47.5% by run 39's growth with the added spares (plan, section
  17.2); 47.7% routed, regions at most 52.2%.
- Insertion delay: the gate root is gone and the outer channels' trunks are
  lighter; core_clk 3.287 ns and ts_clk 2.127 ns at ss, 0.213 ns of margin to
  3.5 ns, controllers 0.716 and 0.609 ns, skew 0.454 ns, clock pins 130 ps at
  tt (plan, section 17.3).
- Spares: groups by each flow, by each direction's read selects and by the
  drivers of each flow's commit and last position; the spare check passes on
  the layout, after a change of ECO 3's size taken from it, and against the
  drivers of the terms that a change reads, each check with its failing
  input (plan, section 17.4).
- The plan section was reviewed (doc/design_review.rst, section 9, B-1 to
  B-15), each finding with its check or run. Every project check of release
  3.1 passes on run 57, the DONE flip-flops on the chains (test protocol,
  section 9), and the integration datasheet (section 10.7) gives what the
  chip sees change.
- The last slew violations left by the route stage are mended by a scripted
  repair on the routed database (`flow/repair_eco.tcl`).

Closed with run 45 (release 3.1, ECO 3 on the derivative):

- DONE and REVISION 3 are in the interface specification (sections 6, 9.3,
  9.6, 10.3, 11.1 and 13.6, with the value that a FLOW_MODE write in the
  cycle of the setting draw and a read in the cycle that DONE sets give), the
  reference model, and the RTL as the derivative's own patch (`eco3/`), so
  that release 3.0 is rebuilt as it was.
- The ECO's plan (doc/plan.rst, section 16: the terms found in run 39's
  netlist, the gates in spare kinds, each spare with its group and distance,
  the nets, the held layers and the targets) was reviewed before the layout
  work (doc/design_review.rst, section 8, E3-1 to E3-14), each finding with
  its test or run.
- The bench's DONE run covers both directions and flows 1 to 3 against the
  model, and every run that reads FLOW_MODE checks DONE; it passes on the
  patched RTL and the ECO's routed netlist and fails on release 3.0's
  derivative, where DONE reads 0 and REVISION 2.
- The ECO is a script on run 39's routed database: 70 spares of the groups by
  the logic, 9 pins moved, 614 nets routed on met1 to met3 (126 touched, 488
  around the AB groups routed again for room) with every other net held; no
  cell added, removed, moved or resized, the base layers and via3 to met5
  unchanged (sign-off's frozen check), no pin over the slew limit at ss.
- The project's checks of release 3.0 pass on the ECO's layout, but for the
  spare check on the spares left (open, below), and the abstract equals
  release 3.0's; the test protocol (section 8) gives the new flip-flops' cost
  in test.
- Plan 15.2 gives the outline that run 39's measured growth gives at 47% and
  48%, and plan 15.7 what a next base layout of the derivative would do about
  its insertion delay margin.

Closed with run 39 (release 3.0, the derivative):

- The derivative `inkster_pdv4` at FLOWS = 4 is built from the checkout, with
  its cells counted per unit, an outline sized from its own area, a
  floorplan and pins on the block's edges, and its own sign-off configuration,
  which reads `SIGNOFF PASS` on run 39.
- Its clock gates each drive a buffered subtree (two buffers and 8 leaf
  buffers a gate), and the clock trees take 19.893 mW against release 2.0's
  23.919 mW, with insertion delay, skew and pin slew within their limits.
- Spare groups stand by the 22 register groups that a later change would
  touch, and the spare check passes on run 39 and fails on run 31.
- The derivative was reviewed before its first full pass (doc/design_review.rst,
  section 7, D4-1 to D4-19), and its bench adds runs for release order,
  MODE 3 on each flow, MODE 2 and MODE 3 changes, FLOW_BASE and FLOW_LENGTH
  writes across a draw, shared profile entries, slot reuse, register writes
  swept over a commit, the 24 slots full with four flows, rule priority and
  every per-flow register word.
- The interface specification (section 13), integration datasheet (section
  10) and test protocol (section 7) give what differs for the derivative.

Closed with run 33 (release 2.1 candidate, ECO 2):

- MODE 3 is sequence once in the interface specification (section 6, with
  LENGTH's clamps, FLOW_LENGTH and FLOW_BASE writes in MODE 3 and changes
  between MODE 1 and MODE 3), REVISION reads 2 (section 9.3), and the
  reference model, RTL and testbench changes are patches in `eco/` that make
  applies to a copy. Release 2.0's RTL is the locked RTL and is rebuilt as it
  was.
- The bench's sequence-once run passes in both directions on the patched RTL
  and on the ECO's routed netlist (sign-off's gate-level runs), and fails on
  release 2.0's RTL, where its MODE 3 frames leave with zero delay (`make
  once-release`).
- The ECO is a script on release 2.0's routed database: 6 spare gates, 2
  gates of release 2.0 reused in place, 11 pins moved, 26 nets rerouted on
  met1 to met3 with every other net's wiring held; no cell added, removed,
  moved or resized, and the base layers and via3 to met5 unchanged (sign-off's
  frozen check). The masks cut are mcon, met1, via, met2, via2 and met3.
- The ECO's plan (doc/plan.rst, section 14) was reviewed before the layout
  work (doc/design_review.rst, section 6, findings E2-1 to E2-11, none in the
  gates).
- The project's checks pass on the ECO's layout, and its abstract equals
  release 2.0's; the hand-off views in `handoff/` are release 2.1's.
- Plan section 12.7 gives run 31's clock power by level and the gate structure
  of a next base layout (one gate per enable group over 8 leaf buffers, about
  18.3 mW of clock power, estimate).

Closed earlier: release 2.0 (run 31), release 1.1 (ECO 1, run 09) and release
1.0 (run 08); see the release notes.

Open:

- Revision B's clock power is 20.645 mW against the plan's target of at
  most 19.893 mW (run 39), 0.752 mW over: the outer channels' lighter
  branches and trunks and the two gate drivers, put in for the insertion
  delay margin, and more in the ungated leaf buffers. No layout traded them
  back; a project row in `signoff/pending` holds it (plan, section 17.6).
- No metal-only change was replayed on revision B's spares, and the routed
  wire over its flow and term groups is as dense as over run 39's AB groups,
  where ECO 3's router met its faults (runs/46-pdv4b.rst).
- The spare check on the spares left after ECO 3 fails (`make
  eco3-spare-reach`, run 45): the change took 70 of the 91 spares of 7
  groups, and 37 kinds of those groups have their nearest free spare 103 to
  329 um away, beyond the reach. The other 15 groups pass. No spare can be
  added in metal; plan section 16.8 gives what a next base layout would do.
  This step of `make signoff` fails for that reason.
- Release 3.1's insertion delay keeps 0.040 ns of margin to 3.5 ns (runs
  39 and 45, the ECO holding the clock tree), at a gated table register,
  against 0.238 ns in run 31 (plan 15.7); release 4.0 keeps 0.213 ns.
- ECO 2 leaves 22 pins over the 0.5 ns slew limit at ss in every mode (worst
  0.908 ns, on 5 nets that an x1 gate of release 2.0 drives out to a spare
  100 um or more away; none at tt or ff), in `signoff/pending`, so sign-off of
  inkster_pdv_eco2 reads `SIGNOFF OPEN` and release 2.1 is not signed off.
  Three attempts are in the plan, section 14.6.
- Groups with an enable that would repay a gate but are not gated in release
  2.0: the per-frame words of the parsers, rewriters and delay generators and
  the configuration registers, about 9 mW by the plan's estimate, and the read
  registers over the SRAM pins (0.9 mW). Synthesis infers no gates in this
  block, so each would be a gate in the RTL.
- The core_clk tree's share of the power did not fall (23.5 mW in run 10,
  23.9 mW in run 31); plan section 12.7 gives where it went and the structure
  that would recover it.
- The clock pin slew at tt is 146 ps against the 150 ps limit, at a profile
  SRAM's write register, and the Gray tick spread is 1.446 ns at ss against
  1.267 ns in run 09 (bound 2.8 ns).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
synthesis, the floorplan and placement with scan stitched and spare cells
placed, the early sign-off on the placed layout, equivalence of the placed
netlist with the RTL, the floorplan and scan check with its failures on a
turned SRAM and on a clock gate's test enable off scan_en or a synchronizer
behind a gate, the scan shift simulation through every chain, the four-state
check, the clock controller simulation with gated leaves and the proof of the
time copies (each with its failure on a broken input), the Gray tick spread on
the placed block, and the wrap bench on the RTL with its failure on release
1.0's unsigned compare, and for ECO 2 the sign-off command's lock, design and
bench checks of the patched copy and the sequence-once run on the patched RTL
and on release 2.0's RTL, where it must fail, for the derivative the
sign-off command's lock, design, bench, coverage and mutant checks and its
synthesis, for ECO 3 the sign-off command's lock, design and bench checks of
the patched copy and the DONE run on the patched RTL and on release 3.0's
derivative, where it must fail, and for revision B its synthesis, the term
search, placement and the early sign-off.
It ends with a line `ci: N passed, N failed`.

    make signoff

rebuilds the block from the checkout to GDS, builds the hand-off views, and
runs the full sign-off and the project's checks on the routed block: the clock
report at ss and ff in every mode and the clock-pin slew at tt (and its
failures on a 1 ps skew and a 50 ps slew limit), the insertion budget, the
SRAM timing report, the scan shift, four-state check, controller simulations
with and without delays, the proof, the floorplan check and the Gray spread
on the routed layout, the comparison of the hand-off constraints with the
project's, the comparison of the abstract's outline and pins with release
1.1's, and the wrap bench on the RTL and the routed netlist, each with its
failure case where it has one. It then applies ECO 2 to that layout and runs
its sign-off configuration and the same checks on the ECO's layout, with the
sequence-once runs, the paths through the changed logic and the mask layers
that the ECO changes, compares both routed DEFs with those of runs 31 and 33,
and runs the spare check on release 2.0's layout, where it must fail. Beside
these steps it builds the derivative from its sources to GDS and its hand-off
views, and runs its sign-off configuration and the same checks on its layout,
with the spare check and the floorplan check's failure behind a gate's leaf
buffer. Once the derivative's layout is built, ECO 3 is applied to it and
its sign-off configuration and the same checks run on the ECO's layout, with
the DONE runs, the abstract against release 3.0's, the paths through the new
logic, the mask layers that the ECO changes and the spare check on the spares
left, and both derivative DEFs are compared with runs 39 and 45. Beside
them revision B is built from its synthesis to GDS and its hand-off views,
and its sign-off configuration, the same checks and the three spare checks
(each with its failing input) and the room measurement run on its layout.
The block's and revision B's steps run at 8 threads and the derivative's and
ECO 3's at 6. Each step's log is in `build/signoff_steps/`, and the command
ends with the five sign-off verdicts and `signoff: N passed, N failed`.
`make gate-timing` (and `gate-timing-fails`) reads the enable setup and hold
at every clock gate; it came after the release commit and is not among the
steps of `make signoff`.
The stages can also be run one by one: `make synth floorplan place cts route
final gds handoff clock-report picture-marked`, and for the derivative with
the prefix `pdv4-` (`make pdv4-final`) and for revision B with `pdv4b-`
(`make pdv4b-final pdv4b-handoff pdv4b-spare-terms pdv4b-picture-marked`);
ECO 3's layout and reports are `make eco3-gds eco3-handoff eco3-net-slews
eco3-spares-left eco3-picture`.

The project needs the installed sign-off command, `signoff` (its configuration
is `signoff/inkster_pdv.toml`, ECO 2's `signoff/inkster_pdv_eco2.toml` and
the derivative's `signoff/inkster_pdv4.toml`, ECO 3's
`signoff/inkster_pdv4_eco3.toml` and revision B's `signoff/inkster_pdv4b.toml`,
which include the locked limits `signoff/inkster_pdv.limits.toml`,
`signoff/inkster_pdv_eco2.limits.toml`, `signoff/inkster_pdv4.limits.toml`,
`signoff/inkster_pdv4_eco3.limits.toml` and `signoff/inkster_pdv4b.limits.toml`), OpenROAD, KLayout, Verilator, SymbiYosys
with Z3, ImageMagick for the pictures, and the sky130A kit under `$PDK_ROOT`.
The synthesis, layout, simulation and equivalence tools, their versions and
the step each one runs are listed in [tools/README.rst](tools/README.rst).

Build output goes to `build/`, which is never committed.

## Rebuild and CI

The release 4.0 candidate is commit 96939aa. `make signoff` on a fresh clone
of it, with an empty HOME, ran the block's chain (release 2.0 and ECO 2, at 8
threads), the derivative's (at 6 threads), ECO 3's (at 6 threads, once the
derivative's layout was built) and revision B's (at 8 threads) side by side,
with at most two full sign-off runs at a time. Release 2.0's and ECO 2's routed DEFs were byte-identical to runs 31 and 33, the derivative's to run 39, ECO 3's to run 45 and revision B's to run 57. It ended with `signoff: 128 passed, 1 failed` in 1 h 40 min 41 s, the failed step being the spare check on the spares left after ECO 3 (`eco3-spare-reach`, open above), so the command exits with an error. The sign-off
verdicts were:

    SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN inkster_pdv_eco2 (not signed off): 31 passed; open: electrical; not applicable: levels, faults
    SIGNOFF PASS inkster_pdv4: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS inkster_pdv4_eco3: 32 passed; not applicable: levels, faults
    SIGNOFF PASS inkster_pdv4b: 31 passed; not applicable: frozen, levels, faults

Revision B's configuration passed rebuilt (12 of 12, the views in `handoff/inkster_pdv4b/`), goals (7 of 7) and record (19 of 19, against run 57's figures), and every project check passed on its layout, the three spare checks and their failing inputs among them. A first release run, of 1ffcccc with four sign-off runs at
once and CI beside them, lost two routing checks to the kernel's
out-of-memory killer (the block's sign-off failed on routing) and was
stopped; 96939aa adds the two slots and changes nothing else. CI (`bash
.ci/run`, which runs `make ci`) on a fresh clone of 1ffcccc ended with `ci:
31 passed, 0 failed` in 47 min 22 s, beside that release run, and on a fresh
clone of 0711557 with `ci: 31 passed, 0 failed` in 36 min 14 s, beside
revision B's own sign-off; the steps of `make ci` have not changed since
1ffcccc. Later commits change only documents.

The release 3.1 candidate was commit 381ae2a. `make signoff` on a fresh clone
of it, with an empty HOME, ran the block's chain (release 2.0 and ECO 2, at
8 threads), the derivative's (at 6 threads) and, once the derivative's
layout was built, ECO 3's (at 6 threads) side by side. Release 2.0's and ECO
2's routed DEFs were byte-identical to runs 31 and 33, the derivative's to
run 39 and ECO 3's to run 45. It ended with `signoff: 100 passed, 1 failed`
in 1 h 40 min 38 s, the failed step being the spare check on the spares left
after ECO 3 (`eco3-spare-reach`, the open item above), so the command exits
with an error. The sign-off verdicts were:

    SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN inkster_pdv_eco2 (not signed off): 31 passed; open: electrical; not applicable: levels, faults
    SIGNOFF PASS inkster_pdv4: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS inkster_pdv4_eco3: 32 passed; not applicable: levels, faults

ECO 3's configuration passed rebuilt (12 of 12), frozen (10 of 10), goals
(12 of 12: no cell added, removed, moved or resized, 394 nets rerouted of at
most 614, 108.58 mW, the derivative's die area), gatesim (24 of 24, the DONE
run on the routed netlist among them) and record (19 of 19); the
derivative's passed rebuilt (3 of 3: the abstract, shift.sdc and
capture.sdc that run 45 keeps) and record (19 of 19). In the same run the
DONE run passed on the patched RTL and failed on release 3.0's derivative,
and the project's checks passed on all four layouts but for the spare check
on ECO 3's. CI (`bash .ci/run`, which runs `make ci`) on a fresh clone of
9a7ac51 ended with `ci: 30 passed, 0 failed` in 31 min 37 s, and on a fresh
clone of 88a7516 with `ci: 30 passed, 0 failed` in 29 min 25 s. Later
commits change only documents.

The release 3.0 candidate was commit a24b617. `make signoff` on a fresh clone
of it, with an empty HOME, rebuilt release 2.0 from the RTL to GDS with a
routed DEF byte-identical to run 31's, applied ECO 2 with a routed DEF
byte-identical to run 33's, and beside them built the derivative to GDS with
a routed DEF byte-identical to run 39's, built the hand-off views of all
three, and ran the sign-off command and the project's checks on every layout.
It ended with `signoff: 73 passed, 0 failed` in 1 h 53 min 55 s. The sign-off verdicts were:

    SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN inkster_pdv_eco2 (not signed off): 31 passed; open: electrical; not applicable: levels, faults
    SIGNOFF PASS inkster_pdv4: 31 passed; not applicable: frozen, levels, faults

The derivative's configuration passed rebuilt (12 of 12: LEF, Liberty at ss
and ff, 9 constraint files), goals (6 of 6, die area and power among them)
and record (19 of 19). CI (`bash .ci/run`, which runs `make ci`) on a fresh
clone of 9725ae8 ended with `ci: 27 passed, 0 failed` in 31 min 9 s, beside
the release run on the same machine. Later commits change only documents.

The release 2.1 candidate was commit 26d1c88. `make signoff` on a fresh clone
of it, with an empty HOME and 8 threads, rebuilt release 2.0 from the RTL to
GDS with a routed DEF byte-identical to run 31's, applied ECO 2 with a routed
DEF byte-identical to run 33's, built both sets of hand-off views, and ran the
sign-off command and the project's checks on both layouts. It ended with
`signoff: 50 passed, 0 failed` in 1 h 38 min 24 s. The sign-off verdicts were:

    SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN inkster_pdv_eco2 (not signed off): 31 passed; open: electrical; not applicable: levels, faults

The release configuration passed rebuilt (the abstract, 1 of 1) and record
(19 of 19). ECO 2's configuration passed rebuilt (12 of 12), frozen (10 of
10), goals (11 of 11: no cell added, removed, moved or resized, 26 nets
rerouted), gatesim (24 of 24, the sequence-once run on the routed netlist
among them) and record (19 of 19); its electrical check is open with the 22
slew pins of `signoff/pending`. In the same run the sequence-once run passed
on the patched RTL and failed on release 2.0's, and the project's checks
passed on both layouts. CI (`bash .ci/run`, which runs `make ci`) on a fresh clone of
26d1c88 with an empty HOME ended with `ci: 23 passed, 0 failed` in 12 min 19 s. Later commits
change only documents.

Release 2.0 is commit e32bfc2. `make signoff` on a fresh clone of it ended
with `signoff: 27 passed, 0 failed` in 45 min 17 s and `SIGNOFF PASS
inkster_pdv: 31 passed; not applicable: frozen, levels, faults`, and CI with
`ci: 20 passed, 0 failed`. Release 1.1 is commit 122b2c9 and release 1.0 is
commit 4e9650e; their rebuilds are given in the release notes.

## Known weaknesses

- One mutant survives the bench: the parser's relative word count stuck
  counting in idle cycles, which only an rx gap inside a frame can show, and
  the interface excludes such gaps.
- The bench reads FLOWS from PARAMS and does not pin the delivered value. At
  FLOWS = 2, rule priority between flows cannot be tested, and the reset, ts
  stop and scan runs carry delayed general messages only.
- On the routed netlist the bench's scan run checks core pulse counts only as
  bounds, and skips its ToD and ts pulse comparisons, because the scan chains
  shift the stalled frame and the ToD. The exact checks run on the RTL and, for
  the controllers, in the timed simulation. The tx ports are not checked in
  test mode.
- Equivalence runs with registers free, not paired one to one, and with
  scan_en held low, so scan mode is covered only by the scan shift simulation.
  Synthesis infers no clock gate here, so eqcheck compares the RTL's gates as
  cells; the gate copies of the tree stage are checked by sign-off's
  equivalence of the final netlist.
- The failure case of the time-copy proof starts from a settled state whose
  reachability from reset is argued in the harness, not proven.
- The timed controller simulation grants the synchronizer cause by instance
  name (`*_sync.stage1`) and the reset-release cause at the reset
  synchronizers' flops, and does not judge checks before reset.
- The controller simulations drive a watched gate's enable by forcing its
  GATE pin, which holds the whole enable net for the window, and their bad
  inputs for the gated leaves act on the kit model's latch.
- The wrap bench runs one scenario of 11 frames at the reset increments, with
  a single shift of the time, in the project's simulator only, so sign-off's
  gate-level runs and mutants do not use it. Its stall figure (on the
  unsigned compare) is a lower bound, and no run holds a frame at the head for
  2^47 ns or more.
- The plan's load shares of the ungated groups are counted from the
  workload's frames, not read from a simulation of each enable; those of the
  gated groups are read from sign-off's activity on run 31.
- The SRAM has a typical timing view only; every figure marked (est.) rests
  on it, and its power is its Liberty's clock energy and the 5 mW counted on
  top.
- ECO 2's gates and pins are named in `flow/eco2.tcl` by release 2.0's
  instance and net names, read from its routed netlist; the script stops if a
  pin is not on the net it names, and the equivalence of the ECO's netlist
  with the patched RTL's is what proves the change.
- The bench sweeps only FLOW_MODE writes across a frame's draw in MODE 3
  (FLOW_BASE, FLOW_LENGTH and profile writes are not swept), and runs no
  change between MODE 2 and MODE 3.
- The spare groups of release 2.0 stand on a grid through the free areas and
  the clusters by the delay generators' middle, so no spare lies within an x1
  gate's reach of the flow registers, which is why ECO 2 misses the slew limit
  at ss. The derivative's spare check measures from each group's centre, and
  counts one spare of a kind, not as many as a change may need; it does not
  measure the distance from the weak drivers that a change reads, which is
  what ECO 3 needed (plan, section 16.6).
- The derivative's bench cannot reach the wrap of the core time value at
  2^64 units; its release-order runs use carries at 2^32, 2^48 and 2^49. The
  order for a head that becomes eligible while 8 or fewer words of an earlier
  frame remain to be accepted on tx is left free by the specification and not
  checked.
- ECO 3's gates, spares and pins are named in `flow/eco3.tcl` by run 39's
  instance and net names, found in its netlist by `scripts/eco_terms.py`;
  the script stops if a pin is not on the net it names, and the equivalence
  of the ECO's netlist with the patched RTL's is what proves the change.
- In release 3.1 the six DONE flip-flops are spare flip-flops: not on a scan
  chain, with no reset pin. DONE's reset value comes through its data from
  MODE bit 1, the core reset clearing MODE; a capture pattern that reads
  FLOW_MODE of flows 1 to 3 must mask read data bit 8, and the faults between
  the flow registers and DONE cannot be seen through the chains (test
  protocol, section 8). In release 4.0 they are on the chains and no mask is
  needed (test protocol, section 9).
- The derivative's placer spreads each table entry's registers over the whole
  table, so each gate's subtree reaches over the table, and a gated register
  has six cells after the clock mux where an ungated one has five (revision B
  drops the gate root, so both have five there).
- Revision B's spare checks measure distances only. No metal-only change was
  replayed on its spares, so whether a change's router reaches them in the
  densest wiring is not shown: the free site beside each spare and the
  routed wire over each group's window (`make pdv4b-spare-room`, measured
  against run 39's groups, with no bound) are the only measures of it. The
  reach figures are plan 16.6's, measured on ECO 3's own nets.
- Revision B's term groups stand at the drivers that the term search finds in
  the synthesized netlist before placement; the route stage's repair buffers
  can add drivers of the same terms elsewhere, which check (c) holds at each
  term's nearest driver.
- The timed controller run gives a cause to every timing check between the
  fall of test_mode and the release of the resets at exit, as it does at
  entry, on the argument that every domain is held in reset there and a
  register without a reset is unknown until written (test protocol, section
  9); a check there at a register whose state must survive exit would not be
  caught.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | the block's RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `tests/` | the scan shift, four-state and clock controller checks, the proof of the time copies, and the wrap bench |
| `pdv4/` | the four-flow derivative: the script that builds its sources from ECO 2's patched copy, its bench runs as a patch, its layout settings and its make rules |
| `eco3/` | ECO 3 on the derivative: the patches of the RTL, model and testbench, the script that builds the patched copy, the terms that the ECO reads, and the make rules of the ECO and its checks |
| `pdv4b/` | revision B of the derivative: its layout settings, make rules, the terms that a change reads, ECO 3's change by group and kind, and the make rules of its spare checks |
| `eco/` | ECO 2: the patches of the RTL, model and testbench, the design description of the patched copy, and the make rules of the ECO and its checks; the release compare alone, the basis of the spare cells |
| `constraints/` | SDC for the func, shift and capture modes and for the flow |
| `flow/` | floorplan, pins of release 1.1, power grid, scan, placement, spare cells, tree, routing, final and hand-off scripts, ECO 1's script kept, ECO 2's scripts (patch, routing with every other net held, checks) and ECO 3's patch, the last slew repair on the routed database, with their settings |
| `scripts/` | SRAM run-time views, floorplan check, clock report and budget, SRAM timing, Gray-spread check, hand-off SDC and its comparison, abstract pin table, pin, Liberty and chain tables, GDS merge, picture marks, the ECO's cone patch and path report, the DEF splice and pin order of ECO 2, the mask-layer comparison, clock power by level, ECO 3's term search, detour hold, net slews, spare table and spares left, revision B's term groups, spare check by the terms' drivers and routed wire over the spare groups |
| `handoff/` | the committed hand-off views of release 2.1 (ECO 2's layout): LEF, Liberty at ss and ff, SDC for each mode, for both corners and each corner; the derivative's of release 3.1, from run 45, in `handoff/inkster_pdv4/`; release 4.0's, from run 57, in `handoff/inkster_pdv4b/` |
| `signoff/` | sign-off configurations of the block, of ECO 2, of the derivative, of ECO 3 and of revision B, locked limits, open items |
| `doc/` | plan, interface specification, design review, integration datasheet, test protocol, release notes |
| `runs/` | run table, run records and pictures |
| `tools/` | tool command lines, synthesis scripts and versions |

## Notes

The block is flat, so flat timing across a hierarchy does not apply. The
locked limits give a planned size of 76,000 cells, twice the specification's
38,000, and 83,200 for the derivative; nothing fails under those figures.
