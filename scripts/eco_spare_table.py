# ------------------------------------------------------------------------------
# eco_spare_table.py : table of an ECO's used spares for its run record
# ------------------------------------------------------------------------------
#
# python3 scripts/eco_spare_table.py SPARES_USED DEF NET_SLEWS > TABLE
#
# Each used spare with its group, kind, distance to its pins, the routed
# length of the net that it drives and that net's worst slew at ss.

import re
import sys

spares_file, def_file, slews_file = sys.argv[1:4]

used = []
for line in open(spares_file).read().splitlines()[1:]:
    gate, kind, spare, group, x, y, distance = line.split()
    used.append((gate, kind, spare, group, float(distance)))

# Output net of each spare, and the routed length of every net (um)
output_pins = {"Y", "X", "Q"}
spare_net = {}
length = {}
with open(def_file) as stream:
    text = stream.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
for entry in nets.split("\n    - ")[1:]:
    name = entry.split()[0].replace("\\", "")
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
        if pin in output_pins and instance.startswith("spare_"):
            spare_net[instance] = name
    total = 0
    for segment in re.findall(r"(?:ROUTED|NEW) \S+ (?:\S+ )?((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", entry):
        points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", segment)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    length[name] = total / units

slew = {}
for line in open(slews_file).read().splitlines()[1:]:
    fields = line.split()
    if len(fields) >= 2 and not line.startswith("net slews"):
        slew[fields[0].replace("\\", "")] = float(fields[1])

rows = []
for gate, kind, spare, group, distance in used:
    net = spare_net.get(spare)
    if net is None:
        sys.exit(f"eco_spare_table: no output net of {spare}")
    if net not in slew:
        sys.exit(f"eco_spare_table: no slew of {net}")
    rows.append((gate, kind, spare.replace("spare_logic_", ""), f"{distance:.0f}", f"{length[net]:.0f}", f"{slew[net]:.3f}"))

header = ("Gate", "Kind", "Spare (spare_logic_...)", "To pins (um)", "Routed (um)", "Slew at ss (ns)")
widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip())
print(rule)
for row in rows:
    print("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
print(rule)
