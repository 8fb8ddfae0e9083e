#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bad_sdf.py : broken copies of the routed SDF
# ------------------------------------------------------------------------------

import re
import sys

# The select reaches the mux three core cycles (38.4 ns) after it leaves its
# register, and the launch pulse follows that register's edge by the same
# three cycles, so 40 ns more on the wire puts the switch inside that pulse.
SELECT_DELAY_NS = 40.0

# A setup limit of most of a core cycle at a register of the core controller,
# which its own sequencer breaks in every capture
SETUP_LIMIT_NS = 12.0

# The data of the second stage of the tick synchronizer of bit 0 moves one
# clock-to-output delay after the edge, so this limit leaves less than that
# delay of the 12.8 ns cycle and every move of the bit breaks it.
OUTSIDE_SETUP_LIMIT_NS = 12.7

SELECT_WIRE = re.compile(r"^(\s*\(INTERCONNECT \S+ u_clk_core\\\.u_mux\\\.u_cell\.S )(.*\))\)\s*$")
GATE_REGISTER = re.compile(r"^\s*\(INSTANCE u_clk_core\\\.gate_enable_q\S*\)\s*$")
TICK_REGISTER = re.compile(r"^\s*\(INSTANCE u_timebase\\\.g_tick_sync\\\[0\\\]\\\.u_sync\\\.q\S*\)\s*$")
MUX_CELL = re.compile(r"^(\s*\(INSTANCE )(u_clk_core\\\.u_mux\\\.u_cell)(\)\s*)$")
SETUP = re.compile(r"^(\s*\(SETUP \([a-z]+ D\) \(posedge CLK\) ).*$")
TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")


def later(match):
    values = [f"{float(value) + SELECT_DELAY_NS:.4f}" if value else "" for value in match.groups()]
    return "(" + ":".join(values) + ")"


# slow_select: the core mux select 40 ns late
def slow_select(lines):
    found = [number for number, line in enumerate(lines) if SELECT_WIRE.match(line)]
    if len(found) != 1:
        return []
    number = found[0]
    head, delays = SELECT_WIRE.match(lines[number]).groups()
    lines[number] = head + TRIPLE.sub(later, delays) + ")\n"
    return [number]


# Setup limits of D near a cycle at the register that the pattern names
def tighten(lines, register, limit_ns):
    changed = []
    inside = False
    for number, line in enumerate(lines):
        if register.match(line):
            inside = True
        elif line.strip().startswith("(INSTANCE"):
            inside = False
        elif inside and SETUP.match(line):
            limit = f"({limit_ns:.4f}::{limit_ns:.4f})"
            lines[number] = SETUP.match(line).group(1) + limit + ")\n"
            changed.append(number)
    return changed


# tight_setup: setup limits of the core gate enable register near a cycle
def tight_setup(lines):
    return tighten(lines, GATE_REGISTER, SETUP_LIMIT_NS)


# tight_outside: setup limits of a core register outside the controllers
def tight_outside(lines):
    return tighten(lines, TICK_REGISTER, OUTSIDE_SETUP_LIMIT_NS)


# lost_cell: the core mux under a name that the netlist lacks
def lost_cell(lines):
    found = [number for number, line in enumerate(lines) if MUX_CELL.match(line)]
    for number in found:
        head, name, tail = MUX_CELL.match(lines[number]).groups()
        lines[number] = head + name + "_lost" + tail
    return found


MUTANTS = {
    "slow_select": slow_select,
    "tight_setup": tight_setup,
    "tight_outside": tight_outside,
    "lost_cell": lost_cell,
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: bad_sdf.py {{{'|'.join(MUTANTS)}}} SDF COPY")
    mode, source, copy = sys.argv[1:]

    with open(source) as handle:
        lines = handle.readlines()
    changed = MUTANTS[mode](lines)
    if not changed:
        sys.exit(f"bad_sdf.py: {mode}: the lines to change are not found in {source}")

    with open(copy, "w") as handle:
        handle.writelines(lines)
    for number in changed:
        print(f"bad_sdf.py: {mode}: line {number + 1}: {lines[number].strip()}")


if __name__ == "__main__":
    main()
