# ------------------------------------------------------------------------------
# def_pin_order.py : pins of a DEF in a given order
# ------------------------------------------------------------------------------
#
# python3 scripts/def_pin_order.py DEF ORDER_LIST OUT_DEF
#
# A database read from a DEF holds the block's pins in the order of its PINS
# section, and the abstract that is written from it follows that order. The
# entries are put in the order of ORDER_LIST, which must name each pin once.

import sys

def_file, order_file, out_file = sys.argv[1:4]
lines = open(def_file).read().splitlines(keepends=True)
order = [line.strip() for line in open(order_file) if line.strip()]

start = next((n for n, line in enumerate(lines) if line.startswith("PINS ")), None)
end = next((n for n, line in enumerate(lines) if line.startswith("END PINS")), None)
if start is None or end is None:
    sys.exit("def_pin_order: no PINS section")

entries = {}
name = None
for line in lines[start + 1:end]:
    if line.startswith("    - "):
        name = line.split()[1]
        if name in entries:
            sys.exit(f"def_pin_order: pin {name} twice")
        entries[name] = []
    if name is None:
        sys.exit(f"def_pin_order: line outside an entry: {line.strip()}")
    entries[name].append(line)

if sorted(entries) != sorted(order):
    missing = set(entries) ^ set(order)
    sys.exit(f"def_pin_order: the list and the DEF name different pins: {sorted(missing)[:5]}")

out = lines[:start + 1]
for name in order:
    out.extend(entries[name])
out.extend(lines[end:])
open(out_file, "w").writelines(out)
print(f"def_pin_order: {len(order)} pins in the given order")
