#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# break_chain.py : netlist copy with one scan connection broken
# ------------------------------------------------------------------------------

import re
import sys

SCAN_CELL = re.compile(r"^\s*(sky130_fd_sc_hd__sdf\w+)\s+(\S+)\s")
SCAN_PIN  = re.compile(r"\.SCD\(([^()]*)\)")


def fail(message):
    print(f"break_chain: {message}", file=sys.stderr)
    sys.exit(1)


def scan_pins(lines):
    found = []
    current = None
    for number, line in enumerate(lines):
        cell = SCAN_CELL.match(line)
        if cell:
            current = cell.group(2)
        if current is not None and SCAN_PIN.search(line):
            found.append((number, current))
            current = None
        if line.rstrip().endswith(");"):
            current = None
    return found


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("cut", "swap"):
        fail("usage: break_chain.py cut|swap NETLIST OUTPUT")
    mode, netlist, output = sys.argv[1:]

    lines = open(netlist).readlines()
    pins = scan_pins(lines)
    if len(pins) < 2:
        fail(f"{netlist}: {len(pins)} scan inputs found")
    # The middle scan flip-flop of the file, and the next one for a swap
    first_line, first_name = pins[len(pins) // 2]
    second_line, second_name = pins[len(pins) // 2 + 1]

    first_net = SCAN_PIN.search(lines[first_line]).group(1)
    second_net = SCAN_PIN.search(lines[second_line]).group(1)
    if mode == "cut":
        lines[first_line] = SCAN_PIN.sub(".SCD(1'b0)", lines[first_line], count=1)
        print(f"break_chain: scan input of {first_name} cut from {first_net.strip()} and tied low")
    else:
        if first_net == second_net:
            fail(f"{first_name} and {second_name} share their scan input")
        lines[first_line] = SCAN_PIN.sub(lambda _: f".SCD({second_net})", lines[first_line], count=1)
        lines[second_line] = SCAN_PIN.sub(lambda _: f".SCD({first_net})", lines[second_line], count=1)
        print(f"break_chain: scan inputs of {first_name} and {second_name} swapped")

    with open(output, "w") as copy:
        copy.writelines(lines)


if __name__ == "__main__":
    main()
