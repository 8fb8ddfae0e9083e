#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# chain_lengths.py : expected scan chain lengths from the chain report
# ------------------------------------------------------------------------------

import re
import sys

CHAINS       = 8
CONTROL_BITS = 2

# Chain report
HEADER = re.compile(r"^chain\s+domain\s+flops\s+wire_um\s+head\s+tail$")
ROW    = re.compile(r"^(\d+)\s+(core|ts|axi)\s+(\d+)\s+(\d+)\s+(scan_in\[(\d+)\]|u_clk_(?:core|ts) ccb_out)\s+(\S+)$")
FOOTER = re.compile(r"^synchronizer first stages kept off chain ends: \d+$")

SCAN_CELL = re.compile(r"^\s*sky130_fd_sc_hd__sdf\w+\s")


def fail(message):
    print(f"chain_lengths: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    lines = [line.rstrip("\n") for line in open(path)]
    lines = [line for line in lines if line.strip()]
    if not lines or not HEADER.match(lines[0]):
        fail(f"{path}: no header line")
    if not FOOTER.match(lines[-1]):
        fail(f"{path}: no closing line on synchronizer first stages")

    chains = {}
    for line in lines[1:-1]:
        match = ROW.match(line)
        if not match:
            fail(f"{path}: line not understood: {line!r}")
        number = int(match.group(1))
        flops = int(match.group(3))
        head = match.group(5)
        if number in chains:
            fail(f"{path}: chain {number} listed twice")
        if match.group(6) is not None and int(match.group(6)) != number:
            fail(f"{path}: chain {number} starts at {head}")
        # A chain that starts at a clock controller shifts through its two
        # clock-control bits ahead of the stitched flip-flops.
        extra = 0 if head.startswith("scan_in") else CONTROL_BITS
        chains[number] = (flops, extra, head, match.group(7))

    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)} listed, not 0 to {CHAINS - 1}")
    return chains


def count_scan_cells(path):
    count = 0
    with open(path) as netlist:
        for line in netlist:
            if SCAN_CELL.match(line):
                count += 1
    return count


def main():
    if len(sys.argv) != 4:
        fail("usage: chain_lengths.py REPORT NETLIST OUTPUT")
    report, netlist, output = sys.argv[1:]

    # Every scan flip-flop must be on a chain
    chains = read_report(report)
    stitched = sum(flops for flops, _, _, _ in chains.values())
    cells = count_scan_cells(netlist)
    if stitched != cells:
        fail(f"the report stitches {stitched} flip-flops, the netlist has {cells} scan cells")

    with open(output, "w") as plusargs:
        for number in range(CHAINS):
            flops, extra, head, tail = chains[number]
            plusargs.write(f"+chain_length_{number}={flops + extra}\n")
            print(f"chain {number}: {flops} flip-flops + {extra} from {head}, ends at {tail}")
    print(f"{stitched} scan flip-flops in the netlist, all on the chains")


if __name__ == "__main__":
    main()
