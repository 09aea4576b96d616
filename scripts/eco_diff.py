#!/usr/bin/env python3
# Logic difference of a new netlist against the base layout, as a patch on base nets

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Expression, Library, Netlist, Patterns, read_placement, register_name  # noqa: E402

# Names that synthesis or the layout made up. A tie cell is paired by name only when the RTL named it.
ANONYMOUS = re.compile(r"(^|\.)_\d+_|\$")
EXPRESSIONS = {}


SPARE_FLOP = re.compile(r"^spare_\d+_flop$")

def log(message):
    print(f"eco: {message}", flush=True)


def expression(text):
    if text not in EXPRESSIONS:
        EXPRESSIONS[text] = Expression(text)
    return EXPRESSIONS[text]


def truth_table(function, inputs):
    """The truth table of a function over the given names, as an integer with bit i for input row i."""
    size = 1 << len(inputs)
    columns = {}
    for index, name in enumerate(inputs):
        columns[name] = sum(1 << row for row in range(size) if row >> index & 1)
    return function.evaluate(columns, (1 << size) - 1)


# Writers of combinational logic over named cut points

class Logic:
    def __init__(self, inputs=None):
        self.inputs = inputs if inputs is not None else {}
        self.lines = []

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"k{len(self.inputs)}"
        return self.inputs[key]


class Blif(Logic):
    """A BLIF model for the prover."""

    def __init__(self):
        super().__init__()
        self.outputs = []

    def constant(self, signal, value):
        self.lines.append(f".names {signal}")
        if value:
            self.lines.append("1")

    def function(self, signal, function, values):
        names = function.names
        inputs = [values[name] for name in names]
        self.table(signal, inputs, truth_table(function, names))

    def table(self, signal, inputs, table):
        size = 1 << len(inputs)
        ones = [row for row in range(size) if table >> row & 1]
        self.lines.append(".names " + " ".join(inputs + [signal]))
        if not inputs:
            if ones:
                self.lines.append("1")
            return
        polarity = "1"
        rows = ones
        if len(ones) > size // 2:
            polarity = "0"
            rows = [row for row in range(size) if not table >> row & 1]
        for row in rows:
            bits = "".join("1" if row >> index & 1 else "0" for index in range(len(inputs)))
            self.lines.append(f"{bits} {polarity}")

    def write(self, path):
        with open(path, "w") as out:
            out.write(".model miter\n")
            out.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            out.write(".outputs " + " ".join(self.outputs) + "\n")
            out.write("\n".join(self.lines) + "\n.end\n")


class Gates(Logic):
    """A Verilog module of primitive gates, as the patch solver reads it."""

    def __init__(self, inputs, prefix):
        super().__init__(inputs)
        self.wires = []
        self.prefix = prefix

    def wire(self):
        name = f"{self.prefix}{len(self.wires)}"
        self.wires.append(name)
        return name

    def constant(self, signal, value):
        self.lines.append(f"buf ({signal}, 1'b{value});")

    def function(self, signal, function, values):
        term = self.build(function.tree, values, signal)
        if term != signal:
            self.lines.append(f"buf ({signal}, {term});")

    def build(self, node, values, target=None):
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return f"1'b{node[1]}"
        output = target or self.wire()
        if kind == "!":
            self.lines.append(f"not ({output}, {self.build(node[1], values)});")
        else:
            gate = {"&": "and", "|": "or", "^": "xor"}[kind]
            terms = [self.build(term, values) for term in node[1]]
            self.lines.append(f"{gate} ({output}, {', '.join(terms)});")
        return output


class Model:
    """One netlist as logic between cut points: ports, registers by RTL name, macro outputs and tie cells."""

    def __init__(self, netlist, tag, holds, paired_ties, ignored_ports, renames=None):
        self.netlist = netlist
        self.library = netlist.library
        self.tag = tag
        self.holds = holds
        self.paired_ties = paired_ties
        self.renames = renames or {}
        self.ignored_ports = ignored_ports
        self.source = {}
        self.registers = {}
        self.macros = []
        self.combinational = []
        self.ids = {}
        for port in netlist.inputs:
            self.source[netlist.canonical(port)] = ("port", port)
        for name, instance in netlist.instances.items():
            cell = self.library.find(instance.cell)
            if cell is None:
                continue
            if cell.kind == "comb":
                self.combinational.append(name)
                continue
            if cell.kind in ("flop", "latch"):
                key = self.register_key(name)
                if key in self.registers:
                    raise SystemExit(f"eco: two registers named {key[4:]} in the {tag} netlist")
                self.registers[key] = name
            elif cell.kind == "macro":
                self.macros.append(name)
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in cell.outputs:
                    self.source[net] = (cell.kind, name, pin)
        self.order = self.sort()
        self.clock_cache = {}

    def sort(self):
        netlist = self.netlist
        driver_of = {}
        for name in self.combinational:
            instance = netlist.instances[name]
            for pin in self.library.find(instance.cell).outputs:
                if pin in instance.pins:
                    driver_of[instance.pins[pin]] = name
        waiting = {}
        users = {}
        ready = []
        for name in self.combinational:
            instance = netlist.instances[name]
            cell = self.library.find(instance.cell)
            inputs = {driver_of[instance.pins[pin]] for pin in cell.inputs
                      if pin in instance.pins and instance.pins[pin] in driver_of}
            waiting[name] = len(inputs)
            for other in inputs:
                users.setdefault(other, []).append(name)
            if not inputs:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.combinational):
            loop = [name for name, count in waiting.items() if count > 0][:5]
            raise SystemExit(f"eco: the {self.tag} netlist has a combinational loop through {loop}")
        return order

    def cell(self, name):
        return self.library.find(self.netlist.instances[name].cell)

    def pin_net(self, name, pin):
        return self.netlist.instances[name].pins.get(pin)

    def register_key(self, name):
        return "reg:" + self.renames.get(name, register_name(name))

    def tie_key(self, name):
        return "tie:" + name if name in self.paired_ties else None

    # Simulation

    def simulate(self, patterns):
        mask = patterns.mask
        values = {"1'b0": 0, "1'b1": mask}
        for net, source in self.source.items():
            values[net] = self.source_value(source, patterns)
        for name in self.order:
            instance = self.netlist.instances[name]
            cell = self.library.find(instance.cell)
            inputs = {pin: values.get(instance.pins.get(pin), 0) for pin in cell.inputs}
            for pin, function in cell.outputs.items():
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = function.evaluate(inputs, mask)
        self.values = values

    def source_value(self, source, patterns):
        mask = patterns.mask
        kind = source[0]
        if kind == "port":
            if source[1] in self.holds:
                return mask if self.holds[source[1]] else 0
            return patterns.value("port:" + source[1])
        if kind in ("flop", "latch"):
            cell = self.cell(source[1])
            state = patterns.value(self.register_key(source[1]))
            first = state ^ mask if cell.inverted_state else state
            return cell.outputs[source[2]].evaluate({cell.state[0]: first, cell.state[1]: first ^ mask}, mask)
        if kind == "macro":
            return patterns.value(f"macro:{source[1]}/{source[2]}")
        if kind == "tie":
            key = self.tie_key(source[1])
            if key:
                return patterns.value(key)
            return mask if self.cell(source[1]).outputs[source[2]].evaluate({}, 1) else 0
        return patterns.value(f"clock:{self.tag}:{source[1]}")

    def value(self, net):
        return self.values.get(net, 0)

    # Clocks

    def clock_path(self, net):
        """Root, inversion and clock gates on the way from a clock pin's net to its source."""
        if net in self.clock_cache:
            return self.clock_cache[net]
        start = net
        gates = []
        inverted = 0
        root = "undriven"
        for _ in range(200):
            driver = self.netlist.driver.get(net)
            if driver is None:
                break
            if driver[0] == "port":
                root = driver[1]
                break
            cell = self.cell(driver[0])
            if cell.kind == "gate":
                gates.append(driver[0])
                net = self.pin_net(driver[0], "CLK")
            elif cell.kind == "comb" and len(cell.inputs) == 1:
                if truth_table(cell.outputs[driver[1]], cell.inputs) == 1:
                    inverted ^= 1
                net = self.pin_net(driver[0], cell.inputs[0])
            else:
                root = f"{cell.kind}:{driver[0]}"
                break
        self.clock_cache[start] = (root, inverted, gates)
        return root, inverted, gates

    def register_clock(self, name):
        cell = self.cell(name)
        root, inverted, gates = self.clock_path(self.pin_net(name, sorted(cell.clocks)[0]))
        edge = inverted ^ (1 if truth_table(cell.clocked_on, cell.clocked_on.names) == 1 else 0)
        return root, edge, gates

    def enable_value(self, gates, mask):
        enable = mask
        for gate in gates:
            enable &= self.value(self.pin_net(gate, "ENA")) | self.value(self.pin_net(gate, "SE"))
        return enable

    def next_value(self, name, mask):
        cell = self.cell(name)
        inputs = {pin: self.value(self.pin_net(name, pin)) for pin in cell.next_state.names}
        value = cell.next_state.evaluate(inputs, mask)
        return value ^ mask if cell.inverted_state else value

    # Registers by next state, output ports and macro data pins

    def points(self):
        points = {}
        for key, name in self.registers.items():
            points[key] = ("reg", name)
        for port in self.netlist.outputs:
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in self.ignored_ports):
                points["out:" + port] = ("out", port)
        for name in self.macros:
            cell = self.cell(name)
            for pin, net in self.netlist.instances[name].pins.items():
                base = pin.split("[")[0]
                if base in cell.inputs and base not in cell.clocks:
                    points[f"pin:{name}/{pin}"] = ("pin", net)
        return points

    def point_value(self, point, patterns):
        mask = patterns.mask
        kind, item = point
        if kind == "reg":
            state = patterns.value(self.register_key(item))
            enable = self.enable_value(self.register_clock(item)[2], mask)
            return (enable & self.next_value(item, mask)) | (enable ^ mask) & state
        if kind == "out":
            return self.value(self.netlist.canonical(item))
        return self.value(item)

    # Logic for the prover and the patch solver

    def signal(self, item, prefix=None):
        if item not in self.ids:
            self.ids[item] = len(self.ids)
        return f"{prefix or self.tag}{self.ids[item]}"

    def emit_net(self, logic, net, emitted, prefix=None):
        """Write the cone of a net down to the cut points, and return its signal."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in emitted:
                stack.pop()
                continue
            signal = self.signal(current, prefix)
            source = self.source.get(current)
            driver = self.netlist.driver.get(current)
            if current in ("1'b0", "1'b1"):
                logic.constant(signal, 1 if current == "1'b1" else 0)
            elif source is not None:
                self.emit_source(logic, signal, source)
            elif driver is None:
                logic.constant(signal, 0)
            else:
                instance = self.netlist.instances[driver[0]]
                function = self.library.find(instance.cell).outputs[driver[1]]
                nets = {pin: instance.pins.get(pin, "1'b0") for pin in function.names}
                missing = [other for other in nets.values() if other not in emitted]
                if missing:
                    stack.extend(missing)
                    continue
                logic.function(signal, function, {pin: self.signal(other, prefix) for pin, other in nets.items()})
            emitted.add(current)
            stack.pop()
        return self.signal(net, prefix)

    def emit_source(self, logic, signal, source):
        kind = source[0]
        if kind == "port":
            if source[1] in self.holds:
                logic.constant(signal, self.holds[source[1]])
            else:
                logic.function(signal, expression("A"), {"A": logic.input("port:" + source[1])})
        elif kind in ("flop", "latch"):
            cell = self.cell(source[1])
            bits = []
            for state in (0, 1):
                first = state ^ 1 if cell.inverted_state else state
                bits.append(cell.outputs[source[2]].evaluate({cell.state[0]: first, cell.state[1]: first ^ 1}, 1))
            if bits[0] == bits[1]:
                logic.constant(signal, bits[0])
            else:
                function = expression("A" if bits[1] else "!A")
                logic.function(signal, function, {"A": logic.input(self.register_key(source[1]))})
        elif kind == "macro":
            logic.function(signal, expression("A"), {"A": logic.input(f"macro:{source[1]}/{source[2]}")})
        elif kind == "tie":
            key = self.tie_key(source[1])
            if key:
                logic.function(signal, expression("A"), {"A": logic.input(key)})
            else:
                logic.constant(signal, self.cell(source[1]).outputs[source[2]].evaluate({}, 1))
        else:
            logic.function(signal, expression("A"), {"A": logic.input(f"clock:{self.tag}:{source[1]}")})

    def emit_enable(self, logic, gates, emitted, prefix=None):
        values = {}
        terms = []
        for index, gate in enumerate(gates):
            values[f"E{index}"] = self.emit_net(logic, self.pin_net(gate, "ENA") or "1'b0", emitted, prefix)
            values[f"T{index}"] = self.emit_net(logic, self.pin_net(gate, "SE") or "1'b0", emitted, prefix)
            terms.append(f"(E{index} + T{index})")
        item = ("enable",) + tuple(gates)
        signal = self.signal(item, prefix)
        if item not in emitted:
            logic.function(signal, expression(" * ".join(terms)), values)
            emitted.add(item)
        return signal

    def emit_point(self, logic, point, emitted, prefix=None, gated=True):
        """The signal of a compare point. A register gives its next state, through its clock gates when gated."""
        kind, item = point
        if kind == "out":
            return self.emit_net(logic, self.netlist.canonical(item), emitted, prefix)
        if kind == "pin":
            return self.emit_net(logic, item, emitted, prefix)
        cell = self.cell(item)
        values = {pin: self.emit_net(logic, self.pin_net(item, pin) or "1'b0", emitted, prefix)
                  for pin in cell.next_state.names}
        next_signal = self.signal(("next", item), prefix)
        if ("next", item) not in emitted:
            function = expression(f"!({cell.next_state.text})") if cell.inverted_state else cell.next_state
            logic.function(next_signal, function, values)
            emitted.add(("next", item))
        gates = self.register_clock(item)[2]
        if not gates or not gated:
            return next_signal
        enable = self.emit_enable(logic, gates, emitted, prefix)
        signal = self.signal(("effective", item), prefix)
        if ("effective", item) not in emitted:
            logic.function(signal, expression("(E * N) + (!E * S)"),
                           {"E": enable, "N": next_signal, "S": logic.input(self.register_key(item))})
            emitted.add(("effective", item))
        return signal


def prove(blif, pairs, folder, name, abc):
    """Prove which pairs of signals are equal, or complementary when their flag is set. Returns the indices of
    the pairs proved."""
    outputs = []
    for index, (first, second, complement) in enumerate(pairs):
        output = f"m{index}"
        blif.table(output, [first, second], 0b1001 if complement else 0b0110)
        outputs.append(output)
    blif.outputs = outputs
    source = os.path.join(folder, f"{name}.blif")
    result = os.path.join(folder, f"{name}_proved.blif")
    blif.write(source)
    started = time.time()
    run = subprocess.run([abc, "-c", f"read_blif {source}; strash; fraig -p -C 20000; write_blif {result}"],
                         capture_output=True, text=True)
    with open(os.path.join(folder, f"{name}.log"), "w") as out:
        out.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(result):
        raise SystemExit(f"eco: the prover failed on {source}, see {name}.log")
    with open(result) as text:
        lines = text.read().split("\n")
    constant = set()
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 2 and fields[0] == ".names":
            following = lines[index + 1].strip() if index + 1 < len(lines) else ""
            if following in ("", "0") or following.startswith("."):
                constant.add(fields[1])
    proved = {index for index, output in enumerate(outputs) if output in constant}
    log(f"{name}: {len(proved)} of {len(pairs)} pairs proved equal in {time.time() - started:.0f} s")
    return proved


class Rectifier:
    """Patch functions for the changed points over nets of the base layout, by the ECO solver of the prover.
    Each base net may feed the patch at a cost that grows with its distance from the changed logic."""

    def __init__(self, base, new, patterns, places, args):
        self.base = base
        self.new = new
        self.patterns = patterns
        self.places = places
        self.args = args

    def net_place(self, net):
        """Centroid of the placed cells on a base net."""
        points = []
        for name, _ in [self.base.netlist.driver.get(net) or ("", "")] + self.base.netlist.loads.get(net, []):
            place = self.places.get(name)
            if place and place[1] is not None:
                points.append((place[1], place[2]))
        if not points:
            return None
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)

    def clock_nets(self):
        base = self.base
        nets = set()
        for name in base.registers.values():
            for pin in base.cell(name).clocks:
                net = base.pin_net(name, pin)
                while net is not None and net not in nets:
                    nets.add(net)
                    driver = base.netlist.driver.get(net)
                    if driver is None or driver[0] == "port":
                        break
                    cell = base.cell(driver[0])
                    if cell.kind == "gate":
                        net = base.pin_net(driver[0], "CLK")
                    elif cell.kind == "comb" and len(cell.inputs) == 1:
                        net = base.pin_net(driver[0], cell.inputs[0])
                    else:
                        break
        return nets

    def gating(self, targets):
        """Settle the clock of every changed and added register. A changed register keeps its base clock gate,
        whose enable must equal the new one; an added one takes the clock of base registers whose gates give
        its enable, or an ungated clock with the enable folded into its next state."""
        base, new, mask = self.base, self.new, self.patterns.mask
        groups = {}
        for name in base.registers.values():
            if base.cell(name).kind == "flop":
                root, edge, gates = base.register_clock(name)
                groups.setdefault((root, edge, tuple(gates)), []).append(name)
        pairs = []
        for index, target in enumerate(targets):
            if target["kind"] == "reg":
                base_gates = base.register_clock(target["base"])[2]
                new_gates = new.register_clock(target["new"])[2]
                if base_gates and not new_gates:
                    raise SystemExit(f"eco: {target['point'][4:]} loses its clock gate, which needs a new gate")
                target["fold"] = bool(new_gates) and not base_gates
                if base_gates and new_gates:
                    pairs.append((index, tuple(base_gates), tuple(new_gates)))
            elif target["kind"] == "new":
                root, edge, new_gates = new.register_clock(target["new"])
                target["group"] = (root, edge, ())
                target["fold"] = bool(new_gates)
                if new_gates:
                    new_enable = new.enable_value(new_gates, mask)
                    for group in groups:
                        if group[:2] == (root, edge) and group[2] and \
                                base.enable_value(list(group[2]), mask) == new_enable:
                            pairs.append((index, group[2], tuple(new_gates)))
        proved = set()
        if pairs:
            blif = Blif()
            emitted_base, emitted_new = set(), set()
            signals = [(base.emit_enable(blif, list(first), emitted_base),
                        new.emit_enable(blif, list(second), emitted_new), False) for _, first, second in pairs]
            proved = prove(blif, signals, self.args.out, "gates", self.args.abc)
        for index, (target_index, first, second) in enumerate(pairs):
            target = targets[target_index]
            if index in proved and target["kind"] == "new" and target["fold"]:
                target["group"] = target["group"][:2] + (first,)
                target["fold"] = False
            if index in proved and target["kind"] == "reg":
                target["same_gate"] = True
        for target in targets:
            if target["kind"] == "reg" and target.get("fold") is False and not target.get("same_gate"):
                base_gates = base.register_clock(target["base"])[2]
                if base_gates:
                    raise SystemExit(f"eco: the clock enable of {target['point'][4:]} changes, which needs a new gate")
            if target["kind"] == "new":
                target["clock_registers"] = sorted(groups.get(target["group"], []))
                if not target["clock_registers"]:
                    raise SystemExit(f"eco: no base register is clocked like {target['new']}")

                # Offer only spare flops on the same clock tree, so that no scan chain gains a crossing between
                # trees without a lockup latch
                target["tree"] = target["group"][0]
                target["tree_spares"] = sorted(name for name in base.registers.values()
                                               if SPARE_FLOP.match(name) and base.cell(name).kind == "flop"
                                               and base.register_clock(name)[0] == target["tree"])
                if not target["tree_spares"]:
                    raise SystemExit(f"eco: no spare flop hangs on the clock tree of {target['tree']}")

    def solve(self, targets, reties):
        base, new = self.base, self.new
        folder = self.args.out
        inputs = {}
        implementation = Gates(inputs, "x")
        specification = Gates(inputs, "y")
        emitted_base, emitted_copy, emitted_new = set(), set(), set()
        outputs = []

        # Changed points, free in the base
        for index, target in enumerate(targets):
            output = f"p{index}"
            outputs.append(output)
            implementation.lines.append(f"buf ({output}, t_{index});")
            if target["kind"] in ("reg", "new"):
                point = ("reg", target["new"])
                signal = new.emit_point(specification, point, emitted_new, gated=target["fold"])
            elif target["kind"] == "out":
                signal = new.emit_point(specification, ("out", target["port"]), emitted_new)
            else:
                signal = new.emit_net(specification, target["net"], emitted_new)
            specification.lines.append(f"buf ({output}, {signal});")

        # Base logic that the patch may use, in both designs. It is the next state of every base register of the
        # changed units and the present logic of each changed point.
        units = {target["point"][4:].split(".")[0] for target in targets}
        context = []
        for key, name in sorted(base.registers.items()):
            if key[4:].split(".")[0] in units and base.cell(name).kind == "flop":
                context.append(("reg", name))
        for target in targets:
            if target["kind"] == "out":
                context.append(("out", target["port"]))
            elif target["kind"] == "pin":
                context.append(("pin", target["base_net"]))
        for index, point in enumerate(context):
            output = f"q{index}"
            outputs.append(output)
            first = base.emit_point(implementation, point, emitted_base, "b", gated=False)
            second = base.emit_point(specification, point, emitted_copy, "c", gated=False)
            implementation.lines.append(f"buf ({output}, {first});")
            specification.lines.append(f"buf ({output}, {second});")
        log(f"patch problem: {len(targets)} changed points, {len(context)} base points as context, "
            f"{len(emitted_base)} base nets")

        # Cost of each base net by distance, leaving out clocks and ties
        anchors = [self.places[target["base"]][1:] for target in targets
                   if target["kind"] == "reg" and self.places.get(target["base"], (None, None))[1] is not None]
        for key in inputs:
            if key.startswith("reg:") and key in base.registers:
                place = self.places.get(base.registers[key])
                if place and place[1] is not None:
                    anchors.append(place[1:])
        center = (sum(x for x, _ in anchors) / max(len(anchors), 1), sum(y for _, y in anchors) / max(len(anchors), 1))
        self.center = center
        excluded = self.clock_nets()
        weights = {}
        signal_net = {}
        for net in emitted_base:
            if not isinstance(net, str) or net in excluded or net.startswith("1'b"):
                continue
            driver = base.netlist.driver.get(net)
            if driver is None or (driver[0] != "port" and (driver[0].startswith("spare") or
                                                           base.cell(driver[0]).kind in ("tie", "gate"))):
                continue
            place = self.net_place(net)
            distance = abs(place[0] - center[0]) + abs(place[1] - center[1]) if place else 200.0
            signal = base.signal(net, "b")
            weights[signal] = 2 + int(distance / 2)
            signal_net[signal] = net
        key_of = {name: key for key, name in inputs.items()}
        for key, name in inputs.items():
            if key.startswith("reg:") and key not in base.registers:
                weights[name] = 1
            elif key.startswith("reg:"):
                place = self.places.get(base.registers[key])
                distance = abs(place[1] - center[0]) + abs(place[2] - center[1]) if place and place[1] else 200.0
                weights[name] = 2 + int(distance / 2)
            elif key.startswith("port:") or key.startswith("macro:"):
                weights[name] = 100

        # Write both designs and solve
        pis = list(inputs.values())
        targets_wires = [f"t_{index}" for index in range(len(targets))]
        for path, logic, extra in (("F.v", implementation, targets_wires), ("G.v", specification, [])):
            with open(os.path.join(folder, path), "w") as out:
                out.write(f"module top({', '.join(pis + outputs)});\n")
                out.write("".join(f"input {name};\n" for name in pis))
                out.write("".join(f"output {name};\n" for name in outputs))
                wires = sorted({word for line in logic.lines for word in re.findall(r"\b[bcnxy]\d+\b", line)})
                out.write("".join(f"wire {name};\n" for name in wires + extra))
                out.write("\n".join(logic.lines) + "\nendmodule\n")
        with open(os.path.join(folder, "weights.txt"), "w") as out:
            for name, weight in weights.items():
                out.write(f"{name} {weight}\n")
        started = time.time()
        for stale in ("patch.v", "out.v"):
            if os.path.exists(os.path.join(folder, stale)):
                os.remove(os.path.join(folder, stale))
        run = subprocess.run([self.args.abc, "-c", "runeco F.v G.v weights.txt"], cwd=folder,
                             capture_output=True, text=True)
        with open(os.path.join(folder, "solve.log"), "w") as out:
            out.write(run.stdout + run.stderr)
        if run.returncode != 0 or "Networks are equivalent" not in run.stdout or \
                not os.path.exists(os.path.join(folder, "patch.v")):
            raise SystemExit(f"eco: the ECO solver found no verified patch, see {folder}/solve.log")
        summary = re.search(r"Patch has (\d+) inputs", run.stdout)
        log(f"patch solved and verified in {time.time() - started:.0f} s with {summary.group(1)} inputs")

        # Read the patch back as Verilog over base nets
        with open(os.path.join(folder, "patch.v")) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        body = text[text.index("module patch"):text.index("endmodule")]
        statements = [statement.strip() for statement in body.split(";")[1:] if statement.strip()]
        patch_inputs = {}
        registers = []
        assigns = []
        wires = []

        def term(name):
            name = name.strip()
            if name.startswith("1'b"):
                return name
            if name.startswith("t_"):
                return f"o{name[2:]}"
            if name in signal_net:
                net = signal_net[name]
                patch_inputs.setdefault(net, f"i{len(patch_inputs)}")
                return patch_inputs[net]
            if name in key_of:
                return self.cut_term(key_of[name], patch_inputs, registers)
            if name not in wires:
                wires.append(name)
            return f"w_{name}"

        for statement in statements:
            match = re.match(r"(and|or|nand|nor|xor|xnor|not|buf)\s*\w*\s*\((.*)\)$", statement, re.S)
            if not match:
                continue
            gate, pins = match.group(1), [pin.strip() for pin in match.group(2).split(",")]
            output = term(pins[0])
            operands = [term(pin) for pin in pins[1:]]
            operator = {"and": " & ", "nand": " & ", "or": " | ", "nor": " | ", "xor": " ^ ", "xnor": " ^ ",
                        "not": "", "buf": ""}[gate]
            value = "(" + operator.join(operands) + ")"
            if gate in ("nand", "nor", "xnor", "not"):
                value = f"~{value}"
            assigns.append((output, value))
        outputs_verilog = [f"o{index}" for index in range(len(targets))]
        ports = list(patch_inputs.values()) + [f"{register}_n" for register, _ in registers] + outputs_verilog
        lines = [f"module eco_patch({', '.join(ports)});"]
        lines += [f"  input {name};" for name in patch_inputs.values()]
        lines += [f"  input {register}_n;" for register, _ in registers]
        lines += [f"  output {name};" for name in outputs_verilog]
        lines += [f"  wire {register} = ~{register}_n;" for register, _ in registers]
        lines += [f"  wire w_{name};" for name in wires]
        lines += [f"  assign {output} = {value};" for output, value in assigns]
        lines.append("endmodule")
        with open(os.path.join(folder, "patch.v"), "w") as out:
            out.write("\n".join(lines) + "\n")

        records = []
        for index, target in enumerate(targets):
            record = {"point": target["point"], "kind": target["kind"], "output": f"o{index}"}
            if target["kind"] == "reg":
                record["sink"] = [target["base"], "D"]
            elif target["kind"] == "new":
                record["register"] = target["new"]
                record["signal"] = self.register_signal(target["point"], registers) + "_n"
                record["clock_registers"] = target["clock_registers"]
                record["tree"] = target["tree"]
                record["tree_spares"] = target["tree_spares"]
            elif target["kind"] == "out":
                record["sink"] = ["port", target["port"]]
            else:
                record["sink"] = target["sink"]
            records.append(record)
        document = {
            "inputs": {signal: net for net, signal in patch_inputs.items()},
            "registers": {f"{register}_n": key for register, key in registers},
            "targets": records,
            "reties": reties,
            "center": center,
        }
        with open(os.path.join(folder, "patch.json"), "w") as out:
            json.dump(document, out, indent=1)
        return len(assigns), len(patch_inputs)

    def register_signal(self, key, registers):
        """The state of an added register. The patch takes its complement, because a scan flop of the kit
        gives only QN."""
        register = "r_" + re.sub(r"[^A-Za-z0-9_]", "_", key[4:])
        if (register, key) not in registers:
            registers.append((register, key))
        return register

    def cut_term(self, key, patch_inputs, registers):
        """A patch term for a cut point: a base net, or the state of an added register."""
        base = self.base
        mask = self.patterns.mask
        if key.startswith("reg:") and key not in base.registers:
            return self.register_signal(key, registers)
        if key.startswith("port:"):
            net = base.netlist.canonical(key[5:])
            patch_inputs.setdefault(net, f"i{len(patch_inputs)}")
            return patch_inputs[net]
        if key.startswith("macro:"):
            name, pin = key[6:].split("/", 1)
            net = base.pin_net(name, pin)
            patch_inputs.setdefault(net, f"i{len(patch_inputs)}")
            return patch_inputs[net]
        if key.startswith("tie:"):
            net = base.pin_net(key[4:], next(iter(base.cell(key[4:]).outputs)))
            patch_inputs.setdefault(net, f"i{len(patch_inputs)}")
            return patch_inputs[net]
        if key.startswith("reg:"):
            name = base.registers[key]
            state = self.patterns.value(key)
            for pin in base.cell(name).outputs:
                net = base.pin_net(name, pin)
                if net is None:
                    continue
                if base.value(net) in (state, state ^ mask):
                    patch_inputs.setdefault(net, f"i{len(patch_inputs)}")
                    signal = patch_inputs[net]
                    return signal if base.value(net) == state else f"~{signal}"
            raise SystemExit(f"eco: no output of {name} carries {key[4:]}")
        raise SystemExit(f"eco: the patch reads {key}, which the base layout cannot give")


def main():
    parser = argparse.ArgumentParser(description="Find the logic of a new netlist that the base layout lacks")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", help="DEF of the base layout, for places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports left out")
    parser.add_argument("--renames", help="file of base instances and the RTL registers that they hold")
    parser.add_argument("--check", action="store_true", help="fail on any difference instead of solving it")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--words", type=int, default=64)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)

    # Read both netlists
    library = Library(args.liberty)
    base_netlist = Netlist(args.base, library)
    new_netlist = Netlist(args.new, library)
    log(f"base {len(base_netlist.instances)} instances, new {len(new_netlist.instances)}")
    holds = {port: int(value) for port, value in (item.split("=") for item in args.hold)}
    renames = {}
    if args.renames:
        with open(args.renames) as source:
            for line in source:
                fields = line.split()
                if len(fields) == 2:
                    renames[fields[0]] = fields[1]

    # Pair the tie cells that the RTL names, to re-tie them. A check reads every tie cell as its value.
    def ties(netlist):
        return {name: instance.cell for name, instance in netlist.instances.items()
                if library.find(instance.cell) and library.find(instance.cell).kind == "tie"}
    base_ties, new_ties = ties(base_netlist), ties(new_netlist)
    paired = set() if args.check else {name for name in base_ties if name in new_ties and not ANONYMOUS.search(name)}
    reties = []
    for name in sorted(paired):
        base_cell, new_cell = library.find(base_ties[name]), library.find(new_ties[name])
        base_level = next(iter(base_cell.outputs.values())).evaluate({}, 1)
        new_level = next(iter(new_cell.outputs.values())).evaluate({}, 1)
        if base_level != new_level:
            reties.append({"tie": name, "net": base_netlist.instances[name].pins[next(iter(base_cell.outputs))],
                           "value": new_level})
    lost = sorted(name for name in new_ties if not ANONYMOUS.search(name) and name not in base_ties)
    if lost and not args.check:
        log(f"warning: {len(lost)} tie cells that the RTL names are not in the base layout, such as {lost[0]}, "
            f"so their values are changed by logic")

    base = Model(base_netlist, "b", holds, paired, args.ignore_port, renames)
    new = Model(new_netlist, "n", holds, paired, args.ignore_port)
    patterns = Patterns(args.words)
    base.simulate(patterns)
    new.simulate(patterns)
    log(f"simulated {patterns.width} patterns")

    # Compare the common points, by simulation and then by proof
    base_points = base.points()
    new_points = new.points()
    added = sorted(key for key in new_points if key not in base_points and key.startswith("reg:"))
    lacking = sorted(key for key in new_points if key not in base_points and not key.startswith("reg:"))
    if lacking:
        raise SystemExit(f"eco: the base layout lacks {lacking[:5]}, which a metal change cannot add")
    common = sorted(key for key in new_points if key in base_points)
    differing = []
    agreeing = []
    for key in common:
        if base.point_value(base_points[key], patterns) != new.point_value(new_points[key], patterns):
            differing.append(key)
        else:
            agreeing.append(key)
    log(f"{len(common)} points in both, {len(differing)} differ by simulation, {len(added)} registers added")
    blif = Blif()
    emitted_base, emitted_new = set(), set()
    pairs = [(base.emit_point(blif, base_points[key], emitted_base),
              new.emit_point(blif, new_points[key], emitted_new), False) for key in agreeing]
    proved = prove(blif, pairs, args.out, "points", args.abc)
    unproved = [key for index, key in enumerate(agreeing) if index not in proved]
    if unproved:
        log(f"{len(unproved)} points agree in simulation but are not proved, so they are patched: {unproved[:5]}")
    differing = sorted(differing + unproved)
    with open(os.path.join(args.out, "diff.txt"), "w") as out:
        out.writelines(f"differs {key}\n" for key in differing)
        out.writelines(f"added {key}\n" for key in added)
        out.writelines(f"retie {item['tie']} {item['value']}\n" for item in reties)

    if args.check:
        log(f"check: {len(common)} points compared, {len(differing)} differ, {len(added)} registers missing "
            f"in {time.time() - started:.0f} s")
        for key in (differing + added)[:20]:
            log(f"check: {key}")
        if differing or added:
            raise SystemExit("eco: CHECK FAILED, the changed layout does not match the new netlist")
        log("CHECK PASSED")
        return

    if not differing and not added and not reties:
        raise SystemExit("eco: the new netlist has no change against the base layout")

    # Describe each point to patch, then solve for the patch
    targets = []
    for key in differing:
        kind, item = new_points[key]
        if kind == "reg":
            base_name = base_points[key][1]
            if base.register_clock(base_name)[:2] != new.register_clock(item)[:2]:
                raise SystemExit(f"eco: {key[4:]} changes clock, which this stage does not do")
            targets.append({"point": key, "kind": "reg", "base": base_name, "new": item})
        elif kind == "out":
            targets.append({"point": key, "kind": "out", "port": item})
        else:
            instance, pin = key[4:].split("/", 1)
            targets.append({"point": key, "kind": "pin", "net": item, "base_net": base_points[key][1],
                            "sink": [instance, pin]})
    targets += [{"point": key, "kind": "new", "new": new.registers[key]} for key in added]
    rectifier = Rectifier(base, new, patterns, read_placement(args.def_file), args)
    gates = inputs = 0
    if targets:
        rectifier.gating(targets)
        gates, inputs = rectifier.solve(targets, reties)
    else:
        with open(os.path.join(args.out, "patch.v"), "w") as out:
            out.write("module eco_patch();\nendmodule\n")
        with open(os.path.join(args.out, "patch.json"), "w") as out:
            json.dump({"inputs": {}, "registers": {}, "targets": [], "reties": reties, "center": [0, 0]}, out)
    log(f"{len(differing)} changed points, {len(added)} added registers, {len(reties)} tie cells to re-tie, "
        f"a patch of {gates} gates on {inputs} base nets, in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
