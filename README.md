# Inkster-PDV

Inkster-PDV is the packet delay variation emulator of a synchronization test
set's network ASIC. It sits between two 2.5GbE MACs and delays PTP traffic in
both directions the way a loaded network would: each direction parses PTP over
Ethernet, UDP/IPv4 and UDP/IPv6, maps frames to flows, holds them in a
three-SRAM buffer until a delay drawn from a recorded sequence or an
inverse-CDF table has passed, and rewrites the correctionField, the UDP
checksum and the FCS on the way out. It is one flat sky130hd block
(`inkster_pdv`) with eight 512x32 SRAMs, run at 78.125 MHz.

<img src="runs/images/place-04.png" width="320" alt="placed layout">

The picture shows the placed block: the two SRAM strips (buffer AB and its
profile east, BA west), the centre channel with the delay generators, buffer
writers, time base and registers, and the outer channels with each edge's
parser and rewriter.

## Status

**Not signed off.** The trial netlist is complete: specification, reference
model, the whole RTL, a passing self-checking testbench, constraints for all
three modes, and the flow through placement on the designed floorplan, all run
by CI. Clock trees, routing and GDS run end to end but are not clean, and the
full sign-off has not been run. The figures below come from commit
f268983 (run 04 in [runs/](runs/README.rst)) unless the table says
otherwise. CI on the later commit a991738, whose RTL and flow scripts are the
same, passed all 13 steps in 9 min 1 s on a fresh clone.

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput at line rate, both directions | at least 1000 permille | 1000 | bench, workload |
| Release latency, nothing ahead | at most 9 cycles | 9 | bench, workload |
| Applied delay error | at most 25 ns | 10 ns | bench, workload |
| Written correction error | at most 25 ns | 10 ns | bench, workload |
| Cells (FLOWS = 2, nearest 38,000) | about 38,000 | 36,867 after synthesis | 01 |
| Utilization by the plan's definition | at most 48% | 46.7% (placed) | 04 |
| Local utilization, each region | at most 60% | 52.1% west, 49.0% centre, 53.9% east (placed) | 04 |
| core_clk setup, placed, ideal clocks | WNS at least -0.64 ns | +0.386 ns | 04 |
| ts_clk setup, placed, ideal clocks | WNS at least -0.50 ns | +1.838 ns | 04 |
| axi_clk setup, placed, ideal clocks | WNS at least -1.28 ns | +7.717 ns | 04 |
| SRAM read net load | at most 27.6 fF | 5.3 fF worst (placed) | 04 |
| Insertion delay, core_clk and ts_clk | at most 3.5 ns | 6.01 and 2.26 ns (trial route) | 03 |
| Skew, core_clk and ts_clk | 0.6 and 0.5 ns | 0.54 and 0.32 ns (trial route) | 03 |
| Setup and hold, every mode and corner | no negative slack | open: shift hold -2.81 ns (trial route) | 03 |
| Global route overflow | none | open: 27,461 tracks (trial route) | 03 |
| DRC, LVS, antennas, IR drop | clean, 3% drop | not run | |

Closed in the trial netlist: the specification and review table, the RTL of
every unit at full size, the bench (12 runs, coverage and mutants passing, one survivor), the
constraints and their early sign-off, equivalence of the placed netlist with
the RTL, the scan shift and four-state checks, the floorplan check, and placed
timing within 5% of every period.

Open: routing overflow in two read channels of the SRAM strips, core_clk
insertion delay, the shift-mode hold and port skew, antenna and router
violations, DRC, LVS, IR drop, the full sign-off and RTL freeze. Run 03 gives
their causes and the next steps.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
synthesis, the floorplan and placement with scan stitched, the early sign-off
on the placed layout, equivalence of the placed netlist with the RTL, the
floorplan and scan check (and its failure on a turned SRAM), the scan shift
simulation through every chain and the four-state check (each with its failure
on a broken input). It ends with a line `ci: N passed, N failed`. The later
stages are `make cts route final gds clock-report picture`.

The project needs the installed sign-off command, `signoff` (its
configuration is `signoff/inkster_pdv.toml`, which includes the locked limits
`signoff/inkster_pdv.limits.toml`), OpenROAD, KLayout, Verilator and the
sky130A kit under `$PDK_ROOT`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

Build output goes to `build/`, which is never committed.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | the block's RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `tests/` | the scan shift and four-state checks |
| `constraints/` | SDC for the func, shift and capture modes and for the flow |
| `flow/` | floorplan, power grid, scan, placement, tree, routing and final scripts, with their settings |
| `scripts/` | SRAM run-time views, floorplan check, clock report, Gray-spread check, GDS merge, picture |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table and run records |
| `tools/` | tool command lines, synthesis scripts and versions |

## Known weaknesses

- One mutant survives the bench: the parser's relative word count stuck
  counting in idle cycles, which only an rx gap inside a frame can show, and
  the interface excludes such gaps. The other four of run 04 are caught by
  later checks (30 of 30 in the general draw, 19 of 20 caught or proved in the
  control draw).
- The bench reads FLOWS from PARAMS and does not pin the delivered value. At
  FLOWS = 2, rule priority between flows cannot be tested, and the reset, ts
  stop and scan runs carry delayed general messages only.
- The scan run checks pulse counts at the ports, not pulse widths. The slow axi
  capture pulse of the test protocol is not simulated.
- Equivalence runs with registers free, not paired one to one, and with
  scan_en held low, so scan mode is covered only by the scan shift simulation.
- The Gray tick spread (limit 2.8 ns, `make gray-skew`) has been measured only
  on the placed block with ideal clocks: 1.127 ns at ss and 0.807 ns at ff on
  commit f268983. Its failure on a first stage moved 1.89 mm away (3.633 ns)
  was shown by hand and is not a make target.

## Notes

The block is flat, so flat timing across a hierarchy does not apply. The
locked limits give a planned size of 76,000 cells, twice the specification's
38,000; nothing fails under that figure.
