#!/usr/bin/env python3
"""Points the file lists of a copied design.json at the copy's RTL and testbench."""
import json
import sys

path, folder = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
