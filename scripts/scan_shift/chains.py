#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist and write the testbench hookup."""

import argparse
import re
import sys
from collections import defaultdict

BUFFERS = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOPS = re.compile(r"sg13g2_df\w+$")
LATCHES = re.compile(r"sg13g2_dl[lh]\w+$")
CONSTANT = re.compile(r"^1'b[01xz]$")
NET = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, flags=re.M)
        if len(modules) != 1:
            sys.exit(f"SCAN FAIL: {path} holds {len(modules)} modules, a flat netlist is needed")
        self.name = modules[0]
        body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]

        self.inputs = {}
        self.outputs = {}
        self.ranges = {}
        self.cells = {}
        self.alias = {}
        statements = [" ".join(statement.split()) for statement in body.split(";")]
        assigns = []
        for statement in statements:
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire|reg)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip().lstrip("\\")
                    if high is not None:
                        self.ranges[name] = (int(high), int(low))
                    if kind == "input":
                        self.inputs[name] = self.ranges.get(name)
                    elif kind == "output":
                        self.outputs[name] = self.ranges.get(name)
                continue
            if statement.startswith("assign "):
                assigns.append(statement[7:])
                continue
            cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not cell:
                sys.exit(f"SCAN FAIL: can't read the statement: {statement[:80]}")
            master, instance, pins = cell.groups()
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
                bits = self.bits(expression)
                if len(bits) == 1:
                    connections[pin] = bits[0]
            self.cells[instance.lstrip("\\")] = (master, connections)

        # Assigns join nets, so each bit is named by one member of its group.
        for assign in assigns:
            left, right = assign.split("=", 1)
            left_bits, right_bits = self.bits(left), self.bits(right)
            if len(left_bits) != len(right_bits):
                sys.exit(f"SCAN FAIL: can't read the assign: {assign[:80]}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)

        self.loads = defaultdict(list)
        for instance, (master, connections) in self.cells.items():
            for pin, net in list(connections.items()):
                net = self.find(net)
                connections[pin] = net
                if not self.is_output(master, pin):
                    self.loads[net].append((instance, pin))

    def bits(self, expression):
        """Bits of a net expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in re.split(r",(?![^\[]*\])", expression.strip("{} ")):
                result += self.bits(part)
            return result
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", expression)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).lower()
            if base == "h":
                digits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else f"{int(d, 16):04b}"
                                 for d in digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{d}" for d in digits]
        if not expression:
            return []
        match = NET.fullmatch(expression)
        if not match:
            sys.exit(f"SCAN FAIL: can't read the net {expression[:80]}")
        name, high, low = match.groups()
        name = name.lstrip("\\")
        if high is None and name in self.ranges:
            high, low = self.ranges[name]
        elif high is not None and low is None:
            return [f"{name}[{high}]"]
        elif high is None:
            return [name]
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # Constants and ports stay the names of their groups.
        if CONSTANT.match(a) or a.split("[")[0] in self.inputs or a.split("[")[0] in self.outputs:
            a, b = b, a
        if CONSTANT.match(a):
            sys.exit(f"SCAN FAIL: constants {a} and {b} are joined")
        self.alias[a] = b

    @staticmethod
    def is_output(master, pin):
        return pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO") or pin.startswith("A_DOUT")

    def reference(self, net):
        """The net as the testbench names it inside the netlist."""
        base, _, index = net.rpartition("[")
        if base in self.ranges:
            return f"dut.\\{base} [{index}"
        return f"dut.\\{net} "

    def port_bits(self, name, ports):
        if name not in ports:
            return []
        if ports[name] is None:
            return [self.find(name)]
        high, low = ports[name]
        return [self.find(f"{name}[{bit}]") for bit in range(min(high, low), max(high, low) + 1)]


def trace(netlist, start, end):
    """Follow one chain from a scan_in bit to its scan_out bit."""
    flops, lockups, inverted = [], [], False
    net, seen = start, set()
    while True:
        found = []
        frontier = [(net, False)]
        while frontier:
            current, flipped = frontier.pop()
            if current == end:
                found.append(("port", None, flipped))
            for instance, pin in netlist.loads.get(current, []):
                master, connections = netlist.cells[instance]
                if SCAN_FLOPS.match(master) and pin == "SCD":
                    found.append(("flop", instance, flipped))
                elif LATCHES.match(master) and pin == "D":
                    found.append(("latch", instance, flipped))
                elif BUFFERS.match(master) and pin == "A" and "X" in connections:
                    frontier.append((connections["X"], flipped))
                elif INVERTERS.match(master) and pin == "A" and "Y" in connections:
                    frontier.append((connections["Y"], not flipped))
        if len(found) != 1:
            where = flops[-1] if flops else start
            what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            return None, f"after {where} the chain reaches {what}"
        kind, instance, flipped = found[0]
        inverted ^= flipped
        if kind == "port":
            return (flops, lockups, inverted), None
        if instance in seen:
            return None, f"the chain loops at {instance}"
        seen.add(instance)
        connections = netlist.cells[instance][1]
        if "Q" not in connections:
            return None, f"{instance} has no Q net"
        if kind == "flop":
            flops.append(instance)
        else:
            lockups.append(instance)
        net = connections["Q"]



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("hookup")
    parser.add_argument("--core-clock-from-scan", action="store_true",
                        help="drive clk_core with scan_clk, as the top does for a partition")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    scan_in = netlist.port_bits("scan_in", netlist.inputs)
    scan_out = netlist.port_bits("scan_out", netlist.outputs)
    if not scan_in or len(scan_in) != len(scan_out):
        sys.exit(f"SCAN FAIL: {netlist.name} has {len(scan_in)} scan_in and {len(scan_out)} scan_out bits")

    scan_flops = [name for name, (master, _) in netlist.cells.items() if SCAN_FLOPS.match(master)]
    plain_flops = [name for name, (master, _) in netlist.cells.items() if PLAIN_FLOPS.match(master)]
    open_inputs = [name for name in scan_flops
                   if CONSTANT.match(netlist.cells[name][1].get("SCD", "1'b0"))]
    if not scan_flops or len(open_inputs) == len(scan_flops):
        sys.exit(f"SCAN FAIL: the chains are not stitched ({len(scan_flops)} scan flops, "
                 f"{len(open_inputs)} with an open or tied scan input, {len(plain_flops)} plain flops)")

    chains, problems = [], []
    for index, (first, last) in enumerate(zip(scan_in, scan_out)):
        if first not in netlist.loads:
            problems.append(f"chain {index}: {first} drives nothing, the chain is not stitched")
            chains.append(None)
            continue
        chain, problem = trace(netlist, first, last)
        if problem:
            problems.append(f"chain {index}: {problem}")
        chains.append(chain)

    print(f"{netlist.name}: {len(scan_flops)} scan flops, {len(plain_flops)} plain flops")
    print("chain   length   lockups   inverted   first flop -> last flop")
    on_chain = set()
    for index, chain in enumerate(chains):
        if chain is None:
            print(f"{index:5d}   broken")
            continue
        flops, lockups, inverted = chain
        on_chain.update(flops)
        ends = f"{flops[0]} -> {flops[-1]}" if flops else "(empty)"
        print(f"{index:5d}   {len(flops):6d}   {len(lockups):7d}   {'yes' if inverted else 'no':>8}   {ends}")
    missing = [name for name in scan_flops if name not in on_chain] + plain_flops
    if missing:
        problems.append(f"{len(missing)} flops are on no chain, e.g. {', '.join(missing[:5])}")
    if any(chain is not None and not chain[0] for chain in chains):
        problems.append("a chain holds no flop")
    if problems:
        for problem in problems:
            print("SCAN FAIL: " + problem)
        sys.exit(1)

    # reset and set pins of every sequential cell
    reset_nets = set()
    for name, (master, connections) in netlist.cells.items():
        if SCAN_FLOPS.match(master) or PLAIN_FLOPS.match(master) or LATCHES.match(master):
            for pin in ("RESET_B", "SET_B"):
                if pin in connections:
                    reset_nets.add(connections[pin])
    reset_nets = sorted(reset_nets)
    print(f"{len(reset_nets)} distinct nets drive reset or set pins")

    with open(arguments.hookup, "w") as hookup:
        count = len(chains)
        hookup.write(f"localparam int CHAINS = {count};\n")
        hookup.write(f"localparam int RESET_NETS = {len(reset_nets)};\n\n")
        hookup.write("logic [CHAINS-1:0] scan_in = 'x;\nwire [CHAINS-1:0] scan_out;\n\n")
        hookup.write("int length [CHAINS];\nbit inverted [CHAINS];\n")
        hookup.write("initial begin\n")
        for index, (flops, _, inverted) in enumerate(chains):
            hookup.write(f"  length[{index}] = {len(flops)};\n")
            hookup.write(f"  inverted[{index}] = {int(inverted)};\n")
        hookup.write("end\n\n")

        hookup.write("wire [RESET_NETS-1:0] reset_pins;\n")
        for index, net in enumerate(reset_nets):
            value = net if CONSTANT.match(net) else netlist.reference(net)
            hookup.write(f"assign reset_pins[{index}] = {value};\n")
        hookup.write("\nfunction automatic string reset_name(int index);\n  case (index)\n")
        for index, net in enumerate(reset_nets):
            hookup.write(f"    {index}: return \"{net}\";\n")
        hookup.write("    default: return \"?\";\n  endcase\nendfunction\n\n")

        # Inputs that the shift does not use are held at 0, resets inactive.
        connections = []
        clocks = 0
        for port, width in sorted(netlist.inputs.items()):
            if port in ("scan_clk", "scan_in"):
                value = port
            elif port == "clk_core" and arguments.core_clock_from_scan:
                value = "scan_clk"
            elif port in ("scan_en", "scan_mode", "rst_n", "hresetn"):
                value = "1'b1"
            elif re.match(r"(rck\d*|clk_core|hclk)$", port):
                value = f"functional_clock[{clocks}]"
                clocks += 1
            else:
                value = "'0"
            connections.append(f"    .{port}({value})")
        for port in sorted(netlist.outputs):
            connections.append(f"    .{port}({'scan_out' if port == 'scan_out' else ''})")
        if clocks > 8:
            sys.exit("SCAN FAIL: more functional clocks than the testbench drives")
        hookup.write(f"{netlist.name} dut (\n" + ",\n".join(connections) + "\n);\n")


if __name__ == "__main__":
    main()
