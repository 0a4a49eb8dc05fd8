#!/usr/bin/env python3
"""Pins and outline of two abstract LEFs of one block.

usage: same_lef.py OLD_LEF NEW_LEF
"""
import re
import sys


def read(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.S | re.M)
    body = macro.group(2)
    outline = re.findall(r"^\s*(SIZE .*?;|ORIGIN .*?;|CLASS .*?;|SYMMETRY .*?;)", body, flags=re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, flags=re.S | re.M):
        pins[name] = " ".join(pin.split())
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, flags=re.S | re.M)
    return outline, pins, " ".join(obstruction.group(1).split()) if obstruction else ""


old_outline, old_pins, old_obs = read(sys.argv[1])
new_outline, new_pins, new_obs = read(sys.argv[2])
differences = []
if old_outline != new_outline:
    differences.append(f"outline: {old_outline} -> {new_outline}")
for name in sorted(old_pins.keys() | new_pins.keys()):
    if old_pins.get(name) != new_pins.get(name):
        differences.append(f"pin {name}: {'added' if name not in old_pins else 'removed' if name not in new_pins else 'differs'}")
print(f"{len(new_pins)} pins in {sys.argv[2]}")
for line in differences:
    print(f"  {line}")
print("obstructions: " + ("same" if old_obs == new_obs else "differ"))
print("same pins and outline" if not differences else f"{len(differences)} differences in pins or outline")
