#!/usr/bin/env python3
"""Print the RTL files of one level: designs/LEVEL.json, else every file in rtl/."""
import glob
import json
import os
import sys

root = sys.argv[1]
level = sys.argv[2]
design = os.path.join(root, "designs", level + ".json")
if os.path.exists(design):
    with open(design) as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(os.path.relpath(path, root) for path in glob.glob(os.path.join(root, "rtl", "*.sv")))
print(" ".join(os.path.join(root, name) for name in files))
