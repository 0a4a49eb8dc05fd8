#!/usr/bin/env python3
"""Cell count of the synthesized partition, with and without ABC's buffers."""
import re
import sys

counts = {}
area = {}
with open(sys.argv[1]) as stat:
    for line in stat:
        match = re.match(r"\s+(\d+)\s+(\S+)\s+(sg13g2_\w+|RM_\w+)\s*$", line)
        if match:
            counts[match.group(3)] = int(match.group(1))
            area[match.group(3)] = float(match.group(2))

def total(pattern):
    return sum(n for cell, n in counts.items() if re.match(pattern, cell))

def cell_area(pattern):
    return sum(a for cell, a in area.items() if re.match(pattern, cell))

if not counts:
    sys.exit(f"no cells found in {sys.argv[1]}")

macros = total(r"RM_")
cells = total(r"sg13g2_")
buffers = total(r"sg13g2_buf_")
ties = total(r"sg13g2_tie")
flops = total(r"sg13g2_(s?df)")
latches = total(r"sg13g2_dl[hl]")
print(f"cells            {cells}")
print(f"without buffers  {cells - buffers}")
print(f"logic cells      {cells - buffers - ties}")
print(f"buffers          {buffers}")
print(f"flops            {flops}")
print(f"latches          {latches}")
print(f"macros           {macros}")
print(f"cell area um2    {cell_area(r'sg13g2_'):.0f}")
print(f"flop area um2    {cell_area(r'sg13g2_(s?df)'):.0f}")
print(f"macro area um2   {cell_area(r'RM_'):.0f}")
