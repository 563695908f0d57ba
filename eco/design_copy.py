#!/usr/bin/env python3
"""Design description for a patched copy of the sources."""

import json
import sys

design_path, copy_root = sys.argv[1], sys.argv[2]
with open(design_path) as handle:
    design = json.load(handle)

# Point the RTL and bench files at the copy
design["files"] = [f"{copy_root}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy_root}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{copy_root}/{name}" for name in design["bench"].get("inc", [])]

json.dump(design, sys.stdout, indent=2)
print()
