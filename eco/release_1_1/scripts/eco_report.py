#!/usr/bin/env python3
"""Report of a cone-copy ECO, and the cell lists for a [frozen] except list.

usage: eco_report.py DESIGN ECO_FOLDER [FIX_FOLDER ...]

Each FIX_FOLDER holds a timing fix of the layout before it, and the report
reads the database, cell lists and timing of the last.
"""
import re
import sys
from pathlib import Path

design, folder = sys.argv[1], Path(sys.argv[2])
fixes = [Path(name) for name in sys.argv[3:]]
result = fixes[-1] if fixes else folder
reports = result / "reports"
log = (folder / "logs" / "6_1_eco.log").read_text() + (folder / "logs" / "6_1_finish.log").read_text()
timing_log = "6_5_timing" if fixes else "6_3_timing"
for fix_folder in fixes:
    log += (fix_folder / "logs" / "6_4_fix.log").read_text() + (fix_folder / "logs" / "6_4_finish.log").read_text()


def plain(name):
    """the name as sign-off prints it: OpenROAD's escapes dropped"""
    return name.replace("\\", "")


boxes = {}


def cells(side):
    found = {}
    for line in (result / "objects" / f"{side}_cells.tsv").read_text().splitlines():
        name, master, x, y, orient, *box = line.split("\t")
        if master == "die":
            boxes["die"] = box
            continue
        found[name] = (master, (x, y, orient))
        boxes[(side, name)] = box
    return found


def wires(side):
    found = {}
    for line in (result / "objects" / f"{side}_nets.tsv").read_text().splitlines():
        name, shape = line.split("\t")
        found[name] = shape
    return found


def fill(master):
    return master.startswith("sg13g2_fill_")


def flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


base, final = cells("base"), cells("final")
kept = [name for name in base.keys() & final.keys() if not fill(base[name][0])]
added = sorted(name for name in final.keys() - base.keys() if not fill(final[name][0]))
removed = sorted(name for name in base.keys() - final.keys() if not fill(base[name][0]))
resized = sorted(name for name in kept if base[name][0] != final[name][0])
moved = sorted(name for name in kept if base[name][1] != final[name][1])
fill_before = sum(fill(master) for master, _ in base.values())
fill_after = sum(fill(master) for master, _ in final.values())

base_wires, final_wires = wires("base"), wires("final")
rerouted = sorted(name for name in base_wires.keys() | final_wires.keys()
                  if base_wires.get(name, "none") != final_wires.get(name, "none"))
destroyed = len((folder / "reports" / "rerouted_nets.txt").read_text().split())


def counted(names, side):
    kinds = {}
    for name in names:
        master = side[name][0]
        kind = "flops" if flop(master) else "buffers and delay cells" if re.match(r"sg13g2_(buf|dlygate)", master) \
            else "ties" if "tie" in master else "diodes" if "antenna" in master else "logic"
        kinds[kind] = kinds.get(kind, 0) + 1
    return ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))


lines = [f"{design}: release 1.1 ECO", ""]
changes = (folder / "patch" / "changes.txt").read_text().splitlines()
lines += changes[:2]
lines.append("")
lines.append("Cells")
lines.append(f"  added    {len(added):6d}  ({counted(added, final)})")
lines.append(f"  removed  {len(removed):6d}  ({counted(removed, base)})")
lines.append(f"  resized  {len(resized):6d}")
lines.append(f"  moved    {len(moved):6d}")
lines.append(f"  fill     {fill_before} before, {fill_after} after (removed and placed again)")
for name in resized[:20]:
    lines.append(f"    resized {plain(name)}: {base[name][0]} -> {final[name][0]}")
for name in moved[:20]:
    lines.append(f"    moved {plain(name)}: {' '.join(base[name][1])} -> {' '.join(final[name][1])}")
lines.append("")
routed = re.search(r"nets routed again: (\d+)", log)
lines.append("Nets")
lines.append(f"  nets whose pins changed, or whose cells moved or were resized: {destroyed}")
if routed:
    lines.append(f"  nets whose wires were removed for routing again: {routed.group(1)}")
lines.append(f"  nets whose wires differ from the start: {len(rerouted)}")
rounds = re.findall(r"fix: (\d+) buffers at bank inputs, (\d+) hold buffers, (\d+) nets routed again", log)
removals = re.findall(r"fix: (\d+) single-load buffers removed", log)
sizings = re.findall(r"fix: (\d+) kept cells sized in place, (\d+) back", log)
skews = re.findall(r"skew: (\d+) buffers", log)
shifts = re.findall(r"shift: (\d+) delay cells", log)
if rounds:
    lines.append("")
    lines.append("Timing fixes on the routed ECO, on sign-off's extraction of the layout before each")
    for index, (banks, holds, nets) in enumerate(rounds):
        removed_buffers = removals[index] if index < len(removals) else "-"
        sized = sizings[index][0] if index < len(sizings) else "-"
        skew = skews[index] if index < len(skews) else "-"
        shift = shifts[index] if index < len(shifts) else "-"
        lines.append(f"  round {index + 1}: {removed_buffers} single-load buffers removed, {sized} kept cells sized in place, "
                     f"{banks} bank input buffers, {skew} clock skew buffers, {shift} shift hold delay cells, "
                     f"{holds} hold buffers, {nets} nets routed again")

before = re.search(r"scan chains before: ([\d ]+) flops", log)
after = re.search(r"scan chains after: ([\d ]+) flops \((\d+) new flops\)", log)
if before and after and any(int(count) for count in after.group(1).split()):
    lines.append("")
    lines.append(f"Scan chains (flops), {after.group(2)} new flops stitched in")
    lines.append("  chain   before   after")
    for index, (a, b) in enumerate(zip(before.group(1).split(), after.group(1).split())):
        lines.append(f"  {index:5d} {int(a):8d} {int(b):7d}")
elif after:
    lines.append("")
    lines.append(f"Scan chains: no chain of this level's own flops starts at its scan_in ports, "
                 f"and the ECO added {after.group(2)} flops")

violations = re.findall(r"Number of violations = (\d+)", log)
antenna = re.findall(r"antenna round (\d+): (\d+) violating nets", log)
lines.append("")
lines.append("Detailed routing")
if violations:
    lines.append(f"  DRC violations after the last pass: {violations[-1]}")
for round_number, count in antenna:
    lines.append(f"  antenna check, round {round_number}: {count} nets")
final_antenna = re.search(r"antenna check after repair: (\d+) violating nets", log)
if final_antenna:
    lines.append(f"  antenna check after repair: {final_antenna.group(1)} nets")

timing = {}
for corner in ("slow", "fast"):
    path = reports / f"timing_{corner}.tsv"
    for line in path.read_text().splitlines()[1:]:
        group, count, setup, hold = line.split("\t")
        timing.setdefault(group, {"count": count})[corner] = (setup, hold)
lines.append("")
lines.append("Changed endpoints on sign-off's extraction of the result, worst slack (ns) per group")
width = max(len(group) for group in timing) if timing else 10
lines.append(f"  {'group':{width}s}  count  setup slow  setup fast  hold slow  hold fast")


def number(text):
    return float(text) if text != "-" else float("inf")


for group in sorted(timing, key=lambda g: min(number(timing[g].get("slow", ("-", "-"))[0]),
                                                 number(timing[g].get("fast", ("-", "-"))[1]))):
    row = timing[group]
    slow = row.get("slow", ("-", "-"))
    fast = row.get("fast", ("-", "-"))
    lines.append(f"  {group:{width}s} {row['count']:>6s} {slow[0]:>11s} {fast[0]:>11s} {slow[1]:>10s} {fast[1]:>10s}")
for corner in ("slow", "fast"):
    path_log = (result / "logs" / f"{timing_log}_{corner}.log").read_text()
    for kind, value in re.findall(r"worst slack (max|min) (-?[\d.]+)", path_log)[:2]:
        lines.append(f"  whole design, {corner} corner, {'setup' if kind == 'max' else 'hold'}: {value}")

lines.append("")
lines.append("Endpoints, registers and cone cells from cone_diff.py")
lines += [f"  {line}" for line in changes[1:]]

(reports / "eco_report.txt").write_text("\n".join(lines) + "\n")

# boxes for eco_picture.py: kept cells, then removed and added ones on top
with open(result / "objects" / "picture_boxes.txt", "w") as handle:
    handle.write("die " + " ".join(boxes["die"]) + "\n")
    for name in sorted(kept):
        kind = "macro" if not base[name][0].startswith("sg13g2_") else "kept"
        handle.write(f"{kind} {' '.join(boxes[('final', name)])}\n")
    for name in removed:
        handle.write(f"removed {' '.join(boxes[('base', name)])}\n")
    for name in added:
        handle.write(f"added {' '.join(boxes[('final', name)])}\n")

generator = "flow/release_1_1/eco_report.py"
(reports / "cells_added.txt").write_text(
    f"# generated by {generator}: cells that the ECO added\n" + "".join(f"{plain(n)}\n" for n in added))
(reports / "cells_removed.txt").write_text(
    f"# generated by {generator}: cells that the ECO removed\n" + "".join(f"{plain(n)}\n" for n in removed))
# sign-off's frozen check counts no diode as a change, and fails on an
# exception that matches none
listed = sorted({name for name in set(removed) | set(moved) if "antenna" not in base[name][0]}
                | {name for name in added if flop(final[name][0]) or "clock_leaf" in name or re.search(r"skew\d*_buffer", name)}
                | {name for name in re.findall(r"skew: cell (\S+) behind", log) if name in final})
(reports / "frozen_except.toml").write_text(
    f"# generated by {generator} from the cell lists of the start and final databases; do not edit\n"
    "# Cells of the start database that the ECO removed or moved, diodes aside, then the flops, clock leaf buffers and clock skew buffers that it added, and the kept flops and clock gates behind skew buffers\n"
    "except = [\n" + "".join(f'  "{plain(name)}",\n' for name in listed) + "]\n")
print((reports / "eco_report.txt").read_text())
