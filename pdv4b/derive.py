# ------------------------------------------------------------------------------
# derive.py : sources of revision B of the derivative
# ------------------------------------------------------------------------------
#
# python3 pdv4b/derive.py DERIVATIVE_SOURCES OUT_FOLDER > OUT_FOLDER/design.json
#
# Revision B is the derivative inkster_pdv4 with DONE and REVISION 3. The
# RTL patch here and the model and testbench patches in eco3/ add them to a
# copy of the derivative's sources, as pdv4/derive.py builds them.

import json
import pathlib
import shutil
import subprocess
import sys

source, out = (pathlib.Path(argument) for argument in sys.argv[1:3])
FOLDERS = ["rtl", "model", "tb", "tests"]
here = pathlib.Path(__file__).parent
PATCHES = [here / "rtl.patch", here.parent / "eco3" / "model.patch", here.parent / "eco3" / "tb.patch"]

for folder in FOLDERS:
    shutil.rmtree(out / folder, ignore_errors=True)
    shutil.copytree(source / folder, out / folder)

for patch in PATCHES:
    applied = subprocess.run(["patch", "-s", "-p1", "-F0", "--no-backup-if-mismatch", "-d", str(out),
                              "-i", str(patch.resolve())])
    if applied.returncode != 0:
        sys.exit(f"derive: {patch} does not apply to {out}")

design = json.load(open(source / "design.json"))


def moved(path):
    if not path.startswith(str(source) + "/"):
        sys.exit(f"derive: {path} is not under {source}")
    return str(out) + path[len(str(source)):]


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# The DONE run follows a run of the derivative's list, since sign-off
# allows 12 bench runs and the derivative has 12.
CHAINED = [
    ("+test=reset_domains", "+then=done"),
]
for run, plusargs in CHAINED:
    matches = [n for n, args in enumerate(design["bench"]["plusargs"]) if args.split()[0] == run]
    if len(matches) != 1:
        sys.exit(f"derive: {len(matches)} bench runs begin with {run}")
    design["bench"]["plusargs"][matches[0]] += " " + plusargs

json.dump(design, sys.stdout, indent=2)
print()
