#!/usr/bin/env python3
"""Floorplan and scan check of the placed dof block."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of the specification (Sizes and budgets, Frame control and clock gating). The aspect, pin sides and
# clock corner belong to the layout and are read from its settings.
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
PIN_REACH_UM = 5.0
CHAINS = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY_LAYERS = ["M8", "M9"]
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
CLOCK_CORNER_UM = 10.0

# The M5 straps stand 5.4 um apart, so every M2 rail should meet a via up the grid within about that distance
RAIL_REACH_UM = 6.0

SYNC_FIRST_STAGE = re.compile(r"(^|[./\\])stage1(_reg)?(\\?\[[0-9]+\\?\])?(\$_\w+)?$")

faults = []


def fault(message):
    faults.append(message)
    print("  FAIL " + message)


def step(message):
    print("check_floorplan: " + message, flush=True)


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "block": False, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1].startswith("BLOCK"):
                masters[name]["block"] = True
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "x": []}
                masters[name]["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["x"].append((float(words[1]) + float(words[3])) / 2.0)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in masters[name]["pins"]:
                    pin = None
                elif words[1] == name:
                    name = None
                    pin = None
    return masters


def def_sections(path):
    text = open(path).read()
    sections = {}
    for section in ["COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"]:
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
        sections[section] = match.group(1) if match else ""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n), float(step_x) / units)
            for x, y, n, step_x in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    return sections, units, die, rows


def records(section):
    return [r.strip() for r in re.split(r";\s*\n", section) if r.strip().startswith("-")]


def read_def(path, masters):
    sections, units, die, rows = def_sections(path)
    components = {}
    for record in records(sections["COMPONENTS"]):
        words = record.split()
        name, master = words[1], words[2]
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        status, x, y, orient = (placed.group(1), float(placed.group(2)) / units,
                                float(placed.group(3)) / units, placed.group(4)) if placed else (None, 0, 0, "N")
        width, height = masters.get(master, {"size": (0.0, 0.0)})["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient,
                            "box": (x, y, x + width, y + height)}
    pins = {}
    for record in records(sections["PINS"]):
        words = record.split()
        net = re.search(r"\+ NET (\S+)", record)
        direction = re.search(r"\+ DIRECTION (\S+)", record)
        layer = re.search(r"\+ LAYER (\S+)", record)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", record)
        pins[words[1]] = {
            "net": net.group(1) if net else None,
            "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else None,
            "at": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
        }
    nets = {}
    for record in records(sections["NETS"]):
        name = record.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", record)
    special_layers = defaultdict(set)
    rails = []
    for record in records(sections["SPECIALNETS"]):
        name = record.split()[1]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", record):
            special_layers[layer].add(name)

        # Follow-pin rails on M2 and the vias that take them up the grid
        vias = defaultdict(list)
        for x, y in re.findall(r"\( (-?\d+) (-?\d+) \) VIA23", record):
            vias[int(y)].append(float(x) / units)
        for x0, y, x1 in re.findall(r"M2 \d+ \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \) \( (-?\d+) -?\d+ \)", record):
            rails.append((name, float(y) / units, float(x0) / units, float(x1) / units, sorted(vias[int(y)])))
    routed_layers = defaultdict(set)
    for record in records(sections["NETS"]):
        name = record.split()[1]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", record):
            routed_layers[layer].add(name)
    return {"components": components, "pins": pins, "nets": nets, "die": die, "rows": rows,
            "special_layers": special_layers, "routed_layers": routed_layers, "rails": rails}


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    height = 0.27
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + height)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def read_config(path):
    settings = {}
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_layout(path):
    """Aspect, pin sides and clock corner from a layout's settings."""
    step("layout settings in %s" % os.path.relpath(path, ROOT))
    settings = read_config(path)
    layout = {"aspect": None, "sides": [], "corner": None}
    try:
        layout["aspect"] = float(settings["DOF_CORE_ASPECT"])
        layout["corner"] = settings["DOF_CLOCK_CORNER"]
        entries = settings["DOF_PIN_SIDES"].split()
    except (KeyError, ValueError) as error:
        fault("layout setting missing or unreadable: %s" % error)
        return layout
    if layout["corner"] not in ("southwest", "northwest"):
        fault("clock corner %s is not southwest or northwest" % layout["corner"])
    for entry in entries:
        match = re.fullmatch(r"([^=]+)=((?:north|south|east|west)(?:,(?:north|south|east|west))*)"
                             r"(?:/(north|south|east|west))?", entry)
        if not match:
            fault("pin side entry %s not understood" % entry)
            continue
        layout["sides"].append((match.group(1), set(match.group(2).split(",")), match.group(3)))
    if not layout["sides"]:
        fault("the layout gives no pin sides")
    return layout


def check_settings(config):
    step("flow settings in %s" % os.path.relpath(config, ROOT))
    settings = read_config(config)
    expected = {
        "DOF_SCAN_CHAINS": CHAINS,
        "DOF_MACRO_HALO": HALO_UM,
        "MAX_ROUTING_LAYER": "M7",
    }
    for name, value in expected.items():
        if name not in settings:
            fault("%s is not set" % name)
        elif isinstance(value, float) or isinstance(value, int):
            if abs(float(settings[name]) - value) > 1e-9:
                fault("%s is %s, not %s" % (name, settings[name], value))
        elif settings[name] != value:
            fault("%s is %s, not %s" % (name, settings[name], value))


def check_outline(design, aspect_target):
    step("outline and utilization")
    core = core_box(design)
    if core is None:
        fault("the design has no rows")
        return None
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    print("  core %.3f x %.3f um, aspect %.3f" % (width, height, aspect))
    if aspect_target is None or abs(aspect - aspect_target) > ASPECT_TOLERANCE:
        fault("core aspect %.3f, not %s" % (aspect, aspect_target))
    return core


def check_utilization(design, masters, core):
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        if master["block"]:
            macros += area(component["box"])
        else:
            cells += area(component["box"])
    utilization = 100.0 * (cells + macros) / area(core)
    print("  cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%"
          % (cells, macros, area(core), utilization))
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
        fault("utilization %.1f%% at the start of placement, not %.0f%%" % (utilization, UTILIZATION_PCT))


def check_macros(design, masters, core):
    step("macros: orientation, pin edge, keep-outs")
    components = design["components"]
    macros = {n: c for n, c in components.items() if masters.get(c["master"], {}).get("block")}
    if not macros:
        fault("no macros in the design")
    for name, macro in sorted(macros.items()):
        box = macro["box"]
        if macro["status"] not in ("FIXED", "COVER", "PLACED"):
            fault("%s is not placed" % name)
            continue
        if macro["orient"] not in MACRO_ORIENTS:
            fault("%s has orientation %s" % (name, macro["orient"]))
            continue
        if not (box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3
                and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3):
            fault("%s lies outside the core" % name)
        master = masters[macro["master"]]
        xs = [x for p in master["pins"].values() if p["use"] == "SIGNAL" for x in p["x"]]
        left = sum(xs) / len(xs) < master["size"][0] / 2.0
        if macro["orient"] == "FN":
            left = not left
        if left:
            front = (box[0] - PIN_REACH_UM, box[1], box[0], box[3])
        else:
            front = (box[2], box[1], box[2] + PIN_REACH_UM, box[3])
        if front[0] < core[0] - 1e-3 or front[2] > core[2] + 1e-3:
            fault("%s has its pins against the core edge" % name)
        for other, other_macro in macros.items():
            if other == name:
                continue
            if overlap(front, other_macro["box"]):
                fault("%s has its pins facing %s" % (name, other))
            if overlap(grow(box, HALO_UM - 1e-3), other_macro["box"]):
                fault("%s and %s overlap within the halo" % (name, other))
    cells = [c for c in components.values()
             if c["status"] and c["master"] in masters and not masters[c["master"]]["block"]]
    inside = 0
    for macro in macros.values():
        keep_out = grow(macro["box"], HALO_UM - 1e-3)
        for cell in cells:
            if overlap(keep_out, cell["box"]):
                inside += 1
    print("  %d macros, %d cells inside the %.0f um keep-outs" % (len(macros), inside, HALO_UM))
    if inside:
        fault("%d cells inside macro keep-outs" % inside)


def check_pins(design, layout):
    step("pin edges")
    x0, y0, x1, y1 = design["die"]
    middle_x, middle_y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
    counts = defaultdict(int)
    for name, pin in sorted(design["pins"].items()):
        if name in ("VDD", "VSS") or pin["net"] in ("VDD", "VSS"):
            continue
        if pin["at"] is None:
            fault("pin %s is not placed" % name)
            continue
        x, y = pin["at"]
        side = ("west" if abs(x - x0) < 1.0 else "east" if abs(x - x1) < 1.0 else
                "south" if abs(y - y0) < 1.0 else "north" if abs(y - y1) < 1.0 else "inside")
        rule = None
        for pattern, sides, half in layout["sides"]:
            if fnmatch.fnmatchcase(name, pattern):
                rule = (sides, half)
                break
        if rule is None:
            fault("pin %s has no side in the floorplan" % name)
        else:
            sides, half = rule
            if side not in sides:
                fault("pin %s is on the %s edge, not %s" % (name, side, "/".join(sorted(sides))))
            elif half is not None:
                at = {"north": y >= middle_y, "south": y <= middle_y, "east": x >= middle_x, "west": x <= middle_x}
                if not at[half]:
                    fault("pin %s is on the %s edge outside its %s half" % (name, side, half))
        if name == "clk" and layout["corner"] is not None:
            corner_y = y0 if layout["corner"] == "southwest" else y1
            distance = (x - x0) + abs(y - corner_y)
            if distance > CLOCK_CORNER_UM:
                fault("clk is %.1f um from the %s corner" % (distance, layout["corner"]))
        if pin["layer"] not in SIGNAL_LAYERS:
            fault("pin %s is on %s" % (name, pin["layer"]))
        counts[side] += 1
    print("  " + ", ".join("%s %d" % (side, n) for side, n in sorted(counts.items())))


def check_layers(design):
    step("routing layers")
    for layer in POWER_ONLY_LAYERS:
        supplies = design["special_layers"].get(layer, set())
        if not supplies:
            fault("no supply straps on %s" % layer)
        others = supplies - {"VDD", "VSS"}
        if others:
            fault("%s carries %s" % (layer, ", ".join(sorted(others))))
        if design["routed_layers"].get(layer):
            fault("signal wires on %s" % layer)
    for layer, nets in design["routed_layers"].items():
        if layer not in SIGNAL_LAYERS:
            fault("%d signal nets routed on %s" % (len(nets), layer))
    print("  supply layers: %s" % ", ".join(
        "%s %s" % (layer, "/".join(sorted(nets))) for layer, nets in sorted(design["special_layers"].items())))


def check_rails(design):
    step("supply rails")
    if not design["rails"]:
        fault("no follow-pin rails on M2")
        return
    worst = (0.0, None)
    for net, y, x0, x1, vias in design["rails"]:
        points = [x for x in vias if x0 <= x <= x1]
        if not points:
            reach = x1 - x0
        else:
            reach = max([points[0] - x0, x1 - points[-1]] + [(b - a) / 2 for a, b in zip(points, points[1:])])
        if reach > worst[0]:
            worst = (reach, "%s at y = %.3f um, x = %.1f to %.1f um" % (net, y, x0, x1))
        if reach > RAIL_REACH_UM:
            fault("%s rail at y = %.3f um is %.1f um from its nearest via to M5 (at most %.1f)"
                  % (net, y, reach, RAIL_REACH_UM))
    print("  %d rails, worst %.1f um from a via to M5 (%s)" % (len(design["rails"]), worst[0], worst[1]))


def check_scan(design, masters):
    step("scan chains")
    components = design["components"]
    pin_owner = {}
    driver = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_owner[(owner, pin)] = net
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = masters.get(components.get(owner, {}).get("master"), {})
            if master.get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (owner, pin)
    loads = defaultdict(list)
    for (owner, pin), net in pin_owner.items():
        loads[net].append((owner, pin))

    def clock_root(owner):
        net = pin_owner.get((owner, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            if master.startswith("ICG"):
                net = pin_owner.get((source[0], "CLK"))
            elif re.match(r"^(BUF|INV|HB)", master):
                net = pin_owner.get((source[0], "A"))
            else:
                return None
        return None

    flops = {n for n, c in components.items() if re.match(r"^SDFH", c["master"])}
    plain = [n for n, c in components.items() if re.match(r"^(DFF|DHL|SDFL)", c["master"])]
    if plain:
        fault("%d flops are not scan flops, such as %s" % (len(plain), plain[0]))
    if not flops:
        fault("no scan flops in the design")
        return
    roots = {n: clock_root(n) for n in flops}

    def first_stage(flop):
        """A synchronizer's first stage by the flow's rule: by its name, or by data straight from an input port or
        from a flop of another clock."""
        if SYNC_FIRST_STAGE.search(flop):
            return True
        source = driver.get(pin_owner.get((flop, "D")))
        if source is None:
            return False
        if source[0] == "PIN":
            return True
        return source[0] in roots and roots[source[0]] != roots[flop]

    def reach(net):
        """Scan inputs, latches and scan outputs that a net reaches through buffers."""
        found = []
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for owner, pin in loads[current]:
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                if owner not in components:
                    continue
                master = components[owner]["master"]
                if owner in flops and pin == "SI":
                    found.append(("flop", owner))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", owner))
                elif re.match(r"^(BUF|HB|INV)", master) and pin == "A":
                    queue.append(pin_owner.get((owner, "Y")))
                elif owner.startswith("scan_out_gate") and master.startswith("AND2") and pin == "A":
                    queue.append(pin_owner.get((owner, "Y")))
        return found

    seen = set()
    lengths = []
    latches = 0
    for chain in range(CHAINS):
        port_in = "scan_in[%d]" % chain
        port_out = "scan_out[%d]" % chain
        net = design["pins"].get(port_in, {}).get("net")
        members = []
        previous = None
        crossed = False
        ended = False
        while net is not None:
            targets = reach(net)
            if not targets:
                break
            if len(targets) > 1:
                fault("chain %d forks after %s" % (chain, previous or port_in))
            kind, owner = targets[0]
            if kind == "port":
                ended = owner == port_out
                if not ended:
                    fault("chain %d ends on %s, not %s" % (chain, owner, port_out))
                break
            if owner in seen:
                fault("chain %d loops back to %s" % (chain, owner))
                break
            seen.add(owner)
            if kind == "latch":
                latches += 1
                crossed = True
                if previous is not None and first_stage(previous):
                    fault("chain %d passes from the synchronizer first stage %s to the lockup latch %s"
                          % (chain, previous, owner))
                net = pin_owner.get((owner, "Q"))
                continue
            if previous is not None and roots[previous] != roots[owner] and not crossed:
                fault("chain %d passes from %s to %s without a lockup latch at %s"
                      % (chain, roots[previous], roots[owner], owner))
            crossed = False
            members.append(owner)
            previous = owner
            net = pin_owner.get((owner, "QN"))
        if not members:
            fault("chain %d has no flops" % chain)
            lengths.append(0)
            continue
        if not ended:
            fault("chain %d does not reach %s" % (chain, port_out))
        if first_stage(members[-1]):
            fault("chain %d ends on the synchronizer first stage %s" % (chain, members[-1]))
        lengths.append(len(members))
    missing = len(flops - seen)
    print("  %d scan flops, chain lengths %s, %d lockup latches" % (len(flops), lengths, latches))
    if missing:
        fault("%d scan flops are on no chain" % missing)
    if lengths and max(lengths) - min(lengths) > 1:
        fault("chain lengths differ by %d" % (max(lengths) - min(lengths)))
    unrooted = [n for n, r in roots.items() if r is None]
    if unrooted:
        fault("%d scan flops have no clock port, such as %s" % (len(unrooted), unrooted[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default=os.path.join(ROOT, "build/pnr/placed.def"),
                        help="placed design")
    parser.add_argument("--start", default=os.path.join(ROOT, "build/pnr/def/5_pins.def"),
                        help="design as placement starts, for the utilization")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--layout", default=os.path.join(
        ROOT, "flow/layout_%s.mk" % os.environ.get("DOF_LAYOUT", "landscape")),
                        help="the layout's settings (default: that of $DOF_LAYOUT, which make sets)")
    parser.add_argument("--flavours", default=os.environ.get("DOF_VT_TAGS", ""),
                        help="tags of the cell flavours in use, such as 'L SL R' (default: $DOF_VT_TAGS, which make sets)")
    args = parser.parse_args()
    if not args.flavours.split():
        print("check_floorplan: FAIL no cell flavours given (--flavours or DOF_VT_TAGS)")
        return 1

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [os.path.join(platform, f) for f in
            ["asap7sc7p5t_28_%s_1x_220121a.lef" % tag for tag in args.flavours.split()] +
            ["fakeram_256x64.lef", "fakeram_256x128.lef", "fakeram7_256x256.lef"]]
    for path in lefs + [args.def_file, args.start, args.config, args.layout]:
        if not os.path.isfile(path):
            print("check_floorplan: FAIL cannot read %s" % path)
            return 1

    check_settings(args.config)
    layout = read_layout(args.layout)
    masters = read_lef(lefs)
    step("reading %s" % os.path.relpath(args.start, ROOT))
    start = read_def(args.start, masters)
    core = check_outline(start, layout["aspect"])
    if core is not None:
        check_utilization(start, masters, core)
    step("reading %s" % os.path.relpath(args.def_file, ROOT))
    design = read_def(args.def_file, masters)
    placed = [c for c in design["components"].values()
              if c["status"] and not masters.get(c["master"], {}).get("block")]
    if not placed:
        fault("no placed cells in %s" % args.def_file)
    core = core_box(design)
    if core is None:
        fault("no rows in %s" % args.def_file)
    else:
        check_macros(design, masters, core)
    check_pins(design, layout)
    check_layers(design)
    check_rails(design)
    check_scan(design, masters)

    if faults:
        print("check_floorplan: FAIL, %d faults" % len(faults))
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
