# Read-back of one level's GDS in KLayout
# usage: klayout -b -r readback_gds.py -rd gds=FILE -rd lef=FILE -rd cell=NAME [-rd partition=FILE]
import collections
import re

import pya

# Top cell and outline. KLayout ends with status 0 after sys.exit, so every
# failure is raised instead.
layout = pya.Layout()
layout.read(gds)
tops = [top.name for top in layout.top_cells()]
if tops != [cell]:
    raise RuntimeError(f"{gds} has top cells {tops}, expected {cell}")
top = layout.cell(cell)

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.M)
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
print(f"readback {cell}: GDS outline {box.width():.2f} x {box.height():.2f} um, LEF {width:.2f} x {height:.2f} um")
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    raise RuntimeError(f"{cell}: the GDS outline differs from the LEF")

# A macro or standard cell that holds nothing stands for a GDS that was not
# merged. Only the cells that our own levels place are judged, because the
# kit's SRAM layout has empty cells of its own.
own = [top] + [layout.cell(index) for index in top.each_child_cell() if layout.cell(index).name.startswith("rwv_")]
placed = {index for parent in own for index in parent.each_child_cell()}
empty = sorted(layout.cell(index).name for index in placed if layout.cell(index).is_empty())
if empty:
    raise RuntimeError(f"{cell}: empty cells {empty}")
blocks = sorted(layout.cell(index).name for index in placed if layout.cell(index).name.startswith(("rwv_", "RM_")))
print(f"readback {cell}: {len(placed)} cells placed by our levels, none empty, blocks {blocks}")

# The partition inside the top must be the partition's own GDS: each cell
# under it holds as many shapes and instances as there.
if "partition" in globals():
    def census(layout, root):
        counts = {}
        for index in [root.cell_index()] + list(root.called_cells()):
            one = layout.cell(index)
            total = sum(one.shapes(layer).size() for layer in layout.layer_indexes())
            counts[one.name] = (total, one.child_instances())
        return counts

    own_layout = pya.Layout()
    own_layout.read(partition)
    expected = census(own_layout, own_layout.top_cell())
    found = census(layout, layout.cell(own_layout.top_cell().name))
    differing = sorted(name for name in expected.keys() | found.keys() if expected.get(name) != found.get(name))

    # A cell that the partition's GDS and the top's other sources both define
    # (standard cells, vias, the SRAMs' cells) gets the second definition's
    # shapes added to the first in the merge. Such a cell is named but not
    # failed when it holds every shape twice. Inside an SRAM the other
    # macro's definition can differ a little, so there it is enough that the
    # partition's shapes are all present, and the layers of the rest are named.
    def shapes(layout, one):
        counts = collections.Counter()
        for layer in layout.layer_indexes():
            for shape in one.shapes(layer).each():
                counts["text" if shape.is_text() else f"{layout.get_info(layer)} {shape}"] += 1
        return counts

    sram = {own_layout.cell(index).name for one in own_layout.each_cell() if one.name.endswith("_bm_bist")
            for index in one.called_cells()}
    doubled = []
    merged = {}
    for name in differing:
        if name not in expected or name not in found or found[name][1] != expected[name][1]:
            continue
        mine = shapes(own_layout, own_layout.cell(name))
        theirs = shapes(layout, layout.cell(name))
        twice = collections.Counter({key: 2 * count for key, count in mine.items()})
        if theirs == twice:
            doubled.append(name)
        elif name in sram and not mine - theirs:
            merged[name] = sorted({key.split()[0] for key in theirs - twice})
    differing = [name for name in differing if name not in doubled and name not in merged]
    if doubled:
        print(f"readback {cell}: {len(doubled)} cells hold the same shapes twice, e.g. {', '.join(doubled[:3])}")
    for name, layers in merged.items():
        print(f"readback {cell}: {name} holds a second definition, with shapes on {' '.join(layers)} besides")
    if differing:
        raise RuntimeError(f"{cell}: {len(differing)} cells differ from {partition}, first {differing[:3]}")
    print(f"readback {cell}: {own_layout.top_cell().name} matches its own GDS in the other {len(expected) - len(doubled) - len(merged)} cells")
