# ------------------------------------------------------------------------------
# def_splice.py : routed nets of one DEF into another
# ------------------------------------------------------------------------------
#
# python3 scripts/def_splice.py BASE_DEF ROUTED_DEF NET_LIST OUT_DEF
#
# Each net of NET_LIST takes its NETS entry from ROUTED_DEF; every other line
# of BASE_DEF is copied as it is. A listed net missing from either DEF, or
# without wiring in ROUTED_DEF, stops the splice.

import sys


def net_entries(lines):
    """Start and end line (inclusive) of each entry of the NETS section, by net name"""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            if start is not None:
                sys.exit(f"def_splice: entry of {name} has no end")
            return entries
        if not inside:
            continue
        if line.startswith("    - "):
            if start is not None:
                sys.exit(f"def_splice: entry of {name} has no end")
            start = number
            name = line.split()[1]
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number)
            start = None
    sys.exit("def_splice: no END NETS")


base_file, routed_file, list_file, out_file = sys.argv[1:5]
base = open(base_file).read().splitlines(keepends=True)
routed = open(routed_file).read().splitlines(keepends=True)
names = [line.strip() for line in open(list_file) if line.strip()]

base_entries = net_entries(base)
routed_entries = net_entries(routed)

replacement = {}
for name in names:
    if name not in base_entries or name not in routed_entries:
        sys.exit(f"def_splice: net {name} is missing from one of the DEFs")
    start, end = routed_entries[name]
    entry = routed[start:end + 1]
    if not any("+ ROUTED" in line for line in entry):
        sys.exit(f"def_splice: net {name} has no wiring in {routed_file}")
    replacement[base_entries[name][0]] = (base_entries[name][1], entry)

out = []
number = 0
while number < len(base):
    if number in replacement:
        end, entry = replacement[number]
        out.extend(entry)
        number = end + 1
    else:
        out.append(base[number])
        number += 1
open(out_file, "w").writelines(out)
print(f"def_splice: {len(names)} nets spliced into {out_file}")
