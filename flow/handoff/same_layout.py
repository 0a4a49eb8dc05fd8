#!/usr/bin/env python3
"""Checks that a sign-off extraction was made from the layout that goes out with it,
and that the views and constraints it read are still the ones in the build."""
import hashlib
import json
import sys
from pathlib import Path

extraction, database = Path(sys.argv[1]), Path(sys.argv[2])


def digest(path):
    # in pieces, because a top's database is over 100 MB
    hasher = hashlib.sha256()
    with path.open("rb") as content:
        for piece in iter(lambda: content.read(1 << 24), b""):
            hasher.update(piece)
    return hasher.hexdigest()


report = json.loads((extraction / "report.json").read_text())
status = report.get("checks", {}).get("parasitics", {}).get("status")
if status != "pass":
    sys.exit(f"{extraction}: parasitics {status or 'not run'}")

layouts = [name for name in report["inputs"] if name.endswith(".odb")]
if len(layouts) != 1:
    sys.exit(f"{extraction}: expected one layout among the inputs, found {layouts or 'none'}")
if digest(database) != report["inputs"][layouts[0]]:
    sys.exit(f"{extraction} was extracted from another {layouts[0]} than {database}")

# Inputs are named from the project's root, where make runs.
views = [name for name in report["inputs"] if name.endswith((".lib", ".lef", ".sdc"))]
changed = [name for name in views if not Path(name).is_file() or digest(Path(name)) != report["inputs"][name]]
if changed:
    sys.exit(f"{extraction}: changed since the extraction: {' '.join(changed)}")
print(f"{extraction}: extracted from {database} ({report['inputs'][layouts[0]][:12]}),"
      f" {len(views)} views and constraints that it read unchanged")
