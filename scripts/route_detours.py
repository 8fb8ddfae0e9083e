# ------------------------------------------------------------------------------
# route_detours.py : nets that a reroute made much longer than before
# ------------------------------------------------------------------------------
#
# python3 scripts/route_detours.py BEFORE_DEF AFTER_DEF NET_LIST > DETOURS
#
# Lists each net of NET_LIST whose routed length in AFTER_DEF exceeds 1.5
# times its length in BEFORE_DEF plus 20 um.

import re
import sys


def lengths(path, wanted):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = {}
    for entry in nets.split("\n    - ")[1:]:
        name = entry.split()[0]
        if name not in wanted:
            continue
        total = 0
        for segment in re.findall(r"(?:ROUTED|NEW) \S+ (?:\S+ )?((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", entry):
            previous = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", segment):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    total += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
        found[name] = total / units
    return found


before_def, after_def, list_file = sys.argv[1:4]
wanted = set(line.strip() for line in open(list_file) if line.strip())
before = lengths(before_def, wanted)
after = lengths(after_def, wanted)
missing = wanted - set(before) - set(after)
if missing:
    sys.exit(f"route_detours: {len(missing)} nets missing, such as {sorted(missing)[0]}")
for name in sorted(wanted):
    if after.get(name, 0.0) > 1.5 * before.get(name, 0.0) + 20:
        print(name)
