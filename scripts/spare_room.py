# ------------------------------------------------------------------------------
# spare_room.py : routed wire density over the spare groups by the logic
# ------------------------------------------------------------------------------
#
# python3 scripts/spare_room.py DEF REPORT LEF...
#
# The DEF must be routed. The LEF files give the cells' sizes and the row
# site. Wires are the centre lines of the NETS section's ROUTED and NEW
# segments, vias and patches left out.

import hashlib
import re
import sys
from collections import defaultdict

LAYERS = ("met1", "met2", "met3", "met4")
MARGIN = 10.0

def_file, report_file, *lef_files = sys.argv[1:]
if not lef_files:
    sys.exit("spare-room: FAIL no LEF file given")


def fail(message):
    print(f"spare-room: FAIL {message}")
    sys.exit(1)


# ==============================================================================
# Cell views
# ==============================================================================

sizes = {}
sites = {}
for lef_file in lef_files:
    kind = name = None
    for line in open(lef_file):
        words = line.split()
        if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
            kind, name = words[0], words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY" and kind:
            size = (float(words[1]), float(words[3]))
            (sizes if kind == "MACRO" else sites)[name] = size
        elif len(words) >= 2 and words[0] == "END" and words[1] == name:
            kind = name = None
if not sizes or not sites:
    fail("no cell or site sizes in " + " ".join(lef_files))

# ==============================================================================
# Layout
# ==============================================================================

GROUP_CELL = re.compile(r"spare_logic_(.+?)_\d+(?:_tie)?$")
COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
ROW = re.compile(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
WIRE = re.compile(r"\s*(?:\+ ROUTED|NEW) (\S+)(?: (\d+))?(?: TAPER| TAPERRULE \S+)?(?: STYLE \d+)?(?: \+ SHAPE \S+)? (.*?);?\s*$")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
NET_LINE = re.compile(r"\s*(- |\( |\+ USE|\+ SOURCE|\+ WEIGHT|;)")

units = None
rows = []
groups = defaultdict(list)
length = defaultdict(float)
segments = []
section = None
line_number = 0
with open(def_file) as stream:
    for line in stream:
        line_number += 1
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "ROW":
                match = ROW.match(line)
                if not match:
                    fail(f"{def_file} line {line_number}: unparsed row: {line.strip()}")
                site, x, y, count_x, count_y, step_x, step_y = match.groups()
                if site not in sites:
                    fail(f"{def_file} line {line_number}: no site {site} in the LEF")
                width, height = sites[site]
                x, y = int(x), int(y)
                x1 = x + (int(count_x) - 1) * int(step_x) + width * units
                y1 = y + (int(count_y) - 1) * int(step_y) + height * units
                rows.append((x, y, x1, y1))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue

        if section == "COMPONENTS":
            if not line.lstrip().startswith("- spare_logic_"):
                continue
            match = COMPONENT.match(line)
            if not match:
                fail(f"{def_file} line {line_number}: unparsed component: {line.strip()}")
            name, master, x, y, orient = match.groups()
            group = GROUP_CELL.match(name)
            if not group:
                continue
            if master not in sizes:
                fail(f"{def_file} line {line_number}: no size of {master} in the LEF")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x), int(y)
            groups[group.group(1)].append((x, y, x + width * units, y + height * units))
            continue

        if section == "NETS":
            match = WIRE.match(line)
            if not match:
                if not NET_LINE.match(line):
                    fail(f"{def_file} line {line_number}: unparsed net line: {line.strip()}")
                continue
            layer, width, rest = match.groups()
            points = POINT.findall(rest)
            tail = POINT.sub("", rest).split()
            if not points or (len(tail) > 1 and tail[0] != "RECT") or "VIRTUAL" in tail or "MASK" in tail:
                fail(f"{def_file} line {line_number}: unparsed wire: {line.strip()}")
            if layer not in LAYERS:
                continue
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if x != previous[0] and y != previous[1]:
                        fail(f"{def_file} line {line_number}: diagonal wire: {line.strip()}")
                    segments.append((layer, min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
                    length[layer] += abs(x - previous[0]) + abs(y - previous[1])
                elif "*" in (x, y):
                    fail(f"{def_file} line {line_number}: first point of a wire is relative: {line.strip()}")
                else:
                    x, y = int(x), int(y)
                previous = (x, y)

if units is None:
    fail(f"{def_file} has no UNITS")
if not rows:
    fail(f"{def_file} has no ROW")
if not segments:
    fail(f"{def_file} has no routed wire on {', '.join(LAYERS)}")
if not groups:
    fail(f"{def_file} has no spare group by the logic (spare_logic_*)")

# ==============================================================================
# Densities
# ==============================================================================

core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rows) / units ** 2
total_length = {layer: length[layer] / units for layer in LAYERS}
total_length["total"] = sum(total_length[layer] for layer in LAYERS)
box_average = {layer: total_length[layer] / core_area for layer in total_length}

# The ratio is taken to the rows' own area: the macros fill most of the rows'
# box and carry little wire below met4, so the box's figure would flatter
# every window
average = {layer: total_length[layer] / row_area for layer in total_length}

windows = {}
for name, boxes in groups.items():
    margin = MARGIN * units
    windows[name] = (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
                     max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)

# Each segment is clipped to each window; the windows are few, so the
# segments are not binned
inside = {name: defaultdict(float) for name in windows}
for layer, x0, y0, x1, y1 in segments:
    for name, (wx0, wy0, wx1, wy1) in windows.items():
        if x1 < wx0 or x0 > wx1 or y1 < wy0 or y0 > wy1:
            continue
        inside[name][layer] += (min(x1, wx1) - max(x0, wx0)) + (min(y1, wy1) - max(y0, wy0))

# ==============================================================================
# Report
# ==============================================================================

digest = hashlib.sha256(open(def_file, "rb").read()).hexdigest()[:12]
columns = LAYERS + ("total",)
lines = [
    f"Routed wire over the spare groups by the logic, layout {def_file} (sha256 {digest})",
    "",
    f"Block: rows' bounding box ({core[0] / units:.1f}, {core[1] / units:.1f})-({core[2] / units:.1f}, "
    f"{core[3] / units:.1f}) um, {core_area:,.0f} um2 ({row_area:,.0f} um2 of rows)",
    "Wire length over the block, um per um2:",
    "  of the rows' box   " + "  ".join(f"{layer} {box_average[layer]:.3f}" for layer in columns),
    "  of the rows' area  " + "  ".join(f"{layer} {average[layer]:.3f}" for layer in columns),
    "",
    f"Each group's window is the box of its spare and tie cells widened by {MARGIN:.0f} um on each side.",
    "Wire length inside it in um per um2, then its ratio to the block's figure over the rows' area:",
]
header = f"{'group':<24} {'cells':>5} {'window (um)':<30} {'um2':>7}"
for layer in columns:
    header += f" {layer:>6}"
for layer in columns:
    header += f" {layer + ' x':>8}"
lines.append(header)
ratios = []
for name in sorted(windows, key=lambda key: (windows[key][1], windows[key][0])):
    wx0, wy0, wx1, wy1 = windows[name]
    area = (wx1 - wx0) * (wy1 - wy0) / units ** 2
    density = {layer: inside[name][layer] / units / area for layer in LAYERS}
    density["total"] = sum(density[layer] for layer in LAYERS)
    ratio = {layer: density[layer] / average[layer] if average[layer] else 0.0 for layer in columns}
    ratios.append((ratio["total"], name))
    box = f"({wx0 / units:.0f}, {wy0 / units:.0f})-({wx1 / units:.0f}, {wy1 / units:.0f})"
    row = f"{name:<24} {len(groups[name]):>5} {box:<30} {area:>7.0f}"
    for layer in columns:
        row += f" {density[layer]:>6.3f}"
    for layer in columns:
        row += f" {ratio[layer]:>8.2f}"
    lines.append(row)
ratios.sort()
lines += [
    "",
    f"spare-room: PASS {len(windows)} groups measured, total wire against the block's "
    f"{ratios[0][0]:.2f} ({ratios[0][1]}) to {ratios[-1][0]:.2f} ({ratios[-1][1]})",
]
with open(report_file, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
