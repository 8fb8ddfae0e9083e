# Inkster-PDV

Inkster-PDV is the packet delay variation emulator of a synchronization test
set's network ASIC. It sits between two 2.5GbE MACs and delays PTP traffic in
both directions the way a loaded network would: each direction parses PTP over
Ethernet, UDP/IPv4 and UDP/IPv6, maps frames to flows, holds them in a
three-SRAM buffer until a delay drawn from a recorded sequence or an
inverse-CDF table has passed, and rewrites the correctionField, the UDP
checksum and the FCS on the way out. It is one flat sky130hd block
(`inkster_pdv`) with eight 512x32 SRAMs, run at 78.125 MHz.

<img src="runs/images/release-2.0.png" width="320" alt="routed layout of release 2.0">

The picture shows the routed block of release 2.0: the two SRAM strips
(buffer AB and its profile east, BA west), the centre channel with the delay
generators, buffer writers, time base and registers, and the outer channels
with each edge's parser and rewriter. The clock gates and spare cells are
marked in red: the gates of the target tables down the centre, the two spare
clusters beside the delay generators, and the spare groups through every free
area.

## Status

**Release 2.0 (clock gating).** Release 2.0 is a new base-layer release of
the same block, in release 1.1's outline and with its pins, so that the
chip's floorplan stands. What is seen at the ports and registers is release
1.1's, and REVISION still reads 1. It rolls ECO 1 into the RTL, gates the
clocks of every SRAM port and of the delay generators' target tables and head
targets with 68 latch-based gates (scan_en as their test enable), and carries
726 spare cells for the next metal-only change. Power at the bench workload
falls from 148.2 mW (run 10, release 1.1's RTL and settings) to 111.3 mW,
under the goal of 125 mW (doc/plan.rst, sections 12 and 13). Release 2.0
is commit e32bfc2, whose layout is run 31 (runs/29-release-2.0.rst); `make
signoff` on a fresh clone of it gave `SIGNOFF PASS` and passed every project
check ("Rebuild and CI" below). The release
notes are in [doc/release_notes.rst](doc/release_notes.rst).

Release 1.1 is commit 122b2c9 (ECO 1 on release 1.0's layout, run 09) and
release 1.0 is commit 4e9650e (run 08); their rebuilds are given in the
release notes. The die outline is 2,028.16 x 1,937.20 um (doc/plan.rst,
section 6.5).

The figures below come from run 31, built by commit f1f643c, unless the table
says otherwise. Figures marked (est.) rest on the SRAM's typical-only timing
view, used at every corner with a 10% derate, or on its assumed 5 mW, and
are estimates.

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput at line rate, both directions | at least 1000 permille | 1000 | 31, bench workload |
| Release latency, nothing ahead | at most 9 cycles | 9 | 31, bench workload |
| Applied delay error | at most 25 ns | 10 ns | 31, bench workload |
| Written correction error | at most 25 ns | 10 ns | 31, bench workload |
| Delay and correction across the wrap | at most 25 ns | 5.8 and 7.6 ns, order kept | 31, wrap bench on the routed netlist |
| Power, bench workload at tt | at most 125 mW (goal of release 2.0) | 111.3 mW (est.), 148.2 mW in run 10 | 31 |
| Cells (FLOWS = 2) | about 38,000 | 34,823 after synthesis (38,336 in run 10) | 31 |
| Die area | at most 3,929,000 um2 | 3,928,951 um2 (2,028.16 x 1,937.20 um) | 31 |
| Outline and pins | equal to release 1.1's | equal (`make lef-compare`) | 31 |
| Utilization by the plan's definition, spares included | at most 48% | 46.1% (routed; regions at most 51.6%) | 31 |
| Setup, every mode and corner | no negative slack | +0.384 ns worst, func at ss (est.) | 31 |
| Hold, every mode and corner | no negative slack | +0.092 ns worst, shift at ff (est.) | 31 |
| Clock gates' enables, setup and hold, func and capture | no negative slack | +5.283 ns at ss, +0.311 ns at ff (est.) | 31, `make gate-timing` |
| SRAM-bound setup and hold, worst | no negative slack | 4.589 and 0.178 ns (est.) | 31, `make sram-timing` |
| Insertion delay at ss, core_clk and ts_clk | at most 3.5 ns | 3.262 and 2.269 ns | 31 |
| Skew at ss, core_clk and ts_clk | 0.6 and 0.5 ns | 0.496 and 0.059 ns | 31 |
| Clock pin slew at tt, every pin of the tree, gates included | at most 150 ps | 146 ps | 31, `make clock-report` |
| Static IR drop, 5 mW per SRAM | at most 3% | 0.206% (est.) | 31 |
| DRC, LVS, antennas | clean | clean | 31 |
| Gray tick spread at the synchronizers | at most 2.8 ns | 1.446 ns ss, 0.921 ns ff | 31 |
| Scan shift through every chain, routed netlist | all bits back | 8 chains, 21,849 bits | 31 |
| Controllers from shift through capture and back, routed delays | programmed pulses, none short | 32 captures at ss and ff, roots, leaves and gated leaves | 31 |

The before-and-after table of the clock gating is in
[runs/29-release-2.0.rst](runs/29-release-2.0.rst). The insertion delay has
0.238 ns of margin and the skew 0.104 ns; the plan (section 7.3) gives the
delay stage by stage.

## Closed and open

Closed with run 31 (release 2.0):

- ECO 1 is in the RTL, the model and the testbench, which equal the locked
  files; ECO 1's patches, make rules and configuration are retired, and the
  wrap bench runs on the RTL (and fails on a copy with release 1.0's unsigned
  compare) and on the routed netlist.
- Clock gating by plan, section 12: the gated groups carry about 80% of the
  saving of all enable groups (about 40 mW expected, 36.9 mW measured
  against run 10); 3,328 of the 10,937 registers (30.4%) and all 16 SRAM
  ports stand behind a gate.
- The gating plan was reviewed before the layout work (doc/design_review.rst,
  section 5, findings G-1 to G-7), with a test or run for each finding.
- Spare cells by plan, section 13: a compare-sized cluster beside each delay
  generator and 38 groups through every free area, 726 spares and 66 tie
  cells (792 cells, 4,197 um2).
- The outline and pins equal release 1.1's; 274 of the 303 pins have new
  antenna figures (release notes, section 1.1).
- CI's floorplan and scan check holds every gate's test enable on scan_en and
  keeps synchronizer and controller flops off gated clocks, each seen to fail
  on a bad input; the clock report holds every clock pin of the tree to 150
  ps at tt, seen to fail on a 50 ps limit.
- Hand-off views from run 31, compared by sign-off's [[rebuilt]] entries
  (LEF, both Liberty views, nine SDC files).

Closed earlier: release 1.1 (ECO 1, run 09) and release 1.0 (run 08); see
the release notes.

Open:

- Groups with an enable that would repay a gate but are not gated in release
  2.0: the per-frame words of the parsers, rewriters and delay generators and
  the configuration registers, about 9 mW by the plan's estimate, and the read
  registers over the SRAM pins (0.9 mW), whose gates made a read register the
  tree's latest sink in run 12. Synthesis infers no gates in this block, so
  each would be a gate in the RTL.
- The core_clk tree's share of the power did not fall (23.5 mW in run 10,
  23.9 mW in run 31): the leaf level behind the gates saves, but the gate
  copies and the larger center tree take it back (runs/29-release-2.0.rst).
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
1.0's unsigned compare. It ends with a line `ci: N passed, N failed`.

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
failure case where it has one. It ends with `signoff: N passed, N failed`.
`make gate-timing` (and `gate-timing-fails`) reads the enable setup and hold
at every clock gate; it came after the release commit and is not among the
steps of `make signoff`.
The stages can also be run one by one: `make synth floorplan place cts route
final gds handoff clock-report picture-marked`.

The project needs the installed sign-off command, `signoff` (its configuration
is `signoff/inkster_pdv.toml`, which includes the locked limits
`signoff/inkster_pdv.limits.toml`), OpenROAD, KLayout, Verilator, SymbiYosys
with Z3, ImageMagick for the pictures, and the sky130A kit under `$PDK_ROOT`.
The synthesis, layout, simulation and equivalence tools, their versions and
the step each one runs are listed in [tools/README.rst](tools/README.rst).

Build output goes to `build/`, which is never committed.

## Rebuild and CI

Release 2.0 is commit e32bfc2. `make signoff` on a fresh clone of it, with an
empty HOME and 8 threads, rebuilt the block from the RTL to GDS with a routed
DEF byte-identical to run 31's, built the hand-off views, and ran the sign-off
command and the project's checks on the routed block. It ended with
`signoff: 27 passed, 0 failed` in 45 min 17 s. The sign-off verdict was:

    SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults

The committed hand-off views equalled the fresh ones (rebuilt, 12 of 12), the
goals passed with power at 111.33 mW (at most 125), and the recorded figures
matched (record, 19 of 19). In the same run the abstract's outline and pins
equalled release 1.1's, the wrap bench passed on the RTL and the routed
netlist and failed on the unsigned compare, and the controller simulations
passed with their gated leaves at ss and ff. CI (`bash .ci/run`, which runs
`make ci`) on a fresh clone of e32bfc2 with an empty HOME ended with `ci: 20
passed, 0 failed` in 9 min 31 s. Later commits change only documents, comments, the
tools README and the `gate-timing` target, which is not a step of `make
signoff`.

Release 1.1 is commit 122b2c9 and release 1.0 is commit 4e9650e; their
rebuilds are given in the release notes.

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

## Contents

| Folder | Content |
|---|---|
| `rtl/` | the block's RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `tests/` | the scan shift, four-state and clock controller checks, the proof of the time copies, and the wrap bench |
| `eco/` | the release compare alone, the basis of the spare cells, and its make rule |
| `constraints/` | SDC for the func, shift and capture modes and for the flow |
| `flow/` | floorplan, pins of release 1.1, power grid, scan, placement, spare cells, tree, routing, final, hand-off and ECO scripts, with their settings |
| `scripts/` | SRAM run-time views, floorplan check, clock report and budget, SRAM timing, Gray-spread check, hand-off SDC and its comparison, abstract pin table, pin, Liberty and chain tables, GDS merge, picture marks, the ECO's cone patch and path report |
| `handoff/` | the committed hand-off views of release 2.0: LEF, Liberty at ss and ff, SDC for each mode, for both corners and each corner |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | plan, interface specification, design review, integration datasheet, test protocol, release notes |
| `runs/` | run table, run records and pictures |
| `tools/` | tool command lines, synthesis scripts and versions |

## Notes

The block is flat, so flat timing across a hierarchy does not apply. The
locked limits give a planned size of 76,000 cells, twice the specification's
38,000; nothing fails under that figure.
