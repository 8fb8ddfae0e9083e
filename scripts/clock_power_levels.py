#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_power_levels.py : clock tree power by level, from sign-off's instances
# ------------------------------------------------------------------------------
#
# python3 scripts/clock_power_levels.py DEF INSTANCES_TSV [REPORT_JSON]
#
# A cell's switching power is that of the net it drives, clock pin loads
# included. The internal power of the register and SRAM clock pins belongs to
# the sinks themselves (sign-off's sequential and macro groups) and is listed
# apart, for the whole sink cell.

import json
import math
import re
import sys
from collections import Counter, defaultdict

CLOCK_PORTS = ["core_clk", "ts_clk", "axi_clk", "scan_clk"]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}
PASSING     = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|mux2|dlclkp|sdlclkp|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
CLOCK_GATE  = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
STANDARD    = re.compile(r"sky130_fd_sc_hd__")

# core_clk levels by instance name, in order (gates by their cell)
LEVELS = [
    ("controller",         None),
    ("root drivers",       re.compile(r"^core_(root|side|gate)_driver_")),
    ("roots",              re.compile(r"^core_root_")),
    ("gate roots",         re.compile(r"^core_gate_root_")),
    ("trunk delay cells",  re.compile(r"^core_trunk_.*_balance_")),
    ("trunks",             re.compile(r"^core_trunk_")),
    ("gate trunks",        re.compile(r"^core_gate_trunk_")),
    ("branch delay cells", re.compile(r"^core_branch_.*_trim")),
    ("branches",           re.compile(r"^core_branch_")),
    ("leaf buffers",       re.compile(r"^core_leaf_")),
    ("register gates",     None),
    ("gate buffers",       re.compile(r"^core_gate_buffer_")),
    ("gated leaf buffers", re.compile(r"^core_gate_leaf_")),
    ("SRAM port gates",    None),
]
TREE_CELL = re.compile(r"^core_(root|side|trunk|branch|leaf|gate)_")
AREA = re.compile(r"^core_(?:root|trunk|branch|leaf)_((?:west|east)_(?:outer|channel\d+)|centre)_")


def fail(message):
    print(f"clock_power_levels: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# ==============================================================================
# Routed DEF
# ==============================================================================

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE_WORDS = {"TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "RECT"}


def route_length(statement, net, scale):
    # Manhattan length of the wire segments, vias and patches left out
    length = 0
    for part in re.split(r"\+\s+ROUTED\b|\bNEW\b", statement)[1:]:
        part = re.split(r"\s\+\s", part)[0].replace(";", "")
        if not part.split():
            fail(f"net {net}: empty route segment")
        rest = POINT.sub(" ", re.sub(r"RECT\s*\([^)]*\)", " ", part)).split()[1:]
        if any(word not in ROUTE_WORDS and not re.fullmatch(r"\w+", word) for word in rest):
            fail(f"net {net}: route not understood: {part.strip()[:80]}")
        points = []
        for x, y in POINT.findall(re.sub(r"RECT\s*\([^)]*\)", " ", part)):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        if None in (points[0] if points else (0, 0)):
            fail(f"net {net}: route starts with '*'")
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length += abs(x1 - x0) + abs(y1 - y0)
    return length / scale


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    nets = {}
    lengths = {}
    scale = None
    section = None
    finished = set()
    statement = []
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = int(text.split()[3])
            elif text.startswith("COMPONENTS ") or text.startswith("NETS "):
                section = text.split()[0]
                statement = []
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                if statement:
                    fail(f"{path}:{number}: statement not closed before {text}")
                finished.add(section)
                section = None
            elif section and text:
                if not statement and not text.startswith("- "):
                    fail(f"{path}:{number}: line not understood: {text[:80]}")
                statement.append(text)
                if not text.endswith(";"):
                    continue
                whole = " ".join(statement)
                statement = []
                words = whole.split()
                if section == "COMPONENTS":
                    if len(words) < 4:
                        fail(f"{path}:{number}: component not understood: {whole[:80]}")
                    cells[plain(words[1])] = words[2]
                else:
                    name = plain(words[1])
                    head = re.split(r"\s\+\s", whole)[0]
                    pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    nets[name] = [(inst, pin) for inst, pin in pins if pin not in SUPPLY_PINS]
                    lengths[name] = route_length(whole, name, scale) if "ROUTED" in whole else 0.0
    if scale is None or finished != {"COMPONENTS", "NETS"}:
        fail(f"{path}: units, components or nets missing or cut short")
    return cells, nets, lengths


# ==============================================================================
# Sign-off's power of each instance
# ==============================================================================

def read_power(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    power = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: power not a number: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: parts do not add up to the total")
            power[fields[0]] = (fields[1], internal, switching, leakage)
    if not power:
        fail(f"{path}: no instances")
    return power


# ==============================================================================
# Trees
# ==============================================================================

def walk_trees(cells, nets):
    driven = defaultdict(list)
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if pin in OUTPUT_PINS and inst in cells:
                driven[inst].append(net)

    def passes(inst, pin):
        cell = cells.get(inst, "")
        if not PASSING.match(cell):
            return False
        if "mux2" in cell:
            return pin in ("A0", "A1")
        if "clkp" in cell:
            return pin == "CLK"
        return pin == "A"

    # cell to (clock, parent), and sinks as (inst, pin, driver)
    tree = {}
    sinks = defaultdict(list)
    for port in CLOCK_PORTS:
        start = net_of.get(("PIN", port))
        if start is None:
            fail(f"clock port {port} is on no net")
        stack = [(start, None)]
        while stack:
            net, parent = stack.pop()
            for inst, pin in nets[net]:
                if inst == "PIN" or pin in OUTPUT_PINS:
                    continue
                if passes(inst, pin):
                    if inst not in tree:
                        tree[inst] = (port, parent)
                        stack.extend((output, inst) for output in driven[inst])
                else:
                    sinks[port].append((inst, pin, parent))
    return tree, sinks, driven


def core_level(inst, cell, tree, driven, nets, cells):
    if CLOCK_GATE.match(cell):
        loads = [load for net in driven[inst] for load, pin in nets[net] if pin not in OUTPUT_PINS]
        return "SRAM port gates" if any(not STANDARD.match(cells.get(load, "")) for load in loads) else "register gates"
    for level, pattern in LEVELS:
        if pattern and pattern.search(inst):
            return level
    parent = tree[inst][1]
    while parent is not None:
        if TREE_CELL.match(parent) or CLOCK_GATE.match(cells[parent]):
            fail(f"{inst} ({cell}) stands below {parent} in the core_clk tree and has no level")
        parent = tree[parent][1]
    return "controller"


def core_area(inst, tree):
    while inst is not None:
        match = AREA.match(inst)
        if match:
            area = match.group(1)
            return "channels" if "channel" in area else area
        inst = tree[inst][1]
    return "-"


# ==============================================================================
# Report
# ==============================================================================

def rule(title):
    print("=" * 110)
    print(title)
    print("=" * 110)


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: clock_power_levels.py DEF INSTANCES_TSV [REPORT_JSON]")
    cells, nets, lengths = read_def(sys.argv[1])
    power = read_power(sys.argv[2])
    tree, sinks, driven = walk_trees(cells, nets)

    missing = [inst for inst in tree if inst not in power]
    if missing:
        fail(f"{len(missing)} clock cells have no power, first {missing[0]}")

    # per level of core_clk
    rows = {level: Counter() for level, pattern in LEVELS}
    types = {level: Counter() for level, pattern in LEVELS}
    areas = defaultdict(Counter)
    clocks = defaultdict(Counter)
    for inst, (clock, parent) in tree.items():
        cell, internal, switching, leakage = power[inst]
        clocks[clock]["cells"] += 1
        clocks[clock]["internal"] += internal
        clocks[clock]["switching"] += switching
        clocks[clock]["leakage"] += leakage
        if clock != "core_clk":
            continue
        level = core_level(inst, cells[inst], tree, driven, nets, cells)
        row = rows[level]
        row["cells"] += 1
        row["internal"] += internal
        row["switching"] += switching
        row["leakage"] += leakage
        for net in driven[inst]:
            row["wire"] += lengths[net]
            for load, pin in nets[net]:
                if pin in OUTPUT_PINS or load == "PIN":
                    continue
                if load in tree:
                    row["loads"] += 1
                elif cells.get(load, "").endswith(("diode_2", "diode_1")):
                    row["diodes"] += 1
                else:
                    row["sinks"] += 1
        types[level][cells[inst].replace("sky130_fd_sc_hd__", "")] += 1
        area = core_area(inst, tree) if level not in ("controller", "root drivers") else "root"
        areas[area][level] += 1
        areas[area]["power"] += internal + switching + leakage
        areas[area][level + " power"] += internal + switching + leakage

    for level in ("root drivers", "roots", "trunks", "branches", "leaf buffers"):
        if rows[level]["cells"] == 0:
            fail(f"no core_clk {level} found by name in {sys.argv[1]}")

    rule("core_clk tree by level (power in mW, tt, sign-off's activity)")
    print(f"{'level':<20}{'cells':>6}{'loads':>7}{'sinks':>7}{'wire um':>10}{'internal':>10}{'switching':>11}"
          f"{'leakage':>9}{'total':>9}{'uW/cell':>9}{'uW/sink':>9}  cells")
    total = Counter()
    for level, pattern in LEVELS:
        row = rows[level]
        summed = row["internal"] + row["switching"] + row["leakage"]
        per_cell = f"{summed * 1e6 / row['cells']:9.2f}" if row["cells"] else f"{'-':>9}"
        per_sink = f"{summed * 1e6 / row['sinks']:9.2f}" if row["sinks"] else f"{'-':>9}"
        kinds = ", ".join(f"{count} {kind}" for kind, count in types[level].most_common())
        print(f"{level:<20}{row['cells']:6d}{row['loads']:7d}{row['sinks']:7d}{row['wire']:10.0f}"
              f"{row['internal'] * 1e3:10.3f}{row['switching'] * 1e3:11.3f}{row['leakage'] * 1e3:9.4f}"
              f"{summed * 1e3:9.3f}{per_cell}{per_sink}  {kinds}")
        total.update(row)
    summed = total["internal"] + total["switching"] + total["leakage"]
    print(f"{'core_clk tree':<20}{total['cells']:6d}{total['loads']:7d}{total['sinks']:7d}{total['wire']:10.0f}"
          f"{total['internal'] * 1e3:10.3f}{total['switching'] * 1e3:11.3f}{total['leakage'] * 1e3:9.4f}"
          f"{summed * 1e3:9.3f}")
    if total["diodes"]:
        print(f"antenna diodes on the tree's nets, not counted as sinks: {total['diodes']}")

    # sinks by the level that drives them
    rule("core_clk sinks by driving level (register cells whole, sign-off's sequential group, mW)")
    by_driver = defaultdict(Counter)
    for inst, pin, parent in sinks["core_clk"]:
        cell = cells.get(inst, "")
        if cell.endswith(("diode_2", "diode_1")):
            continue
        if inst not in power:
            fail(f"sink {inst} has no power")
        level = core_level(parent, cells[parent], tree, driven, nets, cells) if parent else "controller"
        entry = by_driver[level]
        if not STANDARD.match(cell):
            entry["sram pins"] += 1
            continue
        entry["registers"] += 1
        entry["internal"] += power[inst][1]
        entry["total"] += power[inst][1] + power[inst][2] + power[inst][3]
    print(f"{'driven by':<20}{'SRAM pins':>10}{'registers':>10}{'internal':>10}{'total':>10}{'uW/reg':>9}")
    for level, pattern in LEVELS:
        entry = by_driver.get(level)
        if entry:
            per_register = f"{entry['total'] * 1e6 / entry['registers']:9.2f}" if entry["registers"] else f"{'-':>9}"
            print(f"{level:<20}{entry['sram pins']:10d}{entry['registers']:10d}{entry['internal'] * 1e3:10.3f}"
                  f"{entry['total'] * 1e3:10.3f}{per_register}")

    rule("core_clk tree by free area (mW)")
    print(f"{'area':<12}{'level':<20}{'cells':>6}{'total':>9}{'uW/cell':>9}")
    for area in sorted(areas):
        for level, pattern in LEVELS:
            count = areas[area][level]
            if count:
                summed = areas[area][level + " power"]
                print(f"{area:<12}{level:<20}{count:6d}{summed * 1e3:9.3f}{summed * 1e6 / count:9.2f}")
        print(f"{area:<12}{'all':<20}{sum(areas[area][level] for level, pattern in LEVELS):6d}"
              f"{areas[area]['power'] * 1e3:9.3f}")

    rule("every clock tree against sign-off's clock group (mW)")
    print(f"{'tree':<20}{'cells':>6}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}")
    all_clocks = 0.0
    for port in CLOCK_PORTS:
        entry = clocks[port]
        summed = entry["internal"] + entry["switching"] + entry["leakage"]
        all_clocks += summed * 1e3
        print(f"{port:<20}{entry['cells']:6d}{entry['internal'] * 1e3:10.3f}{entry['switching'] * 1e3:11.3f}"
              f"{entry['leakage'] * 1e3:9.4f}{summed * 1e3:9.3f}")
    print(f"{'all clock trees':<20}{'':36}{all_clocks:9.3f}")
    if len(sys.argv) == 4:
        try:
            figures = json.load(open(sys.argv[3]))["figures"]
            signoff = float(figures["clock_power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"no clock power figure in {sys.argv[3]}: {error}")
        print(f"{'sign-off clock':<20}{'':36}{signoff:9.3f}")
        print(f"{'difference':<20}{'':36}{all_clocks - signoff:9.3f}")


if __name__ == "__main__":
    main()
