# ------------------------------------------------------------------------------
# picture_marks.py : mark an ECO's new cells on a layout picture
# ------------------------------------------------------------------------------
#
# python3 scripts/picture_marks.py PICTURE START_DEF FINAL_DEF OUTPUT [RADIUS]
#
# The picture shows the die alone (scripts/picture.tcl), so a place maps to
# a pixel by scale. Fill, taps and decap cells are left out.

import re
import subprocess
import sys

PLACED = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)")


def read_def(path):
    cells = {}
    die = None
    units = None
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = PLACED.match(line)
            if match and not PHYSICAL.match(match.group(2)):
                cells[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return cells, die, units


picture, start_def, final_def, output = sys.argv[1:5]
radius = int(sys.argv[5]) if len(sys.argv) > 5 else 2
start, _, _ = read_def(start_def)
final, die, units = read_def(final_def)
width, height = (int(value) for value in
                 subprocess.check_output(["identify", "-format", "%w %h", picture]).split())
scale = width / (die[2] - die[0])

draw = []
for name, (x, y) in final.items():
    if name in start:
        continue
    column = (x - die[0]) * scale
    row = height - (y - die[1]) * scale
    draw.append(f"circle {column:.0f},{row:.0f} {column + radius:.0f},{row:.0f}")
subprocess.check_call(["convert", picture, "-fill", "red", "-stroke", "red", "-draw", " ".join(draw), output])
print(f"picture_marks: {len(draw)} new cells marked in {output}")
