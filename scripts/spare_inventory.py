#!/usr/bin/env python3
"""Spare-cell islands and revision ties of a dof layout."""

import argparse
import collections
import math
import os
import re
import sys

from check_floorplan import read_lef as read_lef_pins
from check_vt import kit_pattern, read_flavours

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
REVISION_TIE = re.compile(r"^u_regs\.g_revision\\?\[([0-7])\\?\]\.g_tie\.u_tie$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_SUFFIX = kit_pattern(*read_flavours())
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x256"]

# What every island must hold, by master name
MIX = [
    ("scan flop", lambda masters: any(re.match(r"SDFHx1_", m) for m in masters)),
    ("clock gate", lambda masters: any(re.match(r"ICGx[12]_", m) for m in masters)),
    ("NAND2", lambda masters: any(re.match(r"NAND2x", m) for m in masters)),
    ("NOR2", lambda masters: any(re.match(r"NOR2x", m) for m in masters)),
    ("AOI", lambda masters: any(re.match(r"AOI\d", m) for m in masters)),
    ("OAI", lambda masters: any(re.match(r"OAI\d", m) for m in masters)),
    ("XOR2 or XNOR2", lambda masters: any(re.match(r"XN?OR2x", m) for m in masters)),
    ("AO22 or mux", lambda masters: any(re.match(r"(AO22|MUX2)x", m) for m in masters)),
    ("two inverter sizes", lambda masters: len({m for m in masters if m.startswith("INVx")}) >= 2),
    ("two buffer sizes", lambda masters: len({m for m in masters if m.startswith("BUFx")}) >= 2),
    ("hold delay cell", lambda masters: any(m.startswith("HB") for m in masters)),
    ("one TIEHI", lambda masters: sum(m.startswith("TIEHIx1_") for m in masters) == 1),
    ("one TIELO", lambda masters: sum(m.startswith("TIELOx1_") for m in masters) == 1),
]

faults = []


def fault(message):
    faults.append(message)
    print("  FAIL " + message)


def read_lef(paths):
    """Size and signal pins of every master, by direction."""
    masters = {}
    for name, master in read_lef_pins(paths).items():
        signals = {pin: info for pin, info in master["pins"].items() if info["use"] not in ("POWER", "GROUND")}
        masters[name] = {
            "size": master["size"],
            "outputs": {pin for pin, info in signals.items() if info["direction"] == "OUTPUT"},
            "inputs": {pin for pin, info in signals.items() if info["direction"] != "OUTPUT"},
        }
    return masters


def read_def(path):
    """Components with their place, and the pins of every net."""
    components = {}
    nets = {}
    units = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                components[words[1]] = {"master": words[2],
                                        "at": (int(placed.group(2)), int(placed.group(3))) if placed else None}
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                elif net is None or words[0] in ("+", "NEW"):
                    net = None
                    continue
                head = line.split("+", 1)[0]
                nets[net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                if "+" in line or ";" in line:
                    net = None
    if units is None:
        raise ValueError(f"{path}: no UNITS")
    if not components:
        raise ValueError(f"{path}: no COMPONENTS section")
    if not nets:
        raise ValueError(f"{path}: no NETS section")
    return units, components, nets


class Nearest:
    """Nearest of a set of points, by square bins."""

    def __init__(self, points, size=10.0):
        self.size = size
        self.bins = collections.defaultdict(list)
        for point in points:
            self.bins[(int(point[0] // size), int(point[1] // size))].append(point)
        self.box = (min(b[0] for b in self.bins), min(b[1] for b in self.bins),
                    max(b[0] for b in self.bins), max(b[1] for b in self.bins))

    def query(self, x, y):
        """Distance to the nearest point, and the point. A point in ring r + 1 of bins around the query's bin lies
        at least r bins away, so the search stops at the first ring that reaches no farther than the best."""
        bx, by = int(x // self.size), int(y // self.size)
        last = max(abs(bx - self.box[0]), abs(bx - self.box[2]), abs(by - self.box[1]), abs(by - self.box[3]))
        best, found = math.inf, None
        for ring in range(last + 1):
            for dx in range(-ring, ring + 1):
                step = 1 if abs(dx) == ring else 2 * ring
                for dy in range(-ring, ring + 1, max(step, 1)):
                    for point in self.bins.get((bx + dx, by + dy), ()):
                        distance = math.hypot(point[0] - x, point[1] - y)
                        if distance < best:
                            best, found = distance, point
            if best <= ring * self.size:
                break
        return best, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--inventory", help="write the inventory to this file")
    parser.add_argument("--limit-um", type=float, default=20.0, help="largest distance from a cell to a spare")
    parser.add_argument("--share", type=float, nargs=2, default=(1.0, 3.0),
                        help="smallest and largest spare share of the standard-cell area in percent")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the layout is read and some cell lies beyond the limit, for a layout "
                             "broken on purpose")
    parser.add_argument("--flavours", default=os.environ.get("DOF_VT_TAGS", ""),
                        help="tags of the cell flavours in use, such as 'L SL R' (default: $DOF_VT_TAGS)")
    args = parser.parse_args()
    if not args.flavours.split():
        print("spare_inventory: FAIL, no cell flavours given (--flavours or DOF_VT_TAGS)")
        return 2

    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in args.flavours.split()]
    lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in MACROS]
    print(f"spare_inventory: reading {args.def_file}")
    try:
        masters = read_lef(lefs)
        units, components, nets = read_def(args.def_file)
    except (OSError, ValueError, IndexError, AttributeError) as error:
        print(f"spare_inventory: FAIL, cannot read the layout: {error}")
        return 2
    unknown = sorted({c["master"] for c in components.values()} - set(masters))
    if unknown:
        print(f"spare_inventory: FAIL, masters without a LEF: {', '.join(unknown[:5])}")
        return 2

    def centre(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        return (component["at"][0] / units + width / 2, component["at"][1] / units + height / 2)

    def area(name):
        width, height = masters[components[name]["master"]]["size"]
        return width * height

    # Standard cells, spares and revision ties
    cells = [name for name, c in components.items()
             if KIT_SUFFIX.search(c["master"]) and not PHYSICAL.match(c["master"])]
    unplaced = [name for name in cells if components[name]["at"] is None]
    if unplaced:
        fault(f"{len(unplaced)} standard cells are not placed, such as {unplaced[0]}")
        cells = [name for name in cells if components[name]["at"] is not None]
    islands = collections.defaultdict(list)
    for name in cells:
        match = SPARE.match(name)
        if match:
            islands[match.group(1)].append(name)
    spares = [name for members in islands.values() for name in members]
    ties = {}
    for name in cells:
        match = REVISION_TIE.match(name)
        if match:
            ties[int(match.group(1))] = name

    # Pins of every cell
    pin_net = {}
    drivers = collections.defaultdict(list)
    for net, pins in nets.items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net
            if owner in components and pin in masters[components[owner]["master"]]["outputs"]:
                drivers[net].append(owner)

    # Each island's mix and wiring: gates and clock gate tied to the island's ties and driving nothing, the flop
    # with D low and in a chain
    print(f"spare_inventory: {len(islands)} islands, {len(spares)} spare cells")
    if not islands:
        fault("no spare cells (spare_*) in the layout")
    # A metal change may have taken spares: a gate whose inputs leave the island's ties or whose output drives a
    # net, a flop whose D leaves the low tie, a tie that drives cells outside its island. These are listed as used
    # and held to no wiring rule of a free spare.
    used = set()
    for name in spares:
        island = SPARE.match(name).group(1)
        master = components[name]["master"]
        pins = masters[master]
        low, high = f"spare_{island}_low", f"spare_{island}_high"
        if master.startswith("TIE"):
            tie_net = pin_net.get((name, next(iter(pins["outputs"]))))
            if any(not SPARE.match(owner) or SPARE.match(owner).group(1) != island
                   for owner, _ in nets.get(tie_net, []) if owner != name):
                used.add(name)
        elif master.startswith("SDF"):
            if pin_net.get((name, "D")) != low:
                used.add(name)
        elif any(pin_net.get((name, pin)) for pin in pins["outputs"]) or \
                any(pin_net.get((name, pin)) not in (low, high) for pin in pins["inputs"]):
            used.add(name)
    print(f"spare_inventory: {len(used)} spare cells in use, {len(spares) - len(used)} free")

    for island, members in sorted(islands.items()):
        for label, rule in MIX:
            if not rule([components[name]["master"] for name in members]):
                fault(f"island {island} has no {label}")
        low, high = f"spare_{island}_low", f"spare_{island}_high"
        for name in members:
            master = components[name]["master"]
            pins = masters[master]
            if name in used:
                continue
            if master.startswith("TIE"):
                tie_net = pin_net.get((name, next(iter(pins["outputs"]))))
                if tie_net not in (low, high):
                    fault(f"tie {name} drives {tie_net}, not {low} or {high}")
                continue
            if master.startswith("SDF"):
                if pin_net.get((name, "D")) != low:
                    fault(f"spare flop {name} has {pin_net.get((name, 'D'))} on D, not {low}")
                for pin in ("CLK", "SE", "SI", "QN"):
                    if not pin_net.get((name, pin)):
                        fault(f"spare flop {name} has no net on {pin}")
                continue
            for pin in sorted(pins["inputs"]):
                net = pin_net.get((name, pin))
                if net not in (low, high) or not any(SPARE.match(d) and components[d]["master"].startswith("TIE")
                                                     for d in drivers.get(net, [])):
                    fault(f"spare {name} has {net} on {pin}, not a tie of island {island}")
            for pin in sorted(pins["outputs"]):
                if pin_net.get((name, pin)):
                    fault(f"spare {name} drives {pin_net[(name, pin)]} from {pin}")

    # Areas
    cell_area = sum(area(name) for name in cells)
    spare_area = sum(area(name) for name in spares)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"spare_inventory: {len(cells)} standard cells of {cell_area:.1f} um2 (taps, fill and decap left out), "
          f"spares {spare_area:.1f} um2, {share:.2f}%")
    if not args.share[0] <= share <= args.share[1]:
        fault(f"spare share {share:.2f}% outside {args.share[0]:g}% to {args.share[1]:g}%")

    # Distance from every cell's centre to the nearest spare
    worst, worst_cell, worst_spare = 0.0, None, None
    if spares:
        nearest = Nearest([(*centre(name), name) for name in spares])
        beyond = 0
        for name in cells:
            distance, point = nearest.query(*centre(name))
            beyond += distance > args.limit_um
            if distance >= worst:
                worst, worst_cell, worst_spare = distance, name, point[2]
        x, y = centre(worst_cell)
        print(f"spare_inventory: worst cell {worst_cell} at ({x:.1f}, {y:.1f}) is {worst:.1f} um from {worst_spare}, "
              f"{beyond} cells beyond {args.limit_um:g} um")
        if worst > args.limit_um:
            fault(f"{beyond} cells lie farther than {args.limit_um:g} um from every spare, the worst {worst:.1f} um")

    # Revision ties, each with the nearest spare tie of the other value
    tie_rows = []
    spare_ties = {value: [(*centre(name), name) for name in spares
                          if components[name]["master"].startswith("TIEHI" if value else "TIELO")]
                  for value in (0, 1)}
    for bit in range(8):
        name = ties.get(bit)
        if name is None:
            fault(f"revision bit {bit} has no tie cell u_regs.g_revision[{bit}].g_tie.u_tie")
            continue
        master = components[name]["master"]
        value = 1 if master.startswith("TIEHI") else 0
        output = next(iter(masters[master]["outputs"]))
        loads = [owner for owner, pin in nets.get(pin_net.get((name, output)), []) if owner != name]
        if not loads and not any(components[spare]["master"].startswith("TIE") for spare in used):
            fault(f"revision tie {name} drives nothing")
        elif not loads:
            print(f"spare_inventory: revision bit {bit} tie {name.replace(chr(92), '')} drives nothing, its load "
                  f"re-tied to a spare tie")
        x, y = centre(name)
        other = min(((math.hypot(sx - x, sy - y), spare) for sx, sy, spare in spare_ties[1 - value]),
                    default=(math.inf, "none"))
        tie_rows.append((bit, value, name.replace("\\", ""), x, y, other[1], other[0]))
        print(f"spare_inventory: revision bit {bit} = {value} from {name.replace(chr(92), '')} at ({x:.1f}, {y:.1f}), "
              f"{other[1]} {other[0]:.1f} um away")

    # Inventory
    if args.inventory:
        with open(args.inventory, "w") as out:
            out.write(f"# Spare cells and revision ties of {os.path.basename(args.def_file)}: {len(islands)} islands, "
                      f"{len(spares)} cells, {spare_area:.1f} um2 ({share:.2f}% of {cell_area:.1f} um2), every "
                      f"standard cell within {worst:.1f} um of a spare\n")
            out.write("\n# Islands: centre of the cells in um, area in um2, clock net of the flop\n")
            out.write("island\tx\ty\tcells\tarea\tflop_clock\n")
            for island, members in sorted(islands.items()):
                points = [centre(name) for name in members]
                flops = [name for name in members if components[name]["master"].startswith("SDF")]
                clock = pin_net.get((flops[0], "CLK"), "-") if flops else "-"
                out.write(f"{island}\t{sum(p[0] for p in points) / len(points):.2f}\t"
                          f"{sum(p[1] for p in points) / len(points):.2f}\t{len(members)}\t"
                          f"{sum(area(name) for name in members):.3f}\t{clock}\n")
            out.write("\n# Cell types: count and area in um2\n")
            out.write("type\tcount\tarea\n")
            types = collections.Counter(components[name]["master"] for name in spares)
            for master, count in sorted(types.items()):
                width, height = masters[master]["size"]
                out.write(f"{master}\t{count}\t{count * width * height:.3f}\n")
            out.write(f"\n# Cells: centre in um, area in um2, and whether a metal change uses the cell ({len(used)} "
                      f"used, {len(spares) - len(used)} free)\n")
            out.write("island\tinstance\ttype\tx\ty\tarea\tstate\n")
            for island, members in sorted(islands.items()):
                for name in sorted(members):
                    x, y = centre(name)
                    state = "used" if name in used else "free"
                    out.write(f"{island}\t{name}\t{components[name]['master']}\t{x:.2f}\t{y:.2f}\t{area(name):.3f}"
                              f"\t{state}\n")
            out.write("\n# Revision ties of ID: the nearest spare tie of the other value, and its distance in um\n")
            out.write("bit\tvalue\tinstance\tx\ty\tother_tie\tdistance\n")
            for bit, value, name, x, y, other, distance in tie_rows:
                out.write(f"{bit}\t{value}\t{name}\t{x:.2f}\t{y:.2f}\t{other}\t{distance:.2f}\n")
        print(f"spare_inventory: inventory written to {args.inventory}")

    verdict = "FAIL" if faults else "PASS"
    print(f"spare_inventory: worst distance {worst:.1f} um and spare area {share:.2f}% "
          f"(limits {args.limit_um:g} um and {args.share[0]:g}% to {args.share[1]:g}%) {verdict}")
    if args.expect_fail:
        if worst > args.limit_um:
            print(f"spare_inventory: PASS, the check failed as expected: {beyond} cells beyond {args.limit_um:g} um, "
                  f"the worst {worst:.1f} um")
            return 0
        print("spare_inventory: FAIL, the broken layout passed the distance rule")
        return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
