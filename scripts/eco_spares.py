#!/usr/bin/env python3
# Free spare cells of the base layout, and the patch laid onto them

import argparse
import fnmatch
import itertools
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Library, Netlist, open_text, read_placement, register_name  # noqa: E402


def log(message):
    print(f"eco: {message}", flush=True)


def truth_table(function, inputs):
    size = 1 << len(inputs)
    columns = {name: sum(1 << row for row in range(size) if row >> index & 1) for index, name in enumerate(inputs)}
    return function.evaluate(columns, (1 << size) - 1)


def tie_nets(netlist):
    """Nets driven by a tie cell, with their level."""
    levels = {}
    for name, instance in netlist.instances.items():
        cell = netlist.library.find(instance.cell)
        if cell is not None and cell.kind == "tie":
            for pin, net in instance.pins.items():
                levels[net] = cell.outputs[pin].evaluate({}, 1)
    return levels


def scan_only(netlist, net, depth=0):
    """True when a net feeds nothing but scan inputs, scan outputs and buffers of the chains."""
    for name, pin in netlist.loads.get(net, []):
        if name == "port":
            if not pin.startswith("scan_out"):
                return False
            continue
        cell = netlist.library.find(netlist.instances[name].cell)
        if cell.kind == "flop" and pin == "SI":
            continue
        if cell.kind == "latch" and name.startswith("scan_lockup"):
            continue
        if cell.kind == "comb" and len(cell.inputs) == 1 and depth < 8:
            output = next(iter(cell.outputs))
            out_net = netlist.instances[name].pins.get(output)
            if out_net is None or scan_only(netlist, out_net, depth + 1):
                continue
        return False
    return True


def find(args):
    library = Library(args.liberty)
    netlist = Netlist(args.netlist, library)
    places = read_placement(args.def_file)
    ties = tie_nets(netlist)
    rows = []
    counts = {}
    used = {}
    for name in sorted(netlist.instances):
        if not fnmatch.fnmatchcase(name, args.pattern):
            continue
        instance = netlist.instances[name]
        cell = library.find(instance.cell)
        place = places.get(name)
        if cell is None or place is None or place[1] is None:
            continue
        x, y = place[1], place[2]
        if cell.kind == "tie":
            pin = next(iter(cell.outputs))
            net = instance.pins.get(pin)
            rows.append([name, instance.cell, "tie", x, y, net or "-", str(cell.outputs[pin].evaluate({}, 1))])
            continue
        outputs = [instance.pins.get(pin) for pin in cell.outputs if instance.pins.get(pin)]
        if cell.kind == "flop":
            inputs = [instance.pins.get("D")]
            free = all(net in ties for net in inputs) and all(scan_only(netlist, net) for net in outputs)
            extra = instance.pins.get(sorted(cell.clocks)[0], "-")
        elif cell.kind == "gate":
            inputs = [instance.pins.get(pin) for pin in cell.inputs if pin not in cell.clocks]
            free = all(net is None or net in ties for net in inputs) and \
                all(not netlist.loads.get(net) for net in outputs)
            extra = instance.pins.get("CLK", "-")
        elif cell.kind == "comb":
            inputs = [instance.pins.get(pin) for pin in cell.inputs]
            free = all(net is None or net in ties for net in inputs) and \
                all(not netlist.loads.get(net) for net in outputs)
            extra = ",".join(f"{pin}={instance.pins.get(pin, '-')}" for pin in cell.inputs)
        else:
            continue
        if not free:
            used[instance.cell] = used.get(instance.cell, 0) + 1
            continue
        rows.append([name, instance.cell, cell.kind, x, y, outputs[0] if outputs else "-", extra])
        counts[instance.cell] = counts.get(instance.cell, 0) + 1
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "spares.tsv"), "w") as out:
        out.write("name\tmaster\tkind\tx\ty\toutput\tdetail\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    total = sum(counts.values())
    if not total:
        raise SystemExit(f"eco: no free spare cell named {args.pattern} in {args.netlist}")
    log(f"{total} free spare cells of {len(counts)} kinds, {len(used) and sum(used.values())} spares in use")
    for master in sorted(counts):
        log(f"  {master:24s} {counts[master]} free")

    # Liberty of the free logic kinds, without flops, clock gates, ties and delay cells
    logic = {master for master in counts if library.find(master).kind == "comb"
             and not re.match(r"HB\d", master)}
    if not any(re.match(r"INV", master) for master in logic):
        raise SystemExit("eco: no free spare inverter, which mapping needs")

    header = None
    cells = []
    for path in args.liberty:
        with open_text(path) as source:
            text = source.read()
        names = [name for name in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M) if name in logic]
        if not names:
            continue
        part = reduced_liberty(text, set(names))
        first = re.search(r"^\s*cell\s*\(", part, re.M).start()
        header = header or part[:first]
        cells.append(part[first:part.rstrip().rfind("}")])
    # Write one file with the header of the first. The kit's files share their templates, and the mapper wants a
    # single library of three or more kinds.
    with open(os.path.join(args.out, "spares.lib"), "w") as out:
        out.write(re.sub(r"library\s*\(\s*\w+\s*\)", "library (eco_spares)", header, count=1))
        out.write("".join(cells))
        out.write("}\n")


def reduced_liberty(text, keep):
    """A Liberty text with its header and only the named cells."""
    first = re.search(r"^\s*cell\s*\(", text, re.M).start()
    parts = [text[:first]]
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        depth = 1
        index = match.end()
        while depth:
            opening = text.find("{", index)
            closing = text.find("}", index)
            if opening != -1 and opening < closing:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = closing + 1
        if match.group(1) in keep:
            parts.append(text[match.start():index] + "\n")
    parts.append("}\n")
    return "".join(parts)


# Assignment of the mapped patch to spares

def read_spares(path):
    spares = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        for line in source:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            row["x"] = float(row["x"])
            row["y"] = float(row["y"])
            spares.append(row)
    return spares


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Mapped:
    """The patch after mapping onto the spare kinds."""

    def __init__(self, path, library):
        netlist = Netlist(path, library)
        self.netlist = netlist
        self.cells = {}
        for name, instance in netlist.instances.items():
            cell = library.find(instance.cell)
            if cell is None or cell.kind != "comb":
                raise SystemExit(f"eco: the mapped patch holds {instance.cell}, which is no spare logic cell")
            self.cells[name] = instance


def assign(args):
    library = Library(args.liberty)
    with open(args.patch) as source:
        patch = json.load(source)
    base = Netlist(args.netlist, library)
    places = read_placement(args.def_file)
    spares = read_spares(args.spares)
    mapped = Mapped(args.mapped, library)
    netlist = mapped.netlist

    def net_place(net):
        points = []
        for name, _ in [base.driver.get(net) or ("", "")] + base.loads.get(net, []):
            place = places.get(name)
            if place and place[1] is not None:
                points.append((place[1], place[2]))
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Known places of patch signals
    known = {}
    for signal, net in patch["inputs"].items():
        place = net_place(net)
        if place:
            known[signal] = place
    targets = {target["output"]: target for target in patch["targets"]}
    for output, target in targets.items():
        sink = target.get("sink")
        if sink and sink[0] != "port":
            place = places.get(sink[0])
            if place and place[1] is not None:
                known[output] = (place[1], place[2])
    center = tuple(patch.get("center") or (0.0, 0.0))

    # A mapped kind may take any free gate whose function equals its own with each input on one of the kind's
    # inputs or on a tie of the island. A NOR2 may then be an AOI22 with two inputs tied high, or an inverter a
    # NAND2 with one.
    gates = {}
    for spare in spares:
        if spare["kind"] == "comb" and not re.match(r"HB\d", spare["master"]):
            gates.setdefault(spare["master"], []).append(spare)
    flop_spares = [spare for spare in spares if spare["kind"] == "flop"]
    ties = [spare for spare in spares if spare["kind"] == "tie"]
    realizations = {}

    def realize(kind):
        if kind in realizations:
            return realizations[kind]
        cell = library.find(kind)
        output = next(iter(cell.outputs))
        wanted = truth_table(cell.outputs[output], cell.inputs)
        size = 1 << len(cell.inputs)
        columns = {name: sum(1 << row for row in range(size) if row >> index & 1)
                   for index, name in enumerate(cell.inputs)}
        columns.update({"0": 0, "1": (1 << size) - 1})
        found = []
        for master in gates:
            spare_cell = library.find(master)
            if len(spare_cell.outputs) != 1:
                continue
            function = next(iter(spare_cell.outputs.values()))
            for choice in itertools.product(cell.inputs + ["0", "1"], repeat=len(spare_cell.inputs)):
                values = {pin: columns[source] for pin, source in zip(spare_cell.inputs, choice)}
                if function.evaluate(values, (1 << size) - 1) == wanted:
                    found.append((master, dict(zip(spare_cell.inputs, choice)), next(iter(spare_cell.outputs))))
                    break
        if not found:
            raise SystemExit(f"eco: no free spare can stand for {kind}")
        realizations[kind] = found
        return found

    taken = set()

    def standin_cost(kind, master):
        if master == kind:
            return 0.0
        inputs = len(library.find(master).inputs) / max(1, len(library.find(kind).inputs))
        return args.standin * inputs

    def nearest(kind, point):
        """The nearest free spare that can stand for a kind, a stand-in counting farther the more inputs it has"""
        best = None
        for master, pins, output in realize(kind):
            for spare in gates[master]:
                if spare["name"] in taken:
                    continue
                cost = distance((spare["x"], spare["y"]), point) + standin_cost(kind, master)
                if best is None or cost < best[0]:
                    best = (cost, spare, pins, output)
        if best is None:
            raise SystemExit(f"eco: no free spare is left for {kind}")
        taken.add(best[1]["name"])
        return best[1:]

    def tie_net(level, point):
        tie = min((tie for tie in ties if int(tie["detail"]) == level),
                  key=lambda tie: distance((tie["x"], tie["y"]), point))
        return tie["output"]

    edits = []
    report = []
    renames = []
    flops = {}
    listed = read_twins(args.twins) if args.twins else None
    for target in patch["targets"]:
        if target["kind"] != "new":
            continue
        readers = [known[signal] for signal in known]
        point = center if not readers else (sum(x for x, _ in readers) / len(readers),
                                            sum(y for _, y in readers) / len(readers))
        register = target["point"][4:]
        choices = [spare for spare in flop_spares
                   if spare["name"] not in taken and spare["name"] in target["tree_spares"]]
        if listed is not None:
            if register not in listed:
                raise SystemExit(f"eco: {args.twins} lists no spare flop for {register}")
            # A listed flop may come from another tree where its own tree had none left
            choices = [spare for spare in flop_spares
                       if spare["name"] not in taken and spare["name"] == listed[register]]
            if not choices:
                raise SystemExit(f"eco: {listed[register]}, listed for {register}, is taken or not a free spare flop")
        if not choices:
            raise SystemExit(f"eco: no free spare flop is left on the clock tree of {target['tree']}")

        # Prefer a flop already on a clock net of the right kind, which saves moving its clock pin
        clock_nets = {base.instances[name].pins.get("CLK") for name in target["clock_registers"]}
        flop = min(choices, key=lambda spare: distance((spare["x"], spare["y"]), point) +
                   (0.0 if spare["detail"] in clock_nets else args.clock_penalty))
        taken.add(flop["name"])
        flop_cell = library.find(flop["master"])
        output = next(iter(flop_cell.outputs))
        low = flop_cell.outputs[output].evaluate({flop_cell.state[0]: 1 if flop_cell.inverted_state else 0,
                                                  flop_cell.state[1]: 0 if flop_cell.inverted_state else 1}, 1)
        if low != 1:
            raise SystemExit(f"eco: the patch reads the complement of {target['register']}, and {flop['master']} "
                             f"has no inverted output")
        flops[target["signal"]] = flop
        known[target["signal"]] = (flop["x"], flop["y"])
        known[target["output"]] = (flop["x"], flop["y"])

        # Clock it like the nearest base register of its own clock and gate, unless it already is
        if flop["detail"] in clock_nets:
            report.append(f"flop {flop['name']} {flop['master']} holds {target['register']}, "
                          f"and keeps its clock {flop['detail']}")
        else:
            registers = [name for name in target["clock_registers"]
                         if places.get(name) and places[name][1] is not None]
            nearest_register = min(registers, key=lambda name: distance(places[name][1:], (flop["x"], flop["y"])))
            clock_net = base.instances[nearest_register].pins.get("CLK")
            edits.append(["connect", flop["name"], "CLK", clock_net])
            report.append(f"flop {flop['name']} {flop['master']} holds {target['register']}, "
                          f"clocked from {clock_net} of {nearest_register}")
        edits.append(["connect", flop["name"], "D", f"{args.prefix}_{target['output']}"])
        renames.append(f"{flop['name']} {target['point'][4:]}")

    # Lay each cell near the pins that it connects, starting from known places. A net with many loads, such as an
    # enable that reaches every bit of a register, pulls no cell towards its other pins: it gets a buffer tree below.
    cells = list(mapped.cells.items())
    nets_of = {}
    readers = {}
    for name, instance in cells:
        cell = library.find(instance.cell)
        for pin, net in instance.pins.items():
            nets_of.setdefault(net, []).append(name)
            if pin in cell.inputs:
                readers.setdefault(netlist.canonical(net), []).append(name)
    broadcast = {signal for signal, names in readers.items() if len(names) > args.fanout}
    placed = {}

    def cell_point(name):
        instance = mapped.cells[name]
        points = []
        for pin, net in instance.pins.items():
            signal = netlist.canonical(net)
            if signal in broadcast:
                continue
            if signal in known:
                points.append(known[signal])
            for other in nets_of.get(net, []):
                if other in placed and other != name:
                    points.append(placed[other])
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Setup slack of each changed point's sink before the change, and the least of it over the points that each
    # cell reaches, so that the cells on the tightest paths take the nearest spares
    sink_slack = {}
    if args.sink_slack:
        with open(args.sink_slack) as source:
            for line in source:
                pin, setup = line.rstrip("\n").split("\t")[:2]
                sink_slack[pin] = float(setup)
    # A sink that the layout rounds could not bring to the setup margin with one later clock takes the nearest
    # spares first, ahead of every other sink and in the order of its slack in those rounds
    if args.first:
        with open(args.first) as source:
            for line in source:
                pin, setup = line.rstrip("\n").split("\t")[:2]
                sink_slack[pin] = float(setup) - 1e6
    output_slack = {}
    for output, target in targets.items():
        sink = target.get("sink")
        if sink and sink[0] != "port":
            output_slack[netlist.canonical(output)] = sink_slack.get(f"{sink[0]}/{sink[1]}", math.inf)
    criticality = {}
    for name, instance in cells:
        cell = library.find(instance.cell)
        seen, front, worst = set(), [netlist.canonical(instance.pins[next(iter(cell.outputs))])], math.inf
        while front:
            signal = front.pop()
            if signal in seen:
                continue
            seen.add(signal)
            worst = min(worst, output_slack.get(signal, math.inf))
            for other in readers.get(signal, []):
                other_cell = library.find(mapped.cells[other].cell)
                front.append(netlist.canonical(mapped.cells[other].pins[next(iter(other_cell.outputs))]))
        criticality[name] = worst

    remaining = [name for name, _ in cells]
    assignment = {}
    while remaining:
        scored = [(name, cell_point(name)) for name in remaining]
        ready = [item for item in scored if item[1] is not None] or [(remaining[0], center)]
        # Take first a cell on the tightest path, then one of the scarcest kind
        name, point = min(ready, key=lambda item: (criticality[item[0]],
                                                  len(realize(mapped.cells[item[0]].cell))))
        assignment[name] = nearest(mapped.cells[name].cell, point)
        placed[name] = (assignment[name][0]["x"], assignment[name][0]["y"])
        remaining.remove(name)

    # Name the patch nets
    def patch_net(net):
        signal = netlist.canonical(net)
        if signal in patch["inputs"]:
            return patch["inputs"][signal]
        if signal in flops:
            return flops[signal]["output"]
        if signal in ("1'b0", "1'b1"):
            return tie_net(int(signal[-1]), center)
        return f"{args.prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', signal)}"

    for name, instance in cells:
        spare, pins, output = assignment[name]
        cell = library.find(instance.cell)
        present = dict(item.split("=", 1) for item in spare["detail"].split(","))
        for pin, source in pins.items():
            if source in ("0", "1"):
                net = tie_net(int(source), (spare["x"], spare["y"]))
            else:
                net = patch_net(instance.pins.get(source, "1'b0"))
            if present.get(pin) != net:
                edits.append(["connect", spare["name"], pin, net])
        edits.append(["drive", spare["name"], output, patch_net(instance.pins[next(iter(cell.outputs))])])
        standing = "" if spare["master"] == instance.cell else f", standing for {instance.cell}"
        report.append(f"cell {spare['name']} {spare['master']} at {spare['x']:.1f} {spare['y']:.1f} "
                      f"as {name}{standing}")

    # Sinks of the changed points, and the flops' data
    for output, target in targets.items():
        net = patch_net(output)
        if target["kind"] == "new":
            flop = flops[target["signal"]]
            edits = [edit if edit[:3] != ["connect", flop["name"], "D"] else ["connect", flop["name"], "D", net]
                     for edit in edits]
        elif target["sink"][0] == "port":
            edits.append(["port", target["sink"][1], net])
        else:
            edits.append(["connect", target["sink"][0], target["sink"][1], net])

    # Drive each net with many loads through spare buffers, one for each group of nearby loads, and buffer the
    # buffers again while there are more groups than one driver may take
    spare_place = {spare["name"]: (spare["x"], spare["y"]) for spare in spares}
    buffers = [spare for master in gates if re.match(r"BUFx\d", master) for spare in gates[master]]
    tree = []

    def free_buffer(point):
        choices = [spare for spare in buffers if spare["name"] not in taken]
        if not choices:
            raise SystemExit("eco: no free spare buffer is left for a net with many loads")
        spare = min(choices, key=lambda spare: (distance((spare["x"], spare["y"]), point)
                                                - (args.reach / 2 if "BUFx4" in spare["master"] else 0.0)))
        taken.add(spare["name"])
        return spare

    def driver_point(signal):
        if signal in flops:
            return (flops[signal]["x"], flops[signal]["y"])
        for name, instance in cells:
            cell = library.find(instance.cell)
            if netlist.canonical(instance.pins.get(next(iter(cell.outputs)), "")) == signal:
                return spare_place[assignment[name][0]["name"]]
        return net_place(patch["inputs"][signal]) if signal in patch["inputs"] else center

    for signal in sorted(broadcast):
        net = patch_net(signal)
        source = driver_point(signal)
        loads = [index for index, edit in enumerate(edits) if edit[0] == "connect" and edit[3] == net]
        level = 0
        while len(loads) > args.fanout or level == 0 and max(distance(spare_place[edits[index][1]], source)
                                                             for index in loads) > args.reach:
            level += 1
            reach = args.reach * 3 ** (level - 1)
            pending = list(loads)
            loads = []
            while pending:
                seed = max(pending, key=lambda index: distance(spare_place[edits[index][1]], source))
                group = sorted(pending, key=lambda index: distance(spare_place[edits[index][1]],
                                                                   spare_place[edits[seed][1]]))
                group = [index for index in group[:args.fanout]
                         if distance(spare_place[edits[index][1]], spare_place[edits[seed][1]]) <= reach]
                pending = [index for index in pending if index not in group]
                points = [spare_place[edits[index][1]] for index in group]
                middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                buffer = free_buffer(middle)
                branch = f"{net}_tree{level}_{len(tree)}"
                for index in group:
                    edits[index] = edits[index][:3] + [branch]
                edits.append(["drive", buffer["name"], "Y", branch])
                edits.append(["connect", buffer["name"], "A", net])
                loads.append(len(edits) - 1)
                tree.append(buffer)
                report.append(f"tree {buffer['name']} {buffer['master']} at {buffer['x']:.1f} {buffer['y']:.1f} "
                              f"drives {len(group)} loads of {net}")
            if level > 4:
                raise SystemExit(f"eco: the buffer tree of {net} does not converge")
        log(f"{net}: {len(readers[signal])} loads, buffered in {level} levels")

    # Re-tie revision bits to the nearest island tie of the new level
    for retie in patch.get("reties", []):
        place = net_place(retie["net"]) or center
        tie = min((tie for tie in ties if int(tie["detail"]) == retie["value"]),
                  key=lambda tie: distance((tie["x"], tie["y"]), place))
        edits.append(["retie", retie["tie"], retie["net"], tie["output"]])
        report.append(f"retie {retie['tie']} to {tie['name']} ({tie['output']})")

    with open(args.renames, "w") as out:
        out.write("".join(line + "\n" for line in renames))
    with open(args.out, "w") as out:
        for edit in edits:
            out.write(" ".join("{" + field + "}" for field in edit) + "\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    kinds = {}
    for spare in [item[0] for item in assignment.values()] + list(flops.values()) + tree:
        kinds[spare["master"]] = kinds.get(spare["master"], 0) + 1
    log(f"{len(assignment) + len(flops) + len(tree)} spares used: " +
        ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))


# Exit status of the repair step when the patch must be laid again with more sinks first
RELAY = 3


def read_violations(path):
    """Pins that miss timing or go over a limit, by kind and pin, with the rest of their line."""
    violations = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3:
                violations[(fields[0], fields[1].replace("\\", ""))] = fields[2:]
    return violations


def repair(args):
    """Delay cells from the spares in front of each pin that the ECO made miss hold, and buffers in front of the
    ECO's loads on each net that it took over a slew or load limit."""
    library = Library(args.liberty)
    places = read_placement(args.def_file)
    before = read_violations(args.before)
    after = read_violations(args.violations)

    def worse(key):
        if key not in before:
            return True
        if key[0] in ("setup", "hold"):
            return float(after[key][0]) < float(before[key][0]) - args.tolerance
        return False
    fresh = {key: fields for key, fields in after.items() if worse(key)}

    # A register under the setup margin is clocked later, through a spare buffer in front of its clock pin, when the
    # paths that it launches keep the margin after the delay, its own hold keeps the delay at the fast corner, its
    # clock still arrives before the cap, it sets no port budget (port budgets count from the mean clock arrival, so
    # a later clock at a port register spends the port skew) and no spare buffer clocks it later yet: a second
    # buffer in series would take its clock past the tree's insertion and skew limits.
    # Registers on one clock net share the buffer. Other setup misses stop the stage.
    delayed = {}
    for path in args.used:
        with open(path) as source:
            for line in source:
                fields = re.findall(r"\{([^}]*)\}", line)
                if fields and fields[0] == "split" and "_late" in fields[3]:
                    for pin in fields[4:]:
                        delayed[pin] = delayed.get(pin, 0) + 1
    late = {}
    scan_holds = {}
    short = {}
    if args.late_clock:
        with open(args.late_clock) as source:
            for line in source:
                pin, setup_slack, launch, hold, clock_net, scan_hold, arrival, port = line.rstrip("\n").split("\t")
                clock_pin = pin.rsplit("/", 1)[0] + "/CLK"
                if delayed.get(clock_pin, 0):
                    short[pin] = float(setup_slack)
                elif float(launch) - args.late_delay >= args.setup_margin and float(hold) - args.late_hold >= 0 \
                        and float(arrival) + args.late_delay <= args.clock_cap and port == "0":
                    late.setdefault(clock_net, []).append((pin, float(setup_slack)))
                    if float(scan_hold) - args.late_hold < 0:
                        scan_holds[pin.rsplit("/", 1)[0] + "/SI"] = float(scan_hold)

    # A register that its later clock left under the margin needs a shorter data path: its sink goes on the list of
    # those whose cells take the nearest spares first, and the stage lays the patch again from the first round. A
    # sink already on that list stops the stage.
    if short:
        listed = {}
        if os.path.exists(args.first):
            with open(args.first) as source:
                listed = dict(line.rstrip("\n").split("\t")[:2] for line in source if line.strip())
        again = sorted(pin for pin in short if pin in listed)
        if again:
            raise SystemExit(f"eco: {len(again)} registers stay under {args.setup_margin:.0f} ps of setup with the "
                             f"nearest spares and a later clock: " +
                             ", ".join(f"{pin} {short[pin]:.1f} ps" for pin in again))
        with open(args.first, "a") as out:
            for pin in sorted(short):
                out.write(f"{pin}\t{short[pin]:.1f}\n")
        for pin in sorted(short):
            log(f"round {args.round}: {pin} stays at {short[pin]:.1f} ps of setup behind its later clock, and its "
                f"cells take the nearest spares when the patch is laid again")
        sys.exit(RELAY)
    mendable = {pin for pins in late.values() for pin, _ in pins}
    if args.last:
        late, scan_holds = {}, {}
    setup = sorted(key[1] for key in fresh if key[0] == "setup" and key[1] not in mendable)
    if setup:
        raise SystemExit(f"eco: the ECO makes {len(setup)} pins miss setup, which spares cannot mend: {setup[:5]}")

    # What the rounds so far used and connected
    taken = set()
    connected = {}
    pattern = re.compile(r"\{(" + args.pattern.replace("*", "[^}]*") + r")\}")
    for path in args.used:
        with open(path) as source:
            for line in source:
                taken.update(pattern.findall(line))
                fields = re.findall(r"\{([^}]*)\}", line)
                if fields and fields[0] == "connect":
                    connected.setdefault(fields[3], []).append(f"{fields[1]}/{fields[2]}")
                elif fields and fields[0] in ("insert", "split"):
                    net = fields[4] if fields[0] == "insert" else fields[3]
                    connected.setdefault(net, []).append(f"{fields[1]}/A")
    buffers = []
    for spare in read_spares(args.spares):
        cell = library.find(spare["master"])
        if spare["name"] in taken or cell is None or cell.kind != "comb":
            continue
        if cell.inputs == ["A"] and list(cell.outputs) == ["Y"] and cell.outputs["Y"].text.strip("() ") == "A":
            buffers.append(spare)

    def nearest(point, delay, strict=False):
        """The nearest free buffer, a delay cell counting nearer for hold; strict takes only the kind asked for"""
        choices = [spare for spare in buffers if spare["name"] not in taken and
                   (not strict or bool(re.match(r"HB\d", spare["master"])) == delay)]
        if not choices:
            raise SystemExit("eco: no free spare delay cell or buffer is left")
        spare = min(choices, key=lambda spare: distance((spare["x"], spare["y"]), point) +
                    (args.kind_penalty if bool(re.match(r"HB\d", spare["master"])) != delay else 0.0))
        taken.add(spare["name"])
        return spare

    def place_of(name):
        # The timer escapes brackets in some names, the placement does not
        place = places.get(name) or places.get(name.replace("\\", ""))
        if place is None or place[1] is None:
            raise SystemExit(f"eco: {name} is not in the layout")
        return place[1:]

    # A register clocked later loses that delay of hold on its scan input, which a delay cell restores in the same
    # round
    for pin, slack in scan_holds.items():
        if ("hold", pin) not in fresh:
            fresh[("hold", pin)] = [f"{slack:.1f}", "", ""]

    # Put each delay cell on the branch of the hold path that the layout round found free of tight setup paths,
    # once for each branch
    branches = {}
    if args.hold_branches:
        with open(args.hold_branches) as source:
            for line in source:
                mode, pin, branch, slack = line.rstrip("\n").split("\t")
                branches.setdefault(pin, [])
                if branch not in branches[pin]:
                    branches[pin].append(branch)

    edits = []
    delayed_pins = set()
    for index, ((kind, pin), fields) in enumerate(sorted(fresh.items())):
        if kind != "hold":
            continue
        for number, target in enumerate(branches.get(pin, [pin])):
            if target in delayed_pins:
                continue
            delayed_pins.add(target)
            name, terminal = target.rsplit("/", 1)
            spare = nearest(place_of(name), True)
            net = f"{args.prefix}_hold{args.round}_{index}_{number}"
            edits.append(["insert", spare["name"], name, terminal, net])
            where = "" if target == pin else f", on the branch at {target}"
            log(f"hold: {spare['name']} ({spare['master']}) in front of {pin}{where}, {fields[0]} ps")

    for index, (clock_net, pins) in enumerate(sorted(late.items())):
        registers = [pin.rsplit("/", 1)[0] for pin, _ in pins]
        points = [place_of(name) for name in registers]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        # A delay cell's slow edges would spoil the clock, so only a plain buffer serves here
        spare = nearest(middle, False, strict=True)
        edits.append(["split", spare["name"], clock_net, f"{args.prefix}_late{args.round}_{index}"] +
                     [f"{name}/CLK" for name in registers])
        log(f"late clock: {spare['name']} ({spare['master']}) in front of the clock pins of {len(registers)} "
            f"registers on {clock_net}, worst setup {min(slack for _, slack in pins):.1f} ps")

    # Each net over a limit gets one buffer near its driver, which takes over the loads that the ECO gave it
    nets = {}
    for (kind, pin), fields in fresh.items():
        if kind in ("slew", "load"):
            if len(fields) < 3 or not fields[1]:
                raise SystemExit(f"eco: {pin} goes over a {kind} limit on a net that cannot be found")
            nets[fields[1]] = fields[2]
    for index, (net, driver) in enumerate(sorted(nets.items())):
        # The ECO's loads of the net: pins that its edits connected, else its spare cells over the limit, such as
        # a delay cell put in front of a base pin
        loads = connected.get(net, []) or sorted({pin for (kind, pin), fields in fresh.items()
                                                 if kind in ("slew", "load") and len(fields) > 1 and fields[1] == net
                                                 and pin.startswith("spare_") and pin.endswith("/A")})
        if not loads:
            raise SystemExit(f"eco: net {net} goes over a slew or load limit, and the ECO gave it no load to move")
        # A delay cell's weak output would take the net over its limit again, so only a plain buffer serves here
        spare = nearest(place_of(driver) if driver else place_of(loads[0].rsplit("/", 1)[0]), False, strict=True)
        edits.append(["split", spare["name"], net, f"{args.prefix}_drive{args.round}_{index}"] + loads)
        log(f"drive: {spare['name']} ({spare['master']}) takes {len(loads)} loads of {net} from {driver}")

    with open(args.out, "w") as out:
        for edit in edits:
            out.write(" ".join("{" + field + "}" for field in edit) + "\n")
    log(f"round {args.round}: {sum(1 for key in fresh if key[0] == 'hold')} pins newly miss hold, "
        f"{len(nets)} nets newly over a slew or load limit, {len(late)} clock nets of registers under "
        f"{args.setup_margin:.0f} ps of setup")


def read_twins(path):
    """Spare flop of each new register, from a list written by the twins command"""
    twins = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register":
                continue
            twins[fields[0]] = fields[2]
    return twins


def twins(args):
    with open(args.patch) as source:
        patch = json.load(source)
    places = read_placement(args.def_file)
    spares = {spare["name"]: spare for spare in read_spares(args.spares) if spare["kind"] == "flop"}
    wanted = {}
    with open(args.pairs) as source:
        for line in source:
            if line.strip() and not line.startswith("#"):
                register, twin = line.split()
                wanted[register] = twin

    # Take for each new register the free spare flop on its clock tree nearest its bit-0 twin
    rows = []
    taken = set()
    targets = [target for target in patch["targets"] if target["kind"] == "new"]
    for target in targets:
        register = target["point"][4:]
        if register not in wanted:
            raise SystemExit(f"eco: {args.pairs} names no twin of the new register {register}")
        twin = wanted.pop(register)
        place = next((places[name] for name in places if register_name(name) == twin), None)
        if place is None or place[1] is None:
            raise SystemExit(f"eco: the twin {twin} of {register} is not placed in {args.def_file}")
        choices = [spares[name] for name in target["tree_spares"] if name in spares and name not in taken]
        if not choices:
            # Take a flop of another tree, which the stage clocks again from the register's own tree. Its scan
            # neighbours then cross between the trees without a lockup latch: the stage's shift-mode hold repair
            # covers the timing of those two paths, but the floorplan check fails the chain.
            choices = [spare for name, spare in spares.items() if name not in taken]
            if not choices:
                raise SystemExit(f"eco: no free spare flop is left for {register}")
            log(f"{register}: no free spare flop is left on the clock tree of {target['tree']}, so one of "
                f"another tree is clocked again")
        flop = min(choices, key=lambda spare: distance((spare["x"], spare["y"]), place[1:]))
        taken.add(flop["name"])
        rows.append([register, twin, flop["name"], target["tree"], flop["detail"],
                     f"{distance((flop['x'], flop['y']), place[1:]):.1f}"])
        log(f"{register}: {flop['name']} on {target['tree']} ({flop['detail']}), "
            f"{rows[-1][-1]} um from {twin}")
    if wanted:
        raise SystemExit(f"eco: {args.pairs} names registers that the patch does not add: {', '.join(wanted)}")
    with open(args.out, "w") as out:
        out.write(f"# Spare flops of the new registers, written by eco_spares.py twins from {args.def_file}\n")
        out.write("register\ttwin\tspare\ttree\tclock_net\tdistance_um\n")
        out.write("".join("\t".join(row) + "\n" for row in rows))


def sinks(args):
    """The pins that the patch drives in place of their base nets"""
    with open(args.patch) as source:
        patch = json.load(source)
    pins = [f"{target['sink'][0]}/{target['sink'][1]}" for target in patch["targets"]
            if target.get("sink") and target["sink"][0] != "port"]
    with open(args.out, "w") as out:
        out.write("".join(pin + "\n" for pin in pins))
    log(f"{len(pins)} sink pins")


def main():
    parser = argparse.ArgumentParser(description="Find free spare cells, or lay a mapped patch onto them")
    commands = parser.add_subparsers(dest="command", required=True)
    finder = commands.add_parser("find")
    finder.add_argument("--netlist", required=True)
    finder.add_argument("--def", dest="def_file", required=True)
    finder.add_argument("--liberty", nargs="+", required=True)
    finder.add_argument("--pattern", default="spare_*")
    finder.add_argument("--out", required=True)
    placer = commands.add_parser("assign")
    placer.add_argument("--netlist", required=True)
    placer.add_argument("--def", dest="def_file", required=True)
    placer.add_argument("--liberty", nargs="+", required=True)
    placer.add_argument("--spares", required=True)
    placer.add_argument("--patch", required=True, help="patch.json of the difference")
    placer.add_argument("--mapped", required=True, help="the patch mapped onto spare kinds")
    placer.add_argument("--prefix", default="eco")
    placer.add_argument("--clock-penalty", type=float, default=20.0,
                        help="um that a spare flop on another clock counts as farther")
    placer.add_argument("--twins", help="the spare flop of each new register, as the twins command lists it")
    placer.add_argument("--fanout", type=int, default=6, help="loads that one patch cell or buffer may drive")
    placer.add_argument("--standin", type=float, default=6.0,
                        help="um that a stand-in counts as farther for each input it has per input of the kind")
    placer.add_argument("--sink-slack", help="setup slack in ps of the changed points' sink pins before the change")
    placer.add_argument("--reach", type=float, default=15.0, help="um from a driver within which its loads may lie")
    placer.add_argument("--first", help="sink pins whose cells take the nearest spares first, with their slack in ps")
    placer.add_argument("--renames", required=True)
    placer.add_argument("--report", required=True)
    placer.add_argument("--out", required=True)
    sinker = commands.add_parser("sinks")
    sinker.add_argument("--patch", required=True, help="patch.json of the difference")
    sinker.add_argument("--out", required=True)
    lister = commands.add_parser("twins")
    lister.add_argument("--def", dest="def_file", required=True)
    lister.add_argument("--spares", required=True)
    lister.add_argument("--patch", required=True, help="patch.json of the difference")
    lister.add_argument("--pairs", required=True, help="each new register and the base register it stands beside")
    lister.add_argument("--out", required=True)
    mender = commands.add_parser("repair")
    mender.add_argument("--def", dest="def_file", required=True)
    mender.add_argument("--liberty", nargs="+", required=True)
    mender.add_argument("--spares", required=True)
    mender.add_argument("--before", required=True, help="pins that miss timing in the base layout")
    mender.add_argument("--violations", required=True, help="pins that miss timing after this round")
    mender.add_argument("--used", nargs="+", required=True, help="the edits of every round so far")
    mender.add_argument("--pattern", default="spare_*")
    mender.add_argument("--tolerance", type=float, default=0.5, help="ps by which a base miss may worsen")
    mender.add_argument("--late-clock", help="registers under the setup margin, as the layout round lists them")
    mender.add_argument("--setup-margin", type=float, default=0.0,
                        help="setup slack in ps to keep at the slow corner")
    mender.add_argument("--late-delay", type=float, default=60.0,
                        help="ps that a spare buffer and its wire may add to a clock at the slow corner")
    mender.add_argument("--clock-cap", type=float, default=450.0,
                        help="latest clock arrival in ps at the slow corner that a later clock may reach")
    mender.add_argument("--late-hold", type=float, default=25.0,
                        help="ps that a spare buffer and its wire may add to a clock at the fast corner")
    mender.add_argument("--first", required=True,
                        help="the list of sinks whose cells take the nearest spares first, which a register that "
                             "its later clock left under the margin joins")
    mender.add_argument("--hold-branches", help="the pin on each hold path that takes a delay cell")
    mender.add_argument("--kind-penalty", type=float, default=12.0,
                        help="um that a plain buffer counts as farther than a delay cell for hold")
    mender.add_argument("--last", action="store_true", help="the last round, which mends hold and limits alone")
    mender.add_argument("--round", type=int, required=True)
    mender.add_argument("--prefix", default="eco")
    mender.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "find":
        find(args)
    elif args.command == "assign":
        assign(args)
    elif args.command == "twins":
        twins(args)
    elif args.command == "sinks":
        sinks(args)
    else:
        repair(args)


if __name__ == "__main__":
    main()
