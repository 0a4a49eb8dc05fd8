#!/usr/bin/env python3
"""Changed endpoints between two synthesis netlists, and the cells that patch them into a layout.

usage: cone_diff.py OLD_NETLIST NEW_NETLIST NEW_RTLIL DATABASE_NETLIST OUT_FOLDER LIBERTY...

OUT_FOLDER gets changes.txt, endpoints.tsv and patch.tsv, whose
tab-separated records cone_eco.tcl builds into the database.
"""
import itertools
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

from netlist import Netlist, cell_kind, escape, liberty, made_up, register_base

old_path, new_path, rtlil_path, database_path, out = sys.argv[1:6]
directions, functions = liberty(sys.argv[6:])
old = Netlist(old_path, directions)
new = Netlist(new_path, directions)
database = Netlist(database_path, directions)
sys.setrecursionlimit(100000)

# Registers renamed by the RTL
# Yosys names a flop after the wire on its output, so a register that comes
# to drive an output port directly takes the port's name. The elaborated
# RTLIL still names its driver cell after the register ($driver$last_set
# with Q on open_set), which pairs the old and new names within an instance.
with open(rtlil_path) as handle:
    aliases = set(re.findall(r"cell \$\w+ \$driver\$(\w+)\n(?:    [^\n]*\n)*?    connect \\Q \\(\w+)\n", handle.read()))
aliases = {(register, wire) for register, wire in aliases if register != wire}
old_bases = {old.register_name(name) for name in old.registers()}
new_bases = {new.register_name(name) for name in new.registers()}
canonical = {}
for register, wire in aliases:
    for base in new_bases - old_bases:
        match = re.match(rf"(.*\.){wire}(\[\d+\])?$", base)
        if match:
            candidate = f"{match.group(1)}{register}{match.group(2) or ''}"
            if candidate in old_bases - new_bases:
                canonical[base] = candidate


def register_key(netlist, name):
    base = netlist.register_name(name)
    return canonical.get(base, base) if netlist is new else base


# Structure by hash-consing: equal cones get equal numbers in every netlist.
# Buffers and delay cells are seen through, drive strengths are dropped, and
# the inputs of a sum or product term are sorted, since the resizer swaps them.
table = {}


def number(key):
    return table.setdefault(key, len(table))


def term_inputs(master, inputs):
    base = re.sub(r"_\d+$", "", master)
    if re.match(r"sg13g2_(n?and|n?or|xn?or)\d$", base):
        return tuple(sorted(value for _, value in inputs))
    if re.match(r"sg13g2_[ao]\d+(oi|ai|o|a)?$", base):
        terms = defaultdict(list)
        for pin, value in inputs:
            terms[pin[0]].append(value)
        return tuple(sorted(tuple(sorted(values)) for values in terms.values()))
    return tuple(inputs)


def structure(netlist, bit):
    memo = netlist.__dict__.setdefault("memo", {})
    if bit in memo:
        return memo[bit]
    if bit.startswith("const "):
        result = number(("const", bit[-1]))
    elif bit not in netlist.driver:
        kind = "port" if netlist.ports.get(bit) == "input" else "undriven"
        result = number((kind, bit))
    else:
        name, pin = netlist.driver[bit]
        master = netlist.cells[name]
        kind = cell_kind(master)
        if kind == "flop":
            result = number(("register", register_key(netlist, name), pin))
        elif kind in ("gate", "macro"):
            result = number((kind, name, pin))
        elif kind == "tie":
            result = number(("const", "1" if "tiehi" in master else "0"))
        elif kind == "buffer":
            (source,) = netlist.inputs(name).values()
            result = structure(netlist, source)
        else:
            inputs = [(pin_name, structure(netlist, source))
                      for pin_name, source in sorted(netlist.inputs(name).items())]
            result = number(("logic", re.sub(r"_\d+$", "", master), pin, term_inputs(master, inputs)))
    memo[bit] = result
    return result


# Endpoints: inputs of registers, clock gates and macros, and output ports
def endpoints(netlist):
    found = {}
    for name, master in netlist.cells.items():
        kind = cell_kind(master)
        if kind not in ("flop", "gate", "macro"):
            continue
        key_name = register_key(netlist, name) if kind == "flop" else name
        for pin, bit in netlist.inputs(name).items():
            found[(kind, key_name, pin)] = structure(netlist, bit)
    for bit, direction in netlist.ports.items():
        if direction == "output":
            found[("port", bit, "")] = structure(netlist, netlist.output_net(bit))
    return found


old_ends = endpoints(old)
new_ends = endpoints(new)

old_registers = {register_key(old, name): name for name in old.registers()}
new_registers = {register_key(new, name): name for name in new.registers()}
added = sorted(set(new_registers) - set(old_registers))
removed = sorted(set(old_registers) - set(new_registers))
# A numbered register keeps its database name: it goes by its output net.
renamed = sorted((old_registers[base], new_registers[base]) for base in set(old_registers) & set(new_registers)
                 if old_registers[base] != new_registers[base] and not made_up(old_registers[base]))

for kind in ("gate", "macro"):
    old_names = {key[1] for key in old_ends if key[0] == kind}
    new_names = {key[1] for key in new_ends if key[0] == kind}
    if old_names != new_names:
        sys.exit(f"{kind} instances differ: {sorted(old_names ^ new_names)[:10]}")


# Proof of the cones that differ in structure only
# ABC restructures logic far from the RTL change, so a cone that differs in
# structure goes into a miter, one output for each endpoint. Fraiging turns
# an output into constant 0 when both sides agree for every value of the
# registers, ports and macro outputs; one that ABC leaves open counts as
# changed.
truth_tables = {}


def truth_table(master, pin, inputs):
    if (master, pin) not in truth_tables:
        python = functions[master][pin].replace("!", " not ").replace("*", " and ").replace("+", " or ")
        rows = []
        for values in itertools.product((0, 1), repeat=len(inputs)):
            if eval(python, {}, dict(zip(inputs, map(bool, values)))):
                rows.append("".join(map(str, values)) + " 1")
        truth_tables[(master, pin)] = rows
    return truth_tables[(master, pin)]


class Miter:
    def __init__(self):
        self.lines = []
        self.leaves = {}
        self.nodes = 0

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
        return self.leaves[key]

    def node(self, inputs, rows):
        self.nodes += 1
        name = f"n{self.nodes}"
        self.lines.append(".names " + " ".join(inputs + [name]))
        self.lines.extend(rows)
        return name

    def signal(self, netlist, bit, memo):
        if bit in memo:
            return memo[bit]
        if bit.startswith("!"):
            result = self.node([self.signal(netlist, bit[1:], memo)], ["0 1"])
        elif bit.startswith("const "):
            result = self.node([], [" 1"] if bit.endswith("1") else [])
        elif bit not in netlist.driver:
            result = self.leaf(("port" if netlist.ports.get(bit) == "input" else "undriven", bit))
        else:
            name, pin = netlist.driver[bit]
            master = netlist.cells[name]
            kind = cell_kind(master)
            if kind == "flop":
                result = self.leaf(("register", register_key(netlist, name)))
                if pin == "Q_N":
                    result = self.node([result], ["0 1"])
            elif kind in ("gate", "macro"):
                result = self.leaf((kind, name, pin))
            elif kind == "tie":
                result = self.node([], [" 1"] if "tiehi" in master else [])
            elif kind == "buffer":
                (source,) = netlist.inputs(name).values()
                result = self.signal(netlist, source, memo)
            else:
                pins = sorted(netlist.inputs(name))
                inputs = [self.signal(netlist, netlist.pins[name][p], memo) for p in pins]
                result = self.node(inputs, truth_table(master, pin, pins))
        memo[bit] = result
        return result


def endpoint_bit(netlist, registers, key):
    kind, name, pin = key
    if kind == "port":
        return netlist.output_net(name)
    return netlist.pins[registers[name] if kind == "flop" else name][pin]


def prove_equal(pairs):
    """indexes of the pairs ((netlist, bit), (netlist, bit)) that ABC proves equal"""
    miter = Miter()
    memos = defaultdict(dict)
    outputs = []
    for index, ((first, first_bit), (second, second_bit)) in enumerate(pairs):
        a = miter.signal(first, first_bit, memos[id(first)])
        b = miter.signal(second, second_bit, memos[id(second)])
        outputs.append(f"m{index}")
        miter.lines.append(f".names {a} {b} m{index}")
        miter.lines.extend(["10 1", "01 1"])
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "miter.blif")
        result = os.path.join(folder, "proved.blif")
        with open(source, "w") as handle:
            handle.write(".model miter\n.inputs " + " ".join(miter.leaves.values()) + "\n")
            handle.write(".outputs " + " ".join(outputs) + "\n")
            handle.write("\n".join(miter.lines) + "\n.end\n")
        subprocess.run(["yosys-abc", "-c", f"read_blif {source}; strash; fraig -C 20000; write_blif {result}"],
                       check=True, stdout=subprocess.DEVNULL)
        with open(result) as handle:
            text = handle.read()
    zero = set()
    for signals, cover in re.findall(r"^\.names ([^\n]*)\n((?:[ 01-]+\n)*)", text, flags=re.M):
        if len(signals.split()) == 1 and cover.strip() in ("", "0"):
            zero.add(signals.strip())
    return {index for index in range(len(pairs)) if f"m{index}" in zero}


candidates = sorted(key for key in new_ends if key in old_ends and new_ends[key] != old_ends[key])
proofs = prove_equal([((old, endpoint_bit(old, old_registers, key)), (new, endpoint_bit(new, new_registers, key)))
                      for key in candidates])
proved = {candidates[index] for index in proofs}
changed = [key for key in candidates if key not in proved]
for kind, name, pin in changed:
    if pin in ("CLK", "GCLK", "SCE") or (kind == "flop" and pin not in ("D", "RESET_B")):
        sys.exit(f"clock or scan pin {name}/{pin} changed: the cone copy handles data pins only")

# Endpoints to patch: changed pins of kept cells, and new registers' data
copies = list(changed)
for base in added:
    name = new_registers[base]
    if not new.cells[name].startswith("sg13g2_dfrbp"):
        sys.exit(f"new register {name} is a {new.cells[name]}: only sg13g2_dfrbp_1 has a scan twin here")
    copies.append(("flop", base, "D"))


# Nets of the database that the new cones take as they are
# Random simulation of both netlists, with the same values on registers,
# ports and macro outputs, pairs each net of the new cones with a net of the
# database that a logic cell drives and that shows the same values. ABC then
# proves each pair, and only proved pairs are reused.
WIDTH = 256
MASK = (1 << WIDTH) - 1
random.seed(11)
leaf_values = {}
evaluators = {}


def leaf_value(key):
    if key not in leaf_values:
        leaf_values[key] = random.getrandbits(WIDTH)
    return leaf_values[key]


def evaluator(master, pin, inputs):
    if (master, pin) not in evaluators:
        python = functions[master][pin].replace("!", "~").replace("*", "&").replace("+", "|")
        evaluators[(master, pin)] = eval(f"lambda {', '.join(inputs)}: {python}")
    return evaluators[(master, pin)]


def value(netlist, bit):
    values = netlist.__dict__.setdefault("values", {})
    if bit in values:
        return values[bit]
    if bit.startswith("const "):
        result = MASK if bit.endswith("1") else 0
    elif bit not in netlist.driver:
        result = leaf_value(("port" if netlist.ports.get(bit) == "input" else "undriven", bit))
    else:
        name, pin = netlist.driver[bit]
        master = netlist.cells[name]
        kind = cell_kind(master)
        if kind == "flop":
            result = leaf_value(("register", register_key(netlist, name)))
            if pin == "Q_N":
                result ^= MASK
        elif kind in ("gate", "macro"):
            result = leaf_value((kind, name, pin))
        elif kind == "tie":
            result = MASK if "tiehi" in master else 0
        elif kind == "buffer":
            (source,) = netlist.inputs(name).values()
            result = value(netlist, source)
        else:
            inputs = netlist.inputs(name)
            pins = sorted(inputs)
            function = evaluator(master, pin, pins)
            result = function(*[value(netlist, inputs[p]) for p in pins]) & MASK
    values[bit] = result
    return result


def source_net(netlist, bit):
    """the net past the buffers that drive it"""
    while bit in netlist.driver:
        name, _ = netlist.driver[bit]
        if cell_kind(netlist.cells[name]) != "buffer":
            break
        (bit,) = netlist.inputs(name).values()
    return bit


# Timing repair in 1.0 strung rebuffer chains on some side paths, which
# cost more than a nanosecond at the slow corner. A net whose driver reads
# through three buffers or more in a row is copied rather than reused, so
# that the new cone reads the net before the chain.
def after_chain(bit):
    name, _ = database.driver[bit]
    for source in database.inputs(name).values():
        depth = 0
        while source in database.driver and cell_kind(database.cells[database.driver[source][0]]) == "buffer":
            (source,) = database.inputs(database.driver[source][0]).values()
            depth += 1
        if depth >= 3:
            return True
    return False


def logic_driven(netlist, bit):
    return bit in netlist.driver and cell_kind(netlist.cells[netlist.driver[bit][0]]) == "logic"


# Up to eight database nets a value pattern, since nets that are rarely 1
# share the pattern of all zeros. A net whose complement is in the database
# is reused through a new inverter.
signatures = defaultdict(list)
for bit in database.driver:
    if logic_driven(database, bit) and not after_chain(bit) and len(signatures[value(database, bit)]) < 8:
        signatures[value(database, bit)].append(bit)

full_cone = set()
stack = [source_net(new, endpoint_bit(new, new_registers, key)) for key in copies]
while stack:
    bit = stack.pop()
    if bit in full_cone or not logic_driven(new, bit):
        continue
    full_cone.add(bit)
    stack.extend(source_net(new, source) for source in new.inputs(new.driver[bit][0]).values())
pairs = []
for bit in sorted(full_cone):
    for polarity, pattern in (("net", value(new, bit)), ("inverted", value(new, bit) ^ MASK)):
        pairs.extend((bit, polarity, match) for match in signatures.get(pattern, []))
proofs = prove_equal([((new, bit), (database, match)) if polarity == "net" else
                      ((new, bit), (database, "!" + match)) for bit, polarity, match in pairs])
reusable = {}
for index in sorted(proofs):
    bit, polarity, match = pairs[index]
    if bit not in reusable or (polarity == "net" and reusable[bit][0] == "inverted"):
        reusable[bit] = [polarity, match]
inverted = sum(1 for polarity, _ in reusable.values() if polarity == "inverted")
print(f"cone nets: {len(full_cone)}, with a database net of the same or opposite values: "
      f"{len({bit for bit, _, _ in pairs})}, proved: {len(reusable)} ({inverted} inverted)")


def reused(bit):
    return reusable.get(bit)


# Cone cells, collected back to registers, ports, macros and reusable nets
cone = set()
stack = [source_net(new, endpoint_bit(new, new_registers, key)) for key in copies]
while stack:
    bit = stack.pop()
    if bit not in new.driver or reused(bit):
        continue
    name, _ = new.driver[bit]
    if cell_kind(new.cells[name]) != "logic" or name in cone:
        continue
    cone.add(name)
    stack.extend(source_net(new, source) for source in new.inputs(name).values())


# Records name database objects as OpenROAD keeps them, and new cells and
# nets by the new netlist's names, which cone_eco.tcl prefixes.
def reference(bit):
    """a database net for a net of the new netlist: new, reused or a leaf's"""
    bit = source_net(new, bit)
    if bit.startswith("const "):
        return ["const", bit[-1]]
    if bit not in new.driver:
        if new.ports.get(bit) == "input":
            return ["port", bit]
        sys.exit(f"net {bit} has no driver")
    name, pin = new.driver[bit]
    master = new.cells[name]
    kind = cell_kind(master)
    if kind == "logic":
        if name in cone:
            return ["new", escape(bit)]
        polarity, match = reused(bit)
        return [polarity, database.odb_net(match)]
    if kind == "flop":
        return ["pin", escape(old_registers.get(register_key(new, name), name)), pin]
    if kind == "tie":
        return ["const", "1" if "tiehi" in master else "0"]
    return ["pin", escape(name), pin]


records = []
for name in sorted(cone):
    records.append(["cell", escape(name), new.cells[name]])
    for pin, bit in sorted(new.pins[name].items()):
        if new.direction(new.cells[name], pin) == "output":
            if bit in new.loads or new.ports.get(bit) == "output":
                records.append(["output", escape(name), pin, escape(bit)])
        else:
            records.append(["input", escape(name), pin] + reference(bit))

# New registers take clock, reset and scan enable from a kept register on the
# same clock and reset nets, chosen in the database by distance.
groups = {}
for base in added:
    pins = new.pins[new_registers[base]]
    group = groups.setdefault((source_net(new, pins["CLK"]), source_net(new, pins["RESET_B"])), len(groups))
    records.append(["register", escape(new_registers[base]), "sg13g2_sdfrbp_1", str(group)])
siblings = defaultdict(list)
for base, name in new_registers.items():
    if base not in old_registers:
        continue
    pins = new.pins[name]
    key = (source_net(new, pins["CLK"]), source_net(new, pins["RESET_B"]))
    if key in groups:
        siblings[groups[key]].append(old_registers[base])
for key, group in groups.items():
    if not siblings[group]:
        sys.exit(f"no kept register on clock {key[0]} and reset {key[1]}")
    for name in sorted(siblings[group]):
        records.append(["sibling", str(group), escape(name)])

for key in copies:
    kind, name, pin = key
    source = reference(endpoint_bit(new, new_registers, key))
    if kind == "port":
        records.append(["endpoint", "port", name, ""] + source)
    elif kind == "flop":
        records.append(["endpoint", "pin", escape(old_registers.get(name, new_registers[name])), pin] + source)
    else:
        records.append(["endpoint", "pin", escape(name), pin] + source)
for base in removed:
    records.append(["remove", escape(old_registers[base])])
for old_name, new_name in renamed:
    records.append(["rename", escape(old_name), escape(new_name)])

with open(os.path.join(out, "patch.tsv"), "w") as handle:
    for record in records:
        handle.write("\t".join(record) + "\n")


# Report by endpoint group: the register or bus without its bit index
def group_name(key):
    kind, name, pin = key
    base = re.sub(r"\[\d+\]$", "", name) if kind in ("flop", "port") else name
    if kind == "flop":
        return base if pin == "D" else f"{base}/{pin}"
    if kind == "port":
        return base
    return base + "/" + re.sub(r"\[\d+\]$", "", pin)


lines = [f"endpoints that differ in structure: {len(candidates)}, proved equal by ABC: {len(proved)}"]
grouped = defaultdict(list)
for key in changed:
    grouped[(key[0], group_name(key))].append(key)
lines.append(f"changed endpoints: {len(changed)} in {len(grouped)} groups")
for (kind, name), keys in sorted(grouped.items()):
    lines.append(f"  {kind:6s} {name} ({len(keys)})")
new_groups = defaultdict(int)
for base in added:
    new_groups[re.sub(r"\[\d+\]$", "", base)] += 1
lines.append(f"new registers: {len(added)} in {len(new_groups)} groups")
for name, count in sorted(new_groups.items()):
    lines.append(f"  {name} ({count})")
lines.append(f"removed registers: {len(removed)}")
lines.extend(f"  {old_registers[base]}" for base in removed)
lines.append(f"renamed registers: {len(renamed)}")
lines.extend(f"  {old_name} -> {new_name}" for old_name, new_name in renamed)
masters = defaultdict(int)
for name in cone:
    masters[new.cells[name]] += 1
reuses = sum(1 for record in records if record[0] in ("input", "endpoint") and record[-2] in ("net", "inverted"))
lines.append(f"cone cells to copy: {len(cone)}, connections to kept nets of the database: {reuses}")
for master, count in sorted(masters.items(), key=lambda item: -item[1]):
    lines.append(f"  {master} {count}")
with open(os.path.join(out, "changes.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")

# Endpoints for the timing report: pin or port, and group
with open(os.path.join(out, "endpoints.tsv"), "w") as handle:
    for key in copies:
        kind, name, pin = key
        group = group_name(key) if key in grouped.get((kind, group_name(key)), []) else \
            re.sub(r"\[\d+\]$", "", name) + " (new)"
        if kind == "port":
            handle.write(f"port\t{name}\t\t{group}\n")
        else:
            instance = new_registers[name] if kind == "flop" else name
            handle.write(f"pin\t{escape(instance)}\t{pin}\t{group}\n")
print("\n".join(lines))
