"""Flat gate-level netlists as Yosys writes them, and Liberty pin directions."""
import re

TOKEN = re.compile(
    r"\(\*.*?\*\)"
    r"|\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{}.,;:=]",
    re.S,
)


def cell_kind(master):
    """flop, gate (clock gate), tie, buffer, logic or macro"""
    if not master.startswith("sg13g2_"):
        return "macro"
    if re.match(r"sg13g2_(s?df|dl[lh]|sdfbb)", master) and not master.startswith("sg13g2_dlygate"):
        return "flop"
    if re.match(r"sg13g2_s?lgcp", master):
        return "gate"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return "buffer"
    return "logic"


def escape(name):
    """an instance or scalar net name as OpenROAD's database keeps it"""
    return name.replace("[", "\\[").replace("]", "\\]")


def made_up(name):
    """an instance name that synthesis numbered rather than took from the RTL"""
    return re.fullmatch(r"_\d+_", name) is not None


def register_base(name):
    """register name without Yosys's cell type suffix"""
    return re.sub(r"\$_[A-Z]*DFF[A-Z]*_[A-Z0-9]+_$", "", name)


def liberty_directions(paths):
    """{cell: {pin or bus: direction}} from Liberty files"""
    return liberty(paths)[0]


def liberty(paths):
    """pin directions {cell: {pin or bus: direction}} and output functions {cell: {pin: expression}}"""
    directions = {}
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and pin not in directions[cell]:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and pin not in functions[cell]:
                    functions[cell][pin] = match.group(1)
    return directions, functions


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}       # bit -> input / output
        self.widths = {}      # vector name -> (msb, lsb)
        self.cells = {}       # instance -> master
        self.sources = {}     # instance -> RTL file of its src attribute
        self.pins = {}        # instance -> {pin bit: net bit}
        self.driver = {}      # net bit -> (instance, pin bit)
        self.loads = {}       # net bit -> [(instance, pin bit)]
        self.aliases = {}     # net bit -> net bit, from assign
        self.vector_bits = set()
        self.directions = directions
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = [t for t in TOKEN.findall(text)]
        self.position = 0
        self.parse()
        self.link()

    # tokens
    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise SyntaxError(f"expected {token}, found {found} at token {self.position}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        while self.next() != "module":
            pass
        self.module = self.name(self.next())
        while self.next() != ";":
            pass
        attribute = None
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token.startswith("(*"):
                attribute = token
                continue
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(self.name(token), attribute)
            attribute = None

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            width = (msb, lsb)
        names = [self.name(self.next())]
        while self.peek() == ",":
            self.next()
            names.append(self.name(self.next()))
        self.expect(";")
        for name in names:
            if width:
                self.widths[name] = width
            if kind in ("input", "output", "inout"):
                for bit in self.bits(name):
                    self.ports[bit] = kind

    def bits(self, name):
        """bits of a whole name, most significant first"""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        bits = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        self.vector_bits.update(bits)
        return bits

    def expression(self):
        """bits of a connection, most significant first; constants as 'const 0' or 'const 1'"""
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise SyntaxError(f"bad concatenation at token {self.position}")
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                number = 0
            else:
                number = int(digits, base)
            width = int(size) if size else 32
            return [f"const {(number >> i) & 1}" for i in range(width - 1, -1, -1)]
        name = self.name(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                self.vector_bits.update(bits)
                return bits
            self.expect("]")
            self.vector_bits.add(f"{name}[{high}]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def instance(self, master, attribute):
        name = self.name(self.next())
        self.cells[name] = master
        if attribute:
            match = re.search(r'src\s*=\s*"([^":]+)', attribute)
            if match:
                self.sources[name] = match.group(1).split("/")[-1]
        connections = {}
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            bits = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.pins[name] = connections

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise KeyError(f"no Liberty view of {master}")
        base = pin.split("[")[0]
        if pin in pins:
            return pins[pin]
        if base in pins:
            return pins[base]
        raise KeyError(f"no pin {pin} on {master}")

    def resolve_alias(self, bit):
        seen = 0
        while bit in self.aliases:
            bit = self.aliases[bit]
            seen += 1
            if seen > 1000:
                raise ValueError(f"assign loop at {bit}")
        return bit

    def link(self):
        for name, connections in self.pins.items():
            master = self.cells[name]
            for pin, bit in list(connections.items()):
                bit = self.resolve_alias(bit)
                connections[pin] = bit
                if self.direction(master, pin) == "output":
                    if bit in self.driver:
                        raise ValueError(f"net {bit} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))

    def inputs(self, name):
        master = self.cells[name]
        return {pin: bit for pin, bit in self.pins[name].items() if self.direction(master, pin) != "output"}

    def output_net(self, bit):
        """the net that an output port shows, past any assign"""
        return self.resolve_alias(bit)

    def odb_net(self, bit):
        """the net's name in OpenROAD's database, which escapes the brackets of a scalar"""
        return bit if bit in self.vector_bits else escape(bit)

    def register_name(self, name):
        """a register's name, or its output net's where synthesis numbered the cell"""
        if made_up(name):
            return self.pins[name].get("Q", name)
        return register_base(name)

    def registers(self):
        return [name for name, master in self.cells.items() if cell_kind(master) == "flop"]
