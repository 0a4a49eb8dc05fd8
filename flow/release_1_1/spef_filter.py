#!/usr/bin/env python3
"""Copy of a SPEF file with only the nets named in a list.

usage: spef_filter.py SPEF_IN SPEF_OUT NET_LIST
"""
import sys

spef_in, spef_out, net_list = sys.argv[1:4]


def plain(name):
    return name.replace("\\", "")


with open(net_list) as handle:
    wanted = {plain(line.strip()) for line in handle if line.strip()}

names = {}
kept = 0
skipped = 0
with open(spef_in) as source, open(spef_out, "w") as target:
    in_map = False
    skipping = False
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line[1:2].isdigit():
            in_map = False
        if in_map and line[1:2].isdigit():
            index, name = line.split(None, 1)
            names[index] = plain(name.strip())
        if line.startswith("*D_NET"):
            token = line.split()[1]
            skipping = plain(names.get(token, token)) not in wanted
            if skipping:
                skipped += 1
            else:
                kept += 1
        if not skipping:
            target.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
print(f"{spef_out}: {kept} nets kept, {skipped} left out")
