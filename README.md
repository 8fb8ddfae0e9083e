# Inkster-PDV

Inkster-PDV is the packet delay variation emulator of a synchronization test
set's network ASIC. It sits between two 2.5GbE MACs and delays PTP traffic in
both directions the way a loaded network would: each direction parses PTP over
Ethernet, UDP/IPv4 and UDP/IPv6, maps frames to flows, holds them in a
three-SRAM buffer until a delay drawn from a recorded sequence or an
inverse-CDF table has passed, and rewrites the correctionField, the UDP
checksum and the FCS on the way out. It is one flat sky130hd block
(`inkster_pdv`) with eight 512x32 SRAMs, run at 78.125 MHz.

<img src="runs/images/eco1-09.png" width="320" alt="routed layout of ECO 1">

The picture shows the routed block of release 1.1: the two SRAM strips (buffer
AB and its profile east, BA west), the centre channel with the delay
generators, buffer writers, time base and registers, and the outer channels
with each edge's parser and rewriter. The cells that ECO 1 added are marked in
red, most of them beside the two delay generators.

## Status

**Release 1.1 (ECO 1).** ECO 1 makes the release compare hold across the wrap
of the core time value, 2^48 ns after a core reset, where release 1.0 released
some frames at once and stalled the flows of others for 78 hours, and adds a
read-only REVISION register that reads 1 (doc/interface.rst, sections 5.2 and
9.3). It is made on release 1.0's routed database, whose RTL, scripts and
layout stay as they were and which `make` still rebuilds. Its RTL, model and
testbench changes are patches in [eco/](eco), and `flow/eco1.tcl` brings the
changed logic into the routed database (doc/plan.rst, section 11). The ECO's
layout (run 09, [runs/09-eco1.rst](runs/09-eco1.rst)) passes the sign-off
command in full under its own configuration (`SIGNOFF PASS inkster_pdv_eco1:
31 passed`, every mode at ss, tt and ff), with release 1.0's pins, outline,
clock trees and cell places kept, and the project's own checks pass on it.
The release notes are in [doc/release_notes.rst](doc/release_notes.rst);
"Rebuild and CI" below gives the fresh-clone run that makes the release.

Release 1.0 is commit 4e9650e (run 08). Its RTL is frozen at commit d6ea7da
and the die outline at 2,028.16 x 1,937.20 um (doc/plan.rst, section 6.5).

The figures below come from run 09, the layout of ECO 1 built by commit
e407628 and recorded in commit 122b2c9, unless the table says otherwise.
Figures marked (est.) rest on the SRAM's typical-only timing view, used at
every corner with a 10% derate, or on its assumed 5 mW, and are estimates.

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput at line rate, both directions | at least 1000 permille | 1000 | 09, bench workload |
| Release latency, nothing ahead | at most 9 cycles | 9 | 09, bench workload |
| Applied delay error | at most 25 ns | 10 ns | 09, bench workload |
| Written correction error | at most 25 ns | 10 ns | 09, bench workload |
| Delay and correction across the wrap | at most 25 ns | 5.8 and 7.6 ns, order kept | 09, wrap bench on the routed netlist |
| Cells (FLOWS = 2) | about 38,000 | 38,336 after synthesis (38,165 in release 1.0) | 09 |
| Die area | at most 3,929,000 um2 | 3,928,951 um2 (2,028.16 x 1,937.20 um) | 09 |
| Utilization by the plan's definition | at most 48% | 47.1% (routed; regions at most 52.4%) | 09 |
| Setup, every mode and corner | no negative slack | +0.387 ns worst, func at ss (est.) | 09 |
| Setup through the ECO's new logic | no negative slack | +1.081 ns, func at ss (est.) | 09, `make eco-paths` |
| Hold, every mode and corner | no negative slack | +0.110 ns worst, shift at ff (est.) | 09 |
| SRAM-bound setup and hold, worst | no negative slack | 4.735 and 0.176 ns (est.) | 09, `make sram-timing` |
| Insertion delay at ss, core_clk and ts_clk | at most 3.5 ns | 3.350 and 2.172 ns | 09 |
| Skew at ss, core_clk and ts_clk | 0.6 and 0.5 ns | 0.488 and 0.101 ns | 09 |
| scan_clk port skew in shift | at most 1.2 ns | 0.335 ns | 09 |
| Clock pin slew at tt | at most 150 ps | 121.1 ps | 09 |
| Static IR drop, 5 mW per SRAM | at most 3% | 0.239% (est.) | 09 |
| Power, bench workload at tt | none | 148.1 mW (est.) | 09 |
| DRC, LVS, antennas | clean | clean | 09 |
| Gray tick spread at the synchronizers | at most 2.8 ns | 1.267 ns ss, 0.859 ns ff | 09 |
| Scan shift through every chain, routed netlist | all bits back | 8 chains, 21,849 bits | 09 |
| Controllers from shift through capture and back, routed delays | programmed pulses, none short | 32 captures at ss and ff, root and leaves | 09 |
| ECO: start cells moved and resized | none | 0 and 0 | 09, sign-off's frozen check |
| ECO: cells added and removed, nets rerouted | at most 1,600, 600 and 4,000 | 1,298, 561 and 3,116 | 09, sign-off's frozen check |
| ECO: abstract | equal to release 1.0's | byte for byte | 09, `make eco-handoff` |

The insertion delay has 0.150 ns of margin and the skew 0.112 ns. The plan
(section 7.3) gives the delay stage by stage and its physical floor, near
3.25 ns for the farthest sinks.

## Closed and open

Closed with run 09 (ECO 1, release 1.1):

- The release compare holds across the wrap. The wrap bench, which sets the
  core time value a few microseconds before the wrap, passes on the patched
  RTL, its synthesized netlist and the ECO's routed netlist, and fails on
  release 1.0's RTL and routed netlist in both ways, as recorded in run 09: a
  frame with a 3,000 ns delay left 2,986 ns early, and a flow stopped with 3
  frames unsent.
- REVISION reads 1, checked by the testbench's register run.
- ECO 1 as a script on release 1.0's routed database, with its own sign-off
  configuration (`signoff/inkster_pdv_eco1.toml`: same limits, [frozen]
  against release 1.0's routed DEF, the ECO's targets as goals).
- Hand-off views from the ECO's layout, committed in [handoff/](handoff); the
  LEF equals release 1.0's.
- The hand-off constraints give the block's port slacks at each corner alone,
  from a file for each corner (the pending row of release 1.0 is closed).
- Every failed timing check of the timed controller simulation has a cause,
  and one without a cause fails the run; none was a fault.

Closed earlier (run 08, release 1.0): clock-tree margin on sign-off's
extraction, the exception table, read registers on the routed layout, the
proof's broken compare, SRAM-bound figures, the timed controller simulation,
hand-off views and the integration documents (runs/08-closure.rst).

Open:

- The clock pin slew at tt is 121.1 ps against 113.5 ps in run 07 (limit
  150 ps), where the aim was to keep it. The SRAM clock pins hang on their
  leaves directly, two to a leaf beside 16 registers, and the ts_clk leaves
  came out about 5 ps slower. Counting an SRAM clock pin as four sinks in the
  leaf grouping took the core leaves down but left a ts_clk pin at about the
  same slew and the core_clk insertion delay at 3.407 ns, so it was not kept.
  ECO 1 leaves the trees as they were.
- The Gray tick spread is 7 ps wider at ss than on run 07's layout read with
  the same extraction (1.267 against 1.260 ns, bound 2.8 ns), where the aim
  was to keep it.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
synthesis, the floorplan and placement with scan stitched, the early sign-off
on the placed layout, equivalence of the placed netlist with the RTL, the
floorplan and scan check (and its failure on a turned SRAM), the scan shift
simulation through every chain, the four-state check, the clock controller
simulation and the proof of the time copies (each with its failure on a broken
input), and the Gray tick spread on the placed block. For ECO 1 it adds the
lock, design and bench checks of the patched copy (`make eco-bench`), the wrap
bench on the patched RTL, and its failure on release 1.0's RTL. It ends with a
line `ci: N passed, N failed`.

    make signoff

rebuilds the block from the checkout to GDS, builds the hand-off views, and
runs the full sign-off and the project's checks on the routed block: the clock
report at both corners in every mode (and its failure on a 1 ps limit), the
insertion budget, the SRAM timing report, the scan shift, four-state check,
controller simulations with and without delays, the proof, the floorplan check
and the Gray spread on the routed layout, and the comparison of the hand-off
constraints with the project's, each with its failure case where it has one.
It then makes ECO 1 on that routed database (`make eco-layout eco-gds`) and
runs the same sign-off and checks on the ECO's layout (`make eco-CHECK`), with
its paths, the wrap bench on its routed netlist and on release 1.0's RTL and
routed netlist. It ends with `signoff: N passed, N failed`. The stages can also be run one by
one: `make synth floorplan place cts route final gds handoff clock-report
picture`.

The project needs the installed sign-off command, `signoff` (its
configurations are `signoff/inkster_pdv.toml` for release 1.0's layout and
`signoff/inkster_pdv_eco1.toml` for ECO 1's, which include the locked limits
`signoff/inkster_pdv.limits.toml` and `signoff/inkster_pdv_eco1.limits.toml`), OpenROAD, KLayout, Verilator, SymbiYosys
with Z3, and the sky130A kit under `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in [tools/README.rst](tools/README.rst).

Build output goes to `build/`, which is never committed.

## Rebuild and CI

Release 1.1 is commit 122b2c9. `make signoff` on a fresh clone of it, with an
empty HOME and 8 threads, rebuilt release 1.0 from the RTL to GDS with a
routed DEF byte-identical to run 08's, made ECO 1 on it with a routed DEF
byte-identical to run 09's, built the hand-off views of both, and ran the
sign-off command and the project's checks on both layouts. It ended with
`signoff: 40 passed, 0 failed` in 78 min 32 s. The two sign-off verdicts were:

    SIGNOFF PASS inkster_pdv: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS inkster_pdv_eco1: 32 passed; not applicable: levels, faults

For ECO 1 the committed hand-off views equalled the fresh ones (rebuilt, 12
of 12), the [frozen] check and the ECO's goals passed, and the recorded
figures matched (record, 19 of 19). In the same run the wrap bench passed on
the ECO's routed netlist and failed in both ways on release 1.0's RTL and
routed netlist. Later commits change only the README and the release notes.

CI (`bash .ci/run`, which runs `make ci`) on a fresh clone of commit da5eaf6,
which adds only documents to the release, with an empty HOME ended with
`ci: 20 passed, 0 failed` in 9 min 42 s.

Release 1.0 is commit 4e9650e; its rebuild is given in the release notes.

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
- The failure case of the time-copy proof starts from a settled state whose
  reachability from reset is argued in the harness, not proven.
- The timed controller simulation grants the synchronizer cause by instance
  name (`*_sync.stage1`) and does not judge checks before reset.
- The wrap bench runs one scenario of 11 frames at the reset increments, with
  a single shift of the time, in the project's simulator only, so sign-off's
  gate-level runs and mutants do not use it. Its stall figure is a lower
  bound, and no run holds a frame at the head for 2^47 ns or more.
- ECO 1's list of changed registers comes from the RTL change; equivalence of
  the ECO's netlist with the patched netlist shows that it is complete.
- The SRAM has a typical timing view only; every figure marked (est.) rests
  on it.
- Sign-off's RTL check notes that 11 of 33,303 compare points
  (u_ab.u_buffer.rb_rdata and others) rest on 20,000 random cycles rather than
  a full proof, on both layouts.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | the block's RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `tests/` | the scan shift, four-state and clock controller checks, and the proof of the time copies |
| `eco/` | ECO 1: the RTL, model and testbench patches (the wrap bench among them), the changed registers, the make rules |
| `constraints/` | SDC for the func, shift and capture modes and for the flow |
| `flow/` | floorplan, power grid, scan, placement, tree, routing, final, hand-off and ECO scripts, with their settings |
| `scripts/` | SRAM run-time views, floorplan check, clock report and budget, SRAM timing, Gray-spread check, hand-off SDC and its comparison, pin, Liberty and chain tables, GDS merge, picture and its ECO marks, the ECO's cone patch and path report |
| `handoff/` | the committed hand-off views of release 1.1: LEF, Liberty at ss and ff, SDC for each mode, for both corners and each corner |
| `signoff/` | sign-off configurations of release 1.0 and ECO 1, locked limits, the ECO's removed cells |
| `doc/` | plan, interface specification, design review, integration datasheet, test protocol, release notes |
| `runs/` | run table and run records |
| `tools/` | tool command lines, synthesis scripts and versions |

## Notes

The block is flat, so flat timing across a hierarchy does not apply. The
locked limits give a planned size of 76,000 cells, twice the specification's
38,000; nothing fails under that figure.
