#!/usr/bin/env python3
"""Print the RTL files that rwv_top needs, in design.json order.

Synthesis takes rwv_group from its Liberty view as a black box, so neither
its file nor the files below it are read.
"""
import json
import re
import sys
from pathlib import Path

root = Path(sys.argv[1])
design = Path(sys.argv[2]) if len(sys.argv) > 2 else root / "design.json"
files = json.loads(design.read_text())["files"]
defines = {}
uses = {}
for name in files:
    text = re.sub(r"/\*.*?\*/", "", (root / name).read_text(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    for module in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
        defines[module] = name
    uses[name] = set(re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, flags=re.M))

needed = {name for name in files if name.endswith("_pkg.sv")}
pending = ["rwv_top"]
seen = set()
while pending:
    module = pending.pop()
    if module in seen or module not in defines:
        continue
    seen.add(module)
    if module != "rwv_group":
        needed.add(defines[module])
        pending.extend(uses[defines[module]])

if "rwv_top" not in seen:
    sys.exit("design.json lists no file with module rwv_top")
print(" ".join(str(root / name) for name in files if name in needed))
