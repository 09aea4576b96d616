#!/usr/bin/env python3
# Free spare cells of the base layout, and the patch laid onto them

import argparse
import fnmatch
import itertools
import json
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

    def nearest(kind, point):
        """The nearest free spare that can stand for a kind, a spare of the kind itself counting 1 um nearer"""
        best = None
        for master, pins, output in realize(kind):
            for spare in gates[master]:
                if spare["name"] in taken:
                    continue
                cost = distance((spare["x"], spare["y"]), point) + (0.0 if master == kind else 1.0)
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
            choices = [spare for spare in choices if spare["name"] == listed[register]]
            if not choices:
                raise SystemExit(f"eco: {listed[register]}, listed for {register}, is taken or not a free spare "
                                 f"flop on the clock tree of {target['tree']}")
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

    # Lay each cell near the pins that it connects, starting from known places
    cells = list(mapped.cells.items())
    nets_of = {}
    for name, instance in cells:
        for pin, net in instance.pins.items():
            nets_of.setdefault(net, []).append(name)
    placed = {}

    def cell_point(name):
        instance = mapped.cells[name]
        points = []
        for pin, net in instance.pins.items():
            signal = netlist.canonical(net)
            if signal in known:
                points.append(known[signal])
            for other in nets_of.get(net, []):
                if other in placed and other != name:
                    points.append(placed[other])
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    remaining = [name for name, _ in cells]
    assignment = {}
    while remaining:
        scored = [(name, cell_point(name)) for name in remaining]
        ready = [item for item in scored if item[1] is not None] or [(remaining[0], center)]
        # Take first a cell of the scarcest kind
        name, point = min(ready, key=lambda item: len(realize(mapped.cells[item[0]].cell)))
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
    for spare in [item[0] for item in assignment.values()] + list(flops.values()):
        kinds[spare["master"]] = kinds.get(spare["master"], 0) + 1
    log(f"{len(assignment) + len(flops)} spares used: " +
        ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))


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
    setup = sorted(key[1] for key in fresh if key[0] == "setup")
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

    def nearest(point, delay):
        """The nearest free buffer; delay cells first for hold, plain buffers first for drive"""
        choices = [spare for spare in buffers if spare["name"] not in taken]
        if not choices:
            raise SystemExit("eco: no free spare delay cell or buffer is left")
        spare = min(choices, key=lambda spare: (bool(re.match(r"HB\d", spare["master"])) != delay,
                                                distance((spare["x"], spare["y"]), point)))
        taken.add(spare["name"])
        return spare

    def place_of(name):
        place = places.get(name)
        if place is None or place[1] is None:
            raise SystemExit(f"eco: {name} is not in the layout")
        return place[1:]

    edits = []
    for index, ((kind, pin), fields) in enumerate(sorted(fresh.items())):
        if kind != "hold":
            continue
        name, terminal = pin.rsplit("/", 1)
        spare = nearest(place_of(name), True)
        edits.append(["insert", spare["name"], name, terminal, f"{args.prefix}_hold{args.round}_{index}"])
        log(f"hold: {spare['name']} ({spare['master']}) in front of {pin}, {fields[0]} ps")

    # Each net over a limit gets one buffer near its driver, which takes over the loads that the ECO gave it
    nets = {}
    for (kind, pin), fields in fresh.items():
        if kind in ("slew", "load"):
            if len(fields) < 3 or not fields[1]:
                raise SystemExit(f"eco: {pin} goes over a {kind} limit on a net that cannot be found")
            nets[fields[1]] = fields[2]
    for index, (net, driver) in enumerate(sorted(nets.items())):
        loads = connected.get(net, [])
        if not loads:
            raise SystemExit(f"eco: net {net} goes over a slew or load limit, and the ECO gave it no load to move")
        spare = nearest(place_of(driver) if driver else place_of(loads[0].rsplit("/", 1)[0]), False)
        edits.append(["split", spare["name"], net, f"{args.prefix}_drive{args.round}_{index}"] + loads)
        log(f"drive: {spare['name']} ({spare['master']}) takes {len(loads)} loads of {net} from {driver}")

    with open(args.out, "w") as out:
        for edit in edits:
            out.write(" ".join("{" + field + "}" for field in edit) + "\n")
    log(f"round {args.round}: {sum(1 for key in fresh if key[0] == 'hold')} pins newly miss hold, "
        f"{len(nets)} nets newly over a slew or load limit")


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
            raise SystemExit(f"eco: no free spare flop is left on the clock tree of {target['tree']}")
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
    placer.add_argument("--renames", required=True)
    placer.add_argument("--report", required=True)
    placer.add_argument("--out", required=True)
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
    else:
        repair(args)


if __name__ == "__main__":
    main()
