# Netlists and cell functions for the metal ECO

import gzip
import hashlib
import random
import re


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty functions

class Expression:
    """A Liberty Boolean function, compiled to Python on integers used as bit vectors."""

    def __init__(self, text):
        self.text = text
        self.names = []
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read the function {text!r}")
        self.code = self.python(self.tree)
        self.function = eval(f"lambda v, M: {self.code}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("|", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("^", terms)

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("&", terms)

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("!", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"unbalanced parentheses in {self.text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token!r} in {self.text!r}")
        else:
            if token not in self.names:
                self.names.append(token)
            node = ("var", token)
        while self.peek() == "'":
            self.take()
            node = ("!", node)
        return node

    def python(self, node):
        kind = node[0]
        if kind == "var":
            return f"v[{self.names.index(node[1])}]"
        if kind == "const":
            return "M" if node[1] else "0"
        if kind == "!":
            return f"({self.python(node[1])} ^ M)"
        return "(" + f" {kind} ".join(self.python(term) for term in node[1]) + ")"

    def verilog(self, values, node=None):
        """Verilog text of the function with each name replaced by values[name]"""
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return "1'b1" if node[1] else "1'b0"
        if kind == "!":
            return f"~{self.verilog(values, node[1])}"
        return "(" + f" {kind} ".join(self.verilog(values, term) for term in node[1]) + ")"

    def evaluate(self, values, mask):
        """values maps each name to a bit vector"""
        return self.function([values[name] for name in self.names], mask)


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.widths = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.inverted_state = False

    def base_name(self):
        return re.sub(r"_ASAP7_75t_(SL|SRAM|L|R)$", "", self.name)


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
KEPT = {"direction", "function", "clock", "bus_type", "state_function", "clock_gate_out_pin", "next_state",
        "clocked_on", "data_in", "enable", "bit_width", "clock_gating_integrated_cell"}


class Library:
    """The logic of each cell of some Liberty files: pins, output functions, and flop, latch or clock gate."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            with open_text(path) as source:
                self.read(source)

    def read(self, source):
        stack = []
        types = {}
        cell = None
        group = None
        for line in source:
            opening = "{" in line
            closing = "}" in line
            if opening:
                match = GROUP.match(line)
                kind, argument = (match.group(1), match.group(2).strip().strip('"')) if match else ("", "")
                stack.append(kind)
                depth = len(stack)
                if kind == "cell" and depth == 2:
                    cell = Cell(argument) if argument not in self.cells else None
                    group = None
                elif cell and depth == 3 and kind in ("pin", "bus", "ff", "latch", "memory"):
                    group = {"kind": kind, "name": argument}
                    if kind == "memory":
                        cell.kind = "macro"
                elif kind == "type" and depth == 2:
                    group = {"kind": kind, "name": argument}
            elif ":" in line and group is not None and len(stack) == (2 if group["kind"] == "type" else 3):
                match = ATTRIBUTE.match(line)
                if match and match.group(1) in KEPT:
                    group[match.group(1)] = match.group(2).strip()
            elif ":" in line and cell and len(stack) == 2 and "clock_gating_integrated_cell" in line:
                cell.kind = "gate"
            if closing and not (opening and line.rstrip().endswith("{")):
                for _ in range(line.count("}")):
                    kind = stack.pop() if stack else ""
                    depth = len(stack) + 1
                    if depth == 3 and cell and group is not None and kind == group["kind"]:
                        self.add_group(cell, group, types)
                        group = None
                    elif depth == 2 and kind == "type" and group is not None:
                        if "bit_width" in group:
                            types[group["name"]] = int(group["bit_width"])
                        group = None
                    elif depth == 2 and kind == "cell" and cell:
                        self.finish(cell)
                        self.cells[cell.name] = cell
                        cell = None

    def add_group(self, cell, group, types):
        kind = group["kind"]
        if kind in ("pin", "bus"):
            pin = group["name"]
            direction = group.get("direction")
            if kind == "bus":
                cell.widths[pin] = types.get(group.get("bus_type"), 1)
            if direction == "input":
                cell.inputs.append(pin)
                if group.get("clock") == "true":
                    cell.clocks.add(pin)
            elif direction == "output":
                function = group.get("function")
                if group.get("state_function") or group.get("clock_gate_out_pin") == "true" or not function:
                    cell.outputs[pin] = None
                else:
                    cell.outputs[pin] = Expression(function)
        elif kind in ("ff", "latch") and cell.kind != "macro":
            names = [part.strip() for part in group["name"].split(",")]
            cell.kind = "flop" if kind == "ff" else "latch"
            cell.state = names
            cell.next_state = Expression(group.get("next_state") or group.get("data_in"))
            cell.clocked_on = Expression(group.get("clocked_on") or group.get("enable"))
            cell.clocks.update(cell.clocked_on.names)
            cell.inverted_state = names[0].endswith("N")

    def finish(self, cell):
        if cell.kind == "gate":
            cell.clocks.add("CLK")
        elif cell.kind == "comb" and not cell.inputs and cell.outputs:
            cell.kind = "tie"
        elif cell.kind == "comb" and any(function is None for function in cell.outputs.values()):
            cell.kind = "macro"

    def find(self, name):
        return self.cells.get(name)


# Verilog netlists

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdo][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text + " "):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", other))
    return tokens


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    """A flat netlist: instances with their pins on nets (names), ports and aliases from assign statements."""

    def __init__(self, path, library):
        self.library = library
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        self.ranges = {}
        with open(path) as source:
            self.parse(tokenize(source.read()))
        self.resolve()

    def parse(self, tokens):
        position = 0

        def take():
            nonlocal position
            token = tokens[position]
            position += 1
            return token

        def peek(offset=0):
            return tokens[position + offset] if position + offset < len(tokens) else ("eof", "")

        def expression():
            kind, value = take()
            if kind == "sym" and value == "{":
                parts = []
                while True:
                    parts.extend(expression())
                    kind, value = take()
                    if value == "}":
                        return parts
            if kind == "const":
                width, digits = value.split("'")
                bits = bin(int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0]]))[2:]
                bits = bits.zfill(int(width))[-int(width):]
                return ["1'b" + bit for bit in bits]
            if kind != "id":
                raise ValueError(f"unexpected {value!r} in a connection")
            if peek()[1] == "[":
                take()
                high = int(take()[1])
                low = high
                if peek()[1] == ":":
                    take()
                    low = int(take()[1])
                take()
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            if value in self.ranges:
                high, low = self.ranges[value]
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            return [value]

        while position < len(tokens):
            kind, value = take()
            if kind != "id":
                continue
            if value == "module":
                while take()[1] != ";":
                    pass
            elif value in ("input", "output", "inout", "wire"):
                bus = None
                if peek()[1] == "[":
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    bus = (high, low)
                while True:
                    kind, name = take()
                    if bus:
                        self.ranges[name] = bus
                    bits = [name] if not bus else [f"{name}[{index}]" for index in
                                                   range(bus[0], bus[1] + (-1 if bus[0] >= bus[1] else 1),
                                                         -1 if bus[0] >= bus[1] else 1)]
                    if value == "input":
                        self.inputs.extend(bits)
                    elif value == "output":
                        self.outputs.extend(bits)
                    elif value == "inout":
                        raise ValueError(f"inout port {name} is not handled")
                    if take()[1] == ";":
                        break
            elif value == "assign":
                left = expression()
                take()
                right = expression()
                take()
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif value == "endmodule":
                continue
            else:
                cell = value
                kind, name = take()
                if peek()[1] == "#":
                    raise ValueError(f"parameters on {name} are not handled")
                take()
                pins = {}
                while peek()[1] != ")":
                    if take()[1] != ".":
                        raise ValueError(f"instance {name} connects by order")
                    pin = take()[1]
                    take()
                    if peek()[1] == ")":
                        bits = []
                    else:
                        bits = expression()
                    take()
                    width = len(bits)
                    if width == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{width - 1 - offset}]"] = bit
                    if peek()[1] == ",":
                        take()
                take()
                take()
                self.instances[name] = Instance(name, cell, pins)

    def canonical(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def resolve(self):
        """Find the driver and loads of every net."""
        self.driver = {}
        self.loads = {}
        for port in self.inputs:
            self.driver[self.canonical(port)] = ("port", port)
        for instance in self.instances.values():
            cell = self.library.find(instance.cell)
            if cell is None:
                if instance.pins:
                    raise ValueError(f"no Liberty cell {instance.cell} for {instance.name}")
                continue
            for pin, net in list(instance.pins.items()):
                net = self.canonical(net)
                instance.pins[pin] = net
                base = pin.split("[")[0]
                if base in cell.outputs or pin in cell.outputs:
                    if net in self.driver and not net.startswith("1'b"):
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        for port in self.outputs:
            self.loads.setdefault(self.canonical(port), []).append(("port", port))

    def cell(self, instance):
        return self.library.find(self.instances[instance].cell)


def register_name(instance):
    """The RTL name of a register instance: synthesis appends the kind of flop after a dollar sign."""
    return instance.split("$")[0]


# Random values that both netlists take

class Patterns:
    """Bit vectors of random values for named cut points. Each block of bits draws its ones at its own rate,
    so that decodes of wide buses also see ones."""

    RATES = (1, 1, 2, -2, 3, -3, 5, -5)

    def __init__(self, words=64, seed=1):
        self.block = words * 64 // len(self.RATES)
        self.width = self.block * len(self.RATES)
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.cache = {}

    def value(self, key):
        if key not in self.cache:
            digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
            generator = random.Random(int.from_bytes(digest[:8], "little"))
            bits = 0
            for index, rate in enumerate(self.RATES):
                word = generator.getrandbits(self.block)
                for _ in range(abs(rate) - 1):
                    other = generator.getrandbits(self.block)
                    word = word & other if rate > 0 else word | other
                bits |= word << (index * self.block)
            self.cache[key] = bits
        return self.cache[key]


# Placement

def read_placement(path):
    """Origin in um and master of every component of a DEF file."""
    places = {}
    units = 1000.0
    inside = False
    pending = ""
    with open(path) as source:
        for line in source:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            fields = pending.split()
            pending = ""
            if len(fields) < 3 or fields[0] != "-":
                continue
            name = fields[1].replace("\\", "")
            match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(fields))
            if match:
                places[name] = (fields[2], int(match.group(1)) / units, int(match.group(2)) / units)
            else:
                places[name] = (fields[2], None, None)
    return places
