#!/usr/bin/env python3
# ============================================================================
# source.py  Design description of the patched copy
# ============================================================================
# Usage: source.py COPY_DIR FINAL_DIR
# Every RTL and bench file that the copy holds is named by its path under the
# folder that the copy will become; data, specification and model stay those
# of the project.

import json
import os
import sys

copy = sys.argv[1]
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
prefix = os.path.relpath(os.path.abspath(sys.argv[2]), root)
path = os.path.join(copy, "design.json")
design = json.load(open(path))


def moved(name):
    if not os.path.exists(os.path.join(copy, name)):
        sys.exit(f"source.py: {name} is not in {copy}")
    return f"{prefix}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
