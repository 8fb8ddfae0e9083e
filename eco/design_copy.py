# ------------------------------------------------------------------------------
# design_copy.py : design description of the patched copy
# ------------------------------------------------------------------------------
#
# python3 eco/design_copy.py DESIGN_JSON COPY_FOLDER > COPY_FOLDER/design.json

import json
import sys

design_file, copy_folder = sys.argv[1:3]
design = json.load(open(design_file))


def moved(path):
    return f"{copy_folder}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
