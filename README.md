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
outline of its own; its revision B (level `inkster_pdv4b`, with DONE and
REVISION 3) is the one handed off.

<img src="runs/images/release-5.0.png" width="320" alt="routed layout of the block, release 5.0">

The picture shows the routed block of release 5.0 (run 62): the two SRAM
strips (buffer AB and its profile east, BA west), the centre channel with the
delay generators, buffer writers, time base and registers, and the outer
channels with each edge's parser and rewriter. The clock gates and spare
cells are marked in red: the gates of the target tables down the centre, the
two spare clusters beside the delay generators, and the spare groups through
every free area. runs/images/pdv4b-5.1.png marks revision B's clock gates
with their buffered subtrees and its spares (run 67).

## Status

**Release 5.1, candidate.** Release 5.1 lays out revision B of the
derivative again (run 67) and meets the three plan targets that release
5.0's layout of it (run 63) missed: the core_clk insertion delay at ss is
3.270 ns against at most 3.3 ns, the clock power of all trees 19.599 mW
against at most 19.893 mW, and the spare check after a change of ECO 3's
size finds every kind within its reach (worst 34.6 um against 50 um). Its
leaf and branch buffers are buf_12 in place of clkbuf_16, and its flow spare
groups hold a third a21oi_1 and o21ai_1 (doc/plan.rst, sections 17.3, 17.4
and 17.6; runs/64-pdv4b-5.1.rst). Its function, netlist, outline and pins
are release 5.0's, and the block is release 5.0's run 62.

Release 5.0 laid out both designs that are handed off again, from sources in
which a reset asserted at any time leaves every transfer between clock
domains and every SRAM access whole or not started: a flop that loads a
value for another domain or for an SRAM's pins, and every flop that its D
and enable are made from, changes only on clock edges (doc/plan.rst, section
3.1). Before this, a reset asserted within a few nanoseconds of the edge
that loads a transfer could tear it: a register write cut by an axi reset
could reach the core domain with a mixed address and word, a profile write
cut by a core reset could overwrite an entry that nobody wrote, and a cut
read could be answered OKAY with a mixed word. The reset-cut run (`make
reset-cut`) shows this on the routed netlists of release 2.1 and release
4.0, where it fails, and passes on release 5.0's (runs/58-release-5.0.rst).

- `inkster_pdv` (run 62) is the block with sequence-once mode (MODE 3,
  REVISION 2), release 2.1's function, now as a base layout of its own in
  release 1.1's outline and pins. Its sources take ECO 2's RTL change
  directly; its bench reads the model and testbench with ECO 2's patches
  (`make block-source`). Its sign-off configuration,
  `signoff/inkster_pdv.toml`, reads `SIGNOFF PASS` on run 62, and every
  project check passes on it, with no pin over the slew limit where ECO 2's
  layout had 22.
- `inkster_pdv4b` (run 67) is revision B of the derivative, release 4.0's
  function, in release 4.0's floorplan and clock structure (with buf_12
  leaves and branches), with an outline 3.22 um wider (2,066.34 x 1,937.20
  um) that the floorplan took from the larger netlist in release 5.0. Its
  sign-off configuration, `signoff/inkster_pdv4b.toml`, reads `SIGNOFF PASS`
  on run 67, and every project check passes on it.

The hand-off views are in `handoff/` (block, release 5.0's) and
`handoff/inkster_pdv4b/` (release 5.1's); the integration datasheet
(sections 11 and 12) gives what the chip sees change. The release 5.1
candidate is commit d37d765 ("Rebuild and CI" below); release 5.0's is
16560d7.

Earlier releases are built by earlier commits. Releases 2.0 (run 31), 2.1
(ECO 2 on run 31, run 33), 3.0 (the derivative, run 39), 3.1 (ECO 3 on run
39, run 45) and 4.0 (revision B, run 57) rebuild byte-identically with
`make signoff` at commit 96939aa, the release 4.0 candidate; the flows of
the two metal-only changes (`eco/`, `eco3/`, `flow/eco2*.tcl`,
`flow/eco3.tcl`) and of release 3.0's layout stay in the tree and run
there, and are no longer built here. Release 1.1 is commit 122b2c9 and
release 1.0 is commit 4e9650e. The release notes give each release's figures
and open items.

Figures marked (est.) rest on the SRAM's typical-only timing view, used at
every corner with a 10% derate, or on its assumed 5 mW, and are estimates.
The block's figures come from run 62, as the following table gives.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput at line rate, both directions | at least 1000 permille | 1000 | 62, bench workload |
| Release latency, nothing ahead | at most 9 cycles | 9 | 62, bench workload |
| Applied delay error | at most 25 ns | 10 ns | 62, bench workload |
| Written correction error | at most 25 ns | 10 ns | 62, bench workload |
| Delay and correction across the wrap | at most 25 ns | 5.8 and 7.6 ns, order kept | 62, wrap bench on the routed netlist |
| MODE 3, sequence once, both directions | as the interface specification, section 6 | bench run passes on the RTL and the routed netlist | 62, sign-off's bench and gate-level runs |
| Transfers cut by a reset | whole or not at all (interface specification, section 11.1) | every trial whole or not at all, 0 timing checks at transfer registers or SRAM pins (1,205 trials a corner, ss and ff) | 62, `make reset-cut` |
| Register values across a core reset | as the interface specification, sections 9 and 11.1 | 56 registers | `make reset-values` (RTL) |
| Power, bench workload at tt | at most 125 mW | 110.1 mW (est.) | 62 |
| Cells (FLOWS = 2) | about 38,000 | 35,446 after synthesis | 62 |
| Die area | at most 3,929,000 um2 | 3,928,951 um2 (2,028.16 x 1,937.20 um) | 62 |
| Outline and pins | equal to release 1.1's | equal (`make lef-compare`) | 62 |
| Utilization by the plan's definition, spares included | at most 48% | 46.0% (routed; regions at most 51.2%) | 62, `make check-floorplan-final` |
| Setup, every mode and corner | no negative slack | +0.384 ns worst, func and capture at ss (est.) | 62 |
| Hold, every mode and corner | no negative slack | +0.077 ns worst, shift at ff (est.) | 62 |
| Slew and capacitance, every mode and corner | at most 0.5 ns | none over | 62 |
| Clock gates' enables, setup and hold, func and capture | no negative slack | +5.040 ns at ss, +0.312 ns at ff (est.) | 62, `make gate-timing` |
| SRAM-bound setup and hold, worst | no negative slack | 4.659 ns at ss and 0.160 ns at ff (est.) | 62, `make sram-timing` |
| Insertion delay at ss, core_clk and ts_clk | at most 3.5 ns | 3.340 and 2.209 ns | 62, `make clock-report` |
| Skew at ss, core_clk and ts_clk | 0.6 and 0.5 ns | 0.492 and 0.291 ns | 62 |
| Clock pin slew at tt, every pin of the tree, gates included | at most 150 ps | 142 ps | 62 |
| Static IR drop, 5 mW per SRAM | at most 3% | 0.202% (est.) | 62 |
| DRC, LVS, antennas | clean | clean | 62 |
| Gray tick spread at the synchronizers | at most 2.8 ns | 1.458 ns ss, 0.939 ns ff | 62, `make gray-skew-final` |
| Scan shift through every chain, routed netlist | all bits back | 8 chains, 21,816 bits | 62 |
| Controllers from shift through capture and back, routed delays | programmed pulses, none short | 32 captures at ss and ff | 62 |

Revision B's figures come from run 67, as the following table gives.

| Target, inkster_pdv4b | Limit | Measured | Run |
|---|---|---|---|
| Throughput, latency, delay and correction error | 1000 permille, 9 cycles, 25 ns, 25 ns | 1000, 9, 11 ns, 10 ns | 67, bench workload |
| DONE and REVISION 3 | as the interface specification, section 13.6 | bench run done passes on the RTL and the routed netlist | 67, sign-off's bench and gate-level runs |
| Transfers cut by a reset | whole or not at all (interface specification, section 11.1) | every trial whole or not at all, 0 timing checks at transfer registers or SRAM pins (1,205 trials a corner, ss and ff) | 67, `make pdv4b-reset-cut` |
| Die area | at most 4,011,000 um2 | 4,002,914 um2 (2,066.34 x 1,937.20 um) | 67 |
| Utilization by the plan's definition | at most 48%, regions 60% | 47.9%, regions at most 53.1% | 67, `make pdv4b-check-floorplan-final` |
| Setup and hold, every mode and corner | no negative slack | +0.375 ns (func and capture, ss), +0.101 ns (shift, ff) (est.) | 67 |
| Slew and capacitance | at most 0.5 ns | none over | 67 |
| Insertion delay at ss, core_clk and ts_clk | at most 3.3 ns (0.2 ns of margin) | 3.270 and 2.178 ns (0.230 ns of margin) | 67, `make pdv4b-clock-report` |
| Skew at ss, core_clk and ts_clk | 0.6 and 0.5 ns | 0.511 and 0.048 ns | 67 |
| Clock slew at ss, every pin of the trees | at most 0.5 ns | 0.476 ns | 67 |
| Clock pin slew at tt | at most 150 ps | 140 ps | 67 |
| Clock power, all trees | at most 19.893 mW (run 39) | 19.599 mW | 67, `make pdv4b-clock-power-levels` |
| Clock gates' enables, setup and hold | no negative slack | +4.307 ns at ss, +0.194 ns at ff (est.) | 67, `make pdv4b-gate-timing` |
| SRAM-bound setup and hold, worst | no negative slack | 4.582 ns at ss and 0.176 ns at ff (est.) | 67, `make pdv4b-sram-timing` |
| Power, bench workload at tt | at most 125 mW | 108.6 mW (est.) | 67 |
| Static IR drop | at most 3% | 0.209% (est.) | 67 |
| Spares on the layout, after a change of ECO 3's size, and by the terms' drivers | 140 um (inv_1), 90 um (nand2_1, mux2_1, dfxtp_1), 50 um (others) | all 24 groups within on the layout and after the change (worst 34.6 um, an a21oi_1), all 24 terms at their nearest driver | 67, `make pdv4b-spare-reach`, `pdv4b-spare-change`, `pdv4b-spare-terms` |
| Gray tick spread at the synchronizers | at most 2.8 ns | 1.464 ns ss, 0.928 ns ff | 67 |
| Scan shift through every chain, routed netlist | all bits back | 8 chains, 20,998 bits | 67 |
| DRC, LVS, antennas | clean | clean | 67 |

## Closed and open

Closed with release 5.1:

- Revision B's core_clk insertion delay at ss is 3.270 ns (run 67), under
  the plan's 3.3 ns that keeps 0.2 ns of margin to the 3.5 ns limit (3.303
  ns in run 63): buf_12 leaf and branch buffers take 0.04 ns off each of
  those stages at ss.
- Revision B's clock power is 19.599 mW, under the plan's target of at most
  release 3.0's 19.893 mW (20.275 mW in run 63): the buf_12 leaves and
  branches take 13% less internal energy a cycle than clkbuf_16.
- Revision B's spare check after a change of ECO 3's size passes on run 67
  (worst 34.6 um against a 50 um reach): each flow group holds three of
  every kind with a 50 um reach, since a direction's flow groups stand close
  enough for one flow's gate to take another's spare.
- The three rows of these items are out of `signoff/pending`, and every
  project check of revision B passes on run 67.

Closed with release 5.0:

- A flop that loads a value for another domain or for an SRAM's pins, and
  every flop in front of it, resets on rst_sync_n or not at all, and the
  loads of held accesses and read data are gated by rst_sync_n (plan,
  section 3.1); the outputs that the interface specification drops at once
  still do. Design review R2-4 and the reset crossing entry of both sign-off
  configurations give the reason that now holds.
- The reset-cut run sweeps each reset in 50 ps steps from 8 ns before to 4
  ns after the edge that loads a register write, a ToD write, a profile
  write, a register read's completion and a ToD read, on the routed netlist
  with its delays at ss and ff. It fails on release 2.1's and release 4.0's
  layouts (627 and 608 timing violations at transfer registers at ss, torn
  profile entries and read words) and passes on runs 62 and 63 (every trial
  whole or not at all, no timing check at a transfer register or SRAM pin,
  at ss and ff); `make reset-cut-fails` sees it fail on three bad inputs.
- The block's sources take ECO 2's RTL change, and the block is laid out
  again as release 2.1's function: sign-off reads `SIGNOFF PASS` for it
  where release 2.1 stayed open on ECO 2's slew at ss.
- A core-reset check (`make reset-values`) holds 56 registers to their reset
  or kept values and kills the three mutants that sign-off's bench left
  alive after the change (FLOW_BASE's reset value, the PRNG state's reset, a
  table gate enable opened for a second slot).
- Every project check of the block passes on run 62, and every one of
  revision B's on run 63 but the spare check after a change (closed in
  release 5.1); the checks are listed under "Building and testing".

Open:

- No metal-only change was replayed on revision B's spares, so whether a
  change's router reaches them in the densest wiring is not shown; the
  routed wire over each group is measured with no bound.
- Revision B's trunk groups are cut from the branches in order along each
  area, so on run 67 the centre's southern trunk drives four branches over
  364 x 307 um, whose inputs read 0.476 ns of slew at ss (limit 0.5 ns), and
  the latest core_clk sink, an SRAM's clock pin, stands behind it. Splitting
  such groups (trial run 66) met the insertion target too but took the clock
  power to 19.871 mW, and was not kept.
- The reset-cut run rests on measured windows, not on a timing analysis of
  each path: its sweep covers the instants where run 33 and run 57 showed
  violations, at 50 ps steps, one phase between the clocks (two for the ToD
  read), one trial set per corner. It allows checks at registers that the
  reset clears anyway by an argued cause, and the simulator has no
  metastability, so a first-stage sample of the reset synchronizer's
  assertion is not modelled. No flow step checks that a domain's rst_sync_n
  flop sees an assertion before any cleared flop can disturb a flop in front
  of a transfer; the reset-cut run on the routed delays is the evidence.
- Sign-off's mutation run on the block's sources kills 28 of 30 mutants
  (17 of 20 control mutants, run 62): the bench, which the lock holds,
  leaves the parser's idle-gap mutant alive as before, and the mutants of
  FLOW_BASE's reset value, the PRNG state's reset and a table gate enable,
  which only the core-reset check kills. The ToD bridge's time-out counter
  without reset (mutant 98) is argued equivalent, since every access clears
  the counter as it starts it; no test tells the two apart at the ports.
- Releases 2.1 and 3.1, no longer built here, keep their open items at
  commit 96939aa: ECO 2's 22 pins over the slew limit at ss (inkster_pdv_eco2
  OPEN) and the spare check on the spares left after ECO 3; both rows stay
  in `signoff/pending`. Release 5.0's block carries ECO 2's function in a
  base layout with no pin over the limit.
- Groups with an enable that would repay a gate but are not gated: the
  per-frame words of the parsers, rewriters and delay generators and the
  configuration registers, about 9 mW by the plan's estimate, and the read
  registers over the SRAM pins (0.9 mW). Synthesis infers no gates in this
  block, so each would be a gate in the RTL.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the block's sources, synthesis, the floorplan and placement with
scan stitched and spare cells placed, the early sign-off on the placed
layout, equivalence of the placed netlist with the RTL, the floorplan and
scan check with its failures on a turned SRAM and on a clock gate's test
enable off scan_en or a synchronizer behind a gate, the scan shift
simulation through every chain, the four-state check, the clock controller
simulation with gated leaves and the proof of the time copies (each with its
failure on a broken input), the Gray tick spread on the placed block, the
wrap bench on the RTL with its failure on release 1.0's unsigned compare, the
core-reset check with its failure on three mutants, and for revision B the
sign-off command's lock, design, bench, coverage and mutant checks, its
synthesis, the term search, placement and the early sign-off. It ends with a
line `ci: N passed, N failed`.

    make signoff

rebuilds the block and revision B from the checkout to GDS side by side (at
8 threads each, at most two full sign-off runs at a time), builds their
hand-off views, and runs the full sign-off and the project's checks on each
routed layout: the clock report at ss and ff in every mode and the
clock-pin slew at tt (with its failures on a 1 ps skew and a 50 ps slew
limit), the insertion budget, the SRAM timing report, the scan shift,
four-state check, controller simulations with and without delays, the
proof, the floorplan check and the Gray spread on the routed layout, the
comparison of the hand-off constraints with the project's, the clock gates'
enable timing, the wrap bench on the RTL and the routed netlist, and the
reset-cut run, each with its failure case where it has one. For the block it
also compares the abstract's outline and pins with release 1.1's and runs
the spare check on its layout, where it must fail; for revision B the spare
checks on the layout, after a change of ECO 3's size and against the terms'
drivers (each with its failing input), the routed wire over the spare
groups, the clock power by level and the floorplan check's failure behind a
gate's leaf buffer. Both routed DEFs are compared with the hashes of runs
62 and 67 (`runs/routed_defs.sha256`, `runs/pdv4b_defs.sha256`). Each
step's log is in `build/signoff_steps/`, and the command ends with the two
sign-off verdicts and `signoff: N passed, N failed`. The stages can also be
run one by one: `make synth floorplan place cts route final gds handoff
clock-report picture-marked`, and for revision B with the prefix `pdv4b-`
(`make pdv4b-final pdv4b-handoff pdv4b-reset-cut pdv4b-picture-marked`).

The project needs the installed sign-off command, `signoff` (its
configurations are `signoff/inkster_pdv.toml` and
`signoff/inkster_pdv4b.toml`, which include the locked limits
`signoff/inkster_pdv.limits.toml` and `signoff/inkster_pdv4b.limits.toml`;
the configurations of ECO 2, the derivative and ECO 3 serve the earlier
releases at commit 96939aa), OpenROAD, KLayout, Verilator, SymbiYosys with
Z3, ImageMagick for the pictures, and the sky130A kit under `$PDK_ROOT`. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are listed in [tools/README.rst](tools/README.rst).

Build output goes to `build/`, which is never committed.

## Rebuild and CI

The release 5.1 candidate is commit d37d765. `make signoff` on a fresh clone
of it, with an empty HOME, rebuilt both layouts with routed DEFs
byte-identical to runs 62 and 67 and ran every step. It ended with
`signoff: 62 passed, 0 failed` in 1 h 23 min 20 s. The sign-off verdicts
were:

    SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS inkster_pdv4b: 31 passed; not applicable: frozen, levels, faults

Both configurations passed rebuilt (12 of 12, the views in `handoff/` and
`handoff/inkster_pdv4b/`) and record (19 of 19, against the figures of runs
62 and 67), and every project check passed on both layouts, the reset-cut
runs and revision B's spare check after a change among them.

CI (`bash .ci/run`, which runs `make ci`) on a fresh clone of d37d765 with
an empty HOME ended with `ci: 26 passed, 0 failed` in 37 min 40 s, beside
the release run on the same machine. Later commits change documents and one
comment in `pdv4b/settings`, after which `make pdv4b-final` rebuilt run 67's
routed DEF byte-identically (`make pdv4b-defs-equal`); CI on a fresh clone
of that commit, 6d66097, ended with `ci: 26 passed, 0 failed` in 30 min 37
s.

The rebuilds of earlier releases are given in the release notes.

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
  synchronizers' flops, and does not judge checks before reset. It gives the
  cause "exit" to every check between the fall of test_mode and the release
  of the resets, on the argument that every domain is held in reset there
  and a register without a reset is unknown until written (test protocol,
  section 9).
- The controller simulations drive a watched gate's enable by forcing its
  GATE pin, which holds the whole enable net for the window, and their bad
  inputs for the gated leaves act on the kit model's latch.
- The reset-cut run grants the "in reset" cause to a register of the domain
  being reset that loads for no other domain, from the assertion to three
  cycles after the release, by the specification's table of what each reset
  clears; its SRAM window takes the typical Liberty's setup and hold at both
  corners; an axi reset cutting a register read has no case of its own (it
  loads the same registers as the write case).
- The core-reset check applies the reset once, at one phase, with no bus
  access or rx frame in flight, and its failure on the table gate mutant
  relies on the allocator's slot order, which the specification leaves free.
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
- The bench sweeps only FLOW_MODE writes across a frame's draw in MODE 3
  (FLOW_BASE, FLOW_LENGTH and profile writes are not swept), and runs no
  change between MODE 2 and MODE 3 at FLOWS = 2.
- The block's spare groups stand on a grid through the free areas and the
  clusters by the delay generators' middle, so no spare lies within an x1
  gate's reach of the flow registers (the spare check fails on the block's
  layout, as `make spare-reach-release` requires); a metal-only change there
  would meet ECO 2's distances again.
- The derivative's bench cannot reach the wrap of the core time value at
  2^64 units; its release-order runs use carries at 2^32, 2^48 and 2^49. The
  order for a head that becomes eligible while 8 or fewer words of an earlier
  frame remain to be accepted on tx is left free by the specification and not
  checked.
- The derivative's placer spreads each table entry's registers over the whole
  table, so each gate's subtree reaches over the table.
- Revision B's term groups stand at the drivers that the term search finds in
  the synthesized netlist before placement; the route stage's repair buffers
  can add drivers of the same terms elsewhere, which the term check holds at
  each term's nearest driver. Its failing input moves every nor2_1 spare
  away, a coarser fault than a single group out of reach.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | the block's RTL, one module per file |
| `model/` | the reference model, as release 2.0 has it (the bench reads it with `eco/model.patch`) |
| `tb/` | the self-checking testbench (read with `eco/tb.patch`) and the SRAM simulation model |
| `tests/` | the scan shift, four-state, clock controller, reset-cut and core-reset checks, the proof of the time copies, and the wrap bench |
| `pdv4/` | the four-flow derivative: the script that builds its sources from the block's, its bench runs as a patch, its layout settings and make rules |
| `pdv4b/` | revision B of the derivative: the script and RTL patch that add DONE, its layout settings, make rules, the terms that a change reads, ECO 3's change by group and kind, and the make rules of its spare checks |
| `eco/` | ECO 2: the model and testbench patches that the block's bench reads, the design description of the patched copy, and the make rules and RTL patch of the metal-only change, which run at 96939aa |
| `eco3/` | ECO 3: the model and testbench patches that revision B's bench reads, and the make rules of the metal-only change, which run at 96939aa |
| `constraints/` | SDC for the func, shift and capture modes and for the flow |
| `flow/` | floorplan, pins of release 1.1, power grid, scan, placement, spare cells, tree, routing, the last slew repair, final and hand-off scripts with their settings, and the scripts of ECO 1, ECO 2 and ECO 3 |
| `scripts/` | SRAM run-time views, floorplan check, clock report and budget, SRAM timing, Gray-spread check, hand-off SDC and its comparison, abstract pin table, pin, Liberty and chain tables, GDS merge, picture marks, SDF, the ECOs' cone patch, path report, DEF splice and pin order, mask-layer comparison, clock power by level, term search, detour hold, net slews, spare tables, term groups, spare check by the terms' drivers and routed wire over the spare groups |
| `handoff/` | the hand-off views: the block's of release 5.0 (LEF, Liberty at ss and ff, SDC for each mode with both corners and with each corner), revision B's of release 5.1 in `handoff/inkster_pdv4b/`, and release 3.1's in `handoff/inkster_pdv4/` |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | plan, interface specification, design review, integration datasheet, test protocol, release notes |
| `runs/` | run table, run records and pictures |
| `tools/` | tool command lines, synthesis scripts and versions |

## Notes

The block is flat, so flat timing across a hierarchy does not apply. The
locked limits give a planned size of 76,000 cells, twice the specification's
38,000, and 83,200 for the derivative; nothing fails under those figures.
