#!/usr/bin/env python3
"""Point the RTL, model and bench paths of design descriptions at a copy of the sources.

usage: reroot.py PREFIX DESIGN_JSON...

PREFIX is the copy's folder from the repository root. Paths into rtl/,
model/ and tb/ get it in front; other paths (spec, flow) stay as they are.
"""
import json
import sys

prefix = sys.argv[1].rstrip("/") + "/"
copied = ("rtl/", "model/", "tb/")


def moved(path):
    return prefix + path if path.startswith(copied) else path


for name in sys.argv[2:]:
    with open(name) as handle:
        design = json.load(handle)
    for section in (design, design.get("bench", {})):
        for key in ("files", "inc", "data"):
            if key in section:
                section[key] = [moved(path) for path in section[key]]
    if "model" in design:
        design["model"] = moved(design["model"])
    with open(name, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{name}: paths under {prefix}")
