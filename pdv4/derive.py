# ------------------------------------------------------------------------------
# derive.py : sources of the four-flow derivative inkster_pdv4
# ------------------------------------------------------------------------------
#
# python3 pdv4/derive.py CHECKOUT OUT_FOLDER > OUT_FOLDER/design.json
#
# The derivative is the block at FLOWS = 4. Its top is the block's top under
# the name inkster_pdv4 with the parameter's default set to 4, so that every
# instance path inside is the block's and the flow's settings, constraints and
# checks name the same cells. Every edit below must match exactly once, or the
# script stops.

import json
import pathlib
import shutil
import subprocess
import sys

copy, out = (pathlib.Path(argument) for argument in sys.argv[1:3])
FOLDERS = ["rtl", "model", "tb", "tests"]


def edit(path, old, new, count=1):
    text = path.read_text()
    found = text.count(old)
    if found != count:
        sys.exit(f"derive: {path}: {found} matches of {old!r}, {count} expected")
    path.write_text(text.replace(old, new))


for folder in FOLDERS:
    shutil.rmtree(out / folder, ignore_errors=True)
    shutil.copytree(copy / folder, out / folder)

# The top: its own name and FLOWS = 4
top = out / "rtl" / "inkster_pdv4.sv"
(out / "rtl" / "inkster_pdv.sv").rename(top)
edit(top, "module inkster_pdv #(\n  parameter int FLOWS = 2\n)",
     "module inkster_pdv4 #(\n  parameter int FLOWS = 4\n)")
edit(top, "// inkster_pdv.sv : packet delay variation emulator, top level",
     "// inkster_pdv4.sv : packet delay variation emulator, top level, four flows\n"
     "// (built by pdv4/derive.py from the block's top)")

# Every bench and test instantiates the derivative's top
for bench in sorted((out / "tb").glob("*.sv")) + sorted((out / "tests").glob("*/*.sv")):
    if "inkster_pdv dut (" in bench.read_text():
        edit(bench, "inkster_pdv dut (", "inkster_pdv4 dut (")

# The derivative's own tests, on the copy as edited above
patch = pathlib.Path(__file__).parent / "tb.patch"
applied = subprocess.run(["patch", "-s", "-p1", "-F0", "--no-backup-if-mismatch", "-d", str(out), "-i", str(patch.resolve())])
if applied.returncode != 0:
    sys.exit(f"derive: {patch} does not apply to {out}")

design = json.load(open(copy / "design.json"))
design["top"] = "inkster_pdv4"


def moved(path):
    path = str(out / pathlib.Path(path).relative_to(copy))
    return path.replace("rtl/inkster_pdv.sv", "rtl/inkster_pdv4.sv")


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# The derivative's tests follow the tests of existing runs, since sign-off
# allows 12 bench runs and the block has 12. Each pair adds its plusargs to
# the one run whose plusargs begin with its first.
CHAINED = [
    ("+test=registers", "+then=release_order"),
    ("+test=delay", "+then=flow_modes"),
    ("+test=buffer", "+then=shared_profile +then=slot_reuse"),
    ("+test=tod", "+then=draw_sweep"),
    ("+test=frames", "+then=rule_priority"),
    ("+test=reset_core", "+then=full_slots"),
    ("+test=ts_stop", "+then=flow_words"),
    ("+test=random", "+then=commit_sweep"),
]
for run, plusargs in CHAINED:
    matches = [n for n, args in enumerate(design["bench"]["plusargs"]) if args.split()[0] == run]
    if len(matches) != 1:
        sys.exit(f"derive: {len(matches)} bench runs begin with {run}")
    design["bench"]["plusargs"][matches[0]] += " " + plusargs

json.dump(design, sys.stdout, indent=2)
print()
