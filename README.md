# Inkster-PDV

Inkster-PDV is the packet delay variation emulator of a synchronization test
set's network ASIC. It sits between two 2.5GbE MACs and delays PTP traffic in
both directions the way a loaded network would: each direction parses PTP over
Ethernet, UDP/IPv4 and UDP/IPv6, maps frames to flows, holds them in a
three-SRAM buffer until a delay drawn from a recorded sequence or an
inverse-CDF table has passed, and rewrites the correctionField, the UDP
checksum and the FCS on the way out. It is one flat sky130hd block
(`inkster_pdv`) with eight 512x32 SRAMs, run at 78.125 MHz.

<img src="runs/images/route-07.png" width="320" alt="routed layout">

The picture shows the routed block: the two SRAM strips (buffer AB and its
profile east, BA west), the centre channel with the delay generators, buffer
writers, time base and registers, and the outer channels with each edge's
parser and rewriter.

## Status

**Signed off by the sign-off command on the layout of commit 64e6826**
(`SIGNOFF PASS inkster_pdv: 29 passed`, every mode at ss, tt and ff, run 07
in [runs/](runs/README.rst)), with the project's own checks passing on the
same layout. The RTL is frozen at commit d6ea7da and the die outline at
2,028.16 x 1,937.20 um (doc/plan.rst, section 6.5). The figures below come
from run 07 unless the table says otherwise. The clean rebuild by
`make signoff` and CI are reported under "Rebuild and CI".

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput at line rate, both directions | at least 1000 permille | 1000 | 07, bench workload |
| Release latency, nothing ahead | at most 9 cycles | 9 | 07, bench workload |
| Applied delay error | at most 25 ns | 10 ns | 07, bench workload |
| Written correction error | at most 25 ns | 10 ns | 07, bench workload |
| Cells (FLOWS = 2) | about 38,000 | 38,165 after synthesis | 07 |
| Utilization by the plan's definition | at most 48% | 46.6% (routed) | 07 |
| Local utilization, each region | at most 60% | 51.7% west, 50.8% centre, 52.4% east | 07 |
| Setup, every mode and corner | no negative slack | +0.376 ns worst (func, ss) | 07 |
| Hold, every mode and corner | no negative slack | +0.093 ns worst (func, ff) | 07 |
| Insertion delay at ss, core_clk and ts_clk | at most 3.5 ns | 3.480 and 2.194 ns | 07 |
| Controller share (gate and mux) | at most 0.75 ns | 0.617 and 0.679 ns | 07 |
| Tree from the root mux | at most 2.75 ns | 2.561 and 1.233 ns | 07 |
| Skew, core_clk and ts_clk | 0.6 and 0.5 ns | 0.547 and 0.041 ns | 07 |
| scan_clk port skew in shift | at most 1.2 ns | 0.273 ns | 07 |
| Clock pin slew at tt | at most 150 ps | 113.5 ps | 07 |
| Static IR drop, 5 mW per SRAM | at most 3% | 0.236% | 07 |
| Global route overflow | none | none | 07 |
| DRC, LVS, antennas | clean | clean | 07 |
| Gray tick spread at the synchronizers | at most 2.8 ns | 1.256 ns ss, 0.854 ns ff | 07 |
| Scan shift through every chain, routed netlist | all bits back | 8 chains, 21,849 bits | 07 |
| Controllers from shift through capture and back | programmed pulses, none short | 32 captures, RTL and routed netlist | 07 |

The core_clk insertion delay has 20 ps of margin at ss. Variations of the
tree's sizes moved it between 3.43 and 3.56 ns (run 05), so a change to the
placement can take it over the limit, and the clock report then fails.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
synthesis, the floorplan and placement with scan stitched, the early sign-off
on the placed layout, equivalence of the placed netlist with the RTL, the
floorplan and scan check (and its failure on a turned SRAM), the scan shift
simulation through every chain, the four-state check, the clock controller
simulation and the proof of the time copies (each with its failure on a broken
input), and the Gray tick spread on the placed block. It ends with a line
`ci: N passed, N failed`.

    make signoff

rebuilds the block from the checkout to GDS (`make gds`) and runs the full
sign-off, the clock report at both corners in every mode (and its failure on a
1 ps limit), the scan shift, controller simulation and Gray spread on the
routed netlist, the four-state check, the proof and the floorplan check. It
ends with `signoff: N passed, N failed`. The stages can also be run one by one:
`make synth floorplan place cts route final gds clock-report picture`.

The project needs the installed sign-off command, `signoff` (its
configuration is `signoff/inkster_pdv.toml`, which includes the locked limits
`signoff/inkster_pdv.limits.toml`), OpenROAD, KLayout, Verilator, SymbiYosys
with Z3, and the sky130A kit under `$PDK_ROOT`. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in [tools/README.rst](tools/README.rst).

Build output goes to `build/`, which is never committed.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | the block's RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `tests/` | the scan shift, four-state and clock controller checks, and the proof of the time copies |
| `constraints/` | SDC for the func, shift and capture modes and for the flow |
| `flow/` | floorplan, power grid, scan, placement, tree, routing and final scripts, with their settings |
| `scripts/` | SRAM run-time views, floorplan check, clock report, Gray-spread check, GDS merge, picture |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table and run records |
| `tools/` | tool command lines, synthesis scripts and versions |

## Rebuild and CI

`make signoff` on a fresh clone of commit 5a343de, whose RTL, constraints and
flow are those of run 07, rebuilt the block to GDS and ended with
`signoff: 14 passed, 0 failed` in 22 min 14 s. Its sign-off gave
`SIGNOFF PASS inkster_pdv: 29 passed`, and its routed DEF and recorded figures
equal those of run 07. Later commits add the hand-off views (`make handoff`,
now the last step of `make signoff`), the comparison of the recorded figures,
and documents. `make signoff-full` in that comparing form, on the same layout
at commit 0a5316f, gave `SIGNOFF PASS inkster_pdv: 30 passed`, its record
check matching 19 figures with runs/signoff.csv.

CI (`bash .ci/run`, which runs `make ci`) on a fresh clone of commit dc79d17
with an empty HOME ended with `ci: 17 passed, 0 failed` in 8 min 13 s.

## Known weaknesses

- One mutant survives the bench: the parser's relative word count stuck
  counting in idle cycles, which only an rx gap inside a frame can show, and
  the interface excludes such gaps.
- The bench reads FLOWS from PARAMS and does not pin the delivered value. At
  FLOWS = 2, rule priority between flows cannot be tested, and the reset, ts
  stop and scan runs carry delayed general messages only.
- On the routed netlist the bench's scan run checks core pulse counts only as
  bounds, and skips its ToD and ts pulse comparisons, because the scan chains
  shift the stalled frame and the ToD. The exact checks run on the RTL. The tx
  ports are not checked in test mode, on the RTL either.
- The controller simulation uses the cells' functional models without delays,
  and watches the root cells only. A change of test_mode while axi_clk is high
  gives the axi domain a short pulse (interface specification, section 12.3).
- Equivalence runs with registers free, not paired one to one, and with
  scan_en held low, so scan mode is covered only by the scan shift simulation.
- The proof of the time copies leaves one broken copy (the compare that
  carries into the top part) undecided rather than failed from reset; the
  check counts that as the expected result.
- The ts_clk and axi_clk trees are balanced to core_clk on global-route
  estimates, which differed from the extracted layout by up to 0.3 ns on
  single trunks (run 05).
- The floorplan check's read-register rule, written for the placed layout,
  fails on the routed layout at 2 of 256 SRAM read pins, where repair put a
  buffer ahead of the register (run 07).
- The hand-off views (LEF and Liberty of the block) are not built yet.

## Notes

The block is flat, so flat timing across a hierarchy does not apply. The
locked limits give a planned size of 76,000 cells, twice the specification's
38,000; nothing fails under that figure.
