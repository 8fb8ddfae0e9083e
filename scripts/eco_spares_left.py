# ------------------------------------------------------------------------------
# eco_spares_left.py : spares left after an ECO, by region and kind
# ------------------------------------------------------------------------------
#
# python3 scripts/eco_spares_left.py DEF SPARES_USED > TABLE
#
# Every spare cell of the DEF (an instance named spare_*, tie cells aside)
# that SPARES_USED does not list, counted by region and kind, with the count
# of spares left whose inputs are not all on a tie cell's net (0 when every
# spare left is free as placed). Regions: the groups by the logic that the
# ECO used, the other groups by the logic, the clusters beside the delay
# generators, the centre grid and the west and east channels.

import re
import sys
from collections import defaultdict

def_file, used_file = sys.argv[1:3]

used = set()
used_groups = set()
for line in open(used_file).read().splitlines()[1:]:
    fields = line.split()
    used.add(fields[2])
    used_groups.add(fields[3])

text = open(def_file).read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
master = {}
for name, cell in re.findall(r"\n\s+- (\S+) (\S+)", components):
    if name.startswith("spare_"):
        master[name] = cell

# Nets driven by a tie cell, and the nets on each spare's input pins
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
tie_nets = set()
spare_inputs = defaultdict(list)
output_pins = {"Y", "X", "Q", "HI", "LO"}
for entry in nets.split("\n    - ")[1:]:
    name = entry.split()[0]
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
        if master.get(instance, "").endswith("conb_1"):
            tie_nets.add(name)
        elif instance in master and pin not in output_pins and pin != "CLK":
            spare_inputs[instance].append(name)


def region(name):
    match = re.match(r"spare_logic_(.+)_\d+$", name)
    if match:
        return "groups used" if match.group(1) in used_groups else "other groups"
    if name.startswith("spare_u_"):
        return "clusters"
    if name.startswith("spare_centre_"):
        return "centre grid"
    if name.startswith(("spare_west_", "spare_east_")):
        return "west and east"
    sys.exit(f"eco_spares_left: no region for {name}")


missing = used - set(master)
if missing:
    sys.exit(f"eco_spares_left: used spares not in the DEF: {' '.join(sorted(missing))}")

count = defaultdict(lambda: defaultdict(int))
not_free = 0
for name, cell in master.items():
    if cell.endswith("conb_1") or name in used:
        continue
    kind = cell.replace("sky130_fd_sc_hd__", "")
    count[region(name)][kind] += 1
    if any(net not in tie_nets for net in spare_inputs[name]):
        not_free += 1

regions = ["groups used", "other groups", "clusters", "centre grid", "west and east"]
labels = {"groups used": f"groups by the logic used ({len(used_groups)})",
          "other groups": "other groups by the logic",
          "clusters": "clusters by the delay generators",
          "centre grid": "centre grid",
          "west and east": "west and east channels"}
kinds = sorted({kind for row in count.values() for kind in row})
header = ["Region"] + [kind.replace("_1", "") for kind in kinds] + ["Total"]
rows = []
for key in regions:
    row = count[key]
    rows.append([labels[key]] + [str(row[kind]) for kind in kinds] + [str(sum(row.values()))])
rows.append(["total"] + [str(sum(count[key][kind] for key in regions)) for kind in kinds]
            + [str(sum(sum(count[key].values()) for key in regions))])
widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip())
print(rule)
for row in rows:
    print("  ".join(row[i].ljust(widths[i]) for i in range(len(header))).rstrip())
print(rule)
print(f"spares left {rows[-1][-1]}, used {len(used)}, left with an input off a tie net {not_free}")
