#!/usr/bin/env python3
"""Registers of the modules that a patch leaves alone, in two synthesis netlists.

usage: same_registers.py PATCH OLD_NETLIST NEW_NETLIST

A register that synthesis numbered (_65456_) goes by its output net.
"""
import os
import re
import sys
from collections import Counter

patch, old_netlist, new_netlist = sys.argv[1:4]

with open(patch) as handle:
    touched = {os.path.basename(line.split()[1]) for line in handle if line.startswith("+++ ")}

flop = re.compile(r"^\s*(sg13g2_s?dfr\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def registers(netlist):
    with open(netlist) as handle:
        text = handle.read()
    found = {}
    for match in flop.finditer(text):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        sources = re.findall(r'src = "([^":]+)', text[max(0, match.start() - 400):match.start()])
        source = os.path.basename(sources[-1]) if sources else "?"
        if re.fullmatch(r"_\d+_", name):
            output = re.search(r"\.Q\(\s*\\?([^\s)]+)", body)
            name = "net " + output.group(1) if output else name
        found[name] = (source, master)
    return found


old = registers(old_netlist)
new = registers(new_netlist)
old_kept = {name for name, (source, _) in old.items() if source not in touched}
new_kept = {name for name, (source, _) in new.items() if source not in touched}

print(f"patched files: {' '.join(sorted(touched))}")
for source, count in sorted(Counter(source for source, _ in old.values() if source not in touched).items()):
    print(f"  {source:28s} {count:5d} registers")
print(f"registers of unpatched files: {len(old_kept)} before, {len(new_kept)} after")
for name in sorted(old_kept - new_kept):
    print(f"  gone: {name}")
for name in sorted(new_kept - old_kept):
    print(f"  new: {name}")
changed = [name for name in old_kept & new_kept if old[name][1] != new[name][1]]
for name in sorted(changed):
    print(f"  {name}: {old[name][1]} -> {new[name][1]}")
if old_kept != new_kept or changed:
    sys.exit("the unpatched modules do not synthesise to the same registers")
print("unpatched modules: same registers")
