# ------------------------------------------------------------------------------
# design_copy.py : design description of the patched copy
# ------------------------------------------------------------------------------
#
# python3 eco/design_copy.py DESIGN_JSON COPY_FOLDER [RUN:PLUSARGS ...] > COPY_FOLDER/design.json
#
# Each RUN:PLUSARGS adds the plusargs to the bench run whose own begin with
# RUN; sign-off allows 12 runs, which the block's bench has already.

import json
import sys

design_file, copy_folder = sys.argv[1:3]
additions = [argument.split(":", 1) for argument in sys.argv[3:]]
design = json.load(open(design_file))


def moved(path):
    return f"{copy_folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
for run, plusargs in additions:
    matches = [n for n, args in enumerate(design["bench"]["plusargs"]) if args.split()[0] == run]
    if len(matches) != 1:
        sys.exit(f"design_copy: {len(matches)} bench runs begin with {run}")
    design["bench"]["plusargs"][matches[0]] += " " + plusargs
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
