#!/usr/bin/env python3
# Share of flops behind a clock gate

import argparse
import collections
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|CKINV|INV)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CONSTANT = re.compile(r"^\d*'[bB][01]$")
CONSTANT_ONE = re.compile(r"^\d*'[bB]1$")
SPARE = re.compile(r"^spare_\d+_\w+$")


class ReadError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0] if text[1:].split() else ""
    return text.replace(" ", "")


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)
    names = [name for name, _ in modules]
    if top not in names:
        raise ReadError(f"{path}: no module {top}")
    if len(modules) > 1:
        raise ReadError(f"{path}: {len(modules)} modules, expected a flat netlist")
    body = modules[0][1].split(";", 1)[1]

    inputs = set()
    instances = {}
    aliases = {}
    for number, statement in enumerate(body.split(";")):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("output", "inout", "wire", "supply0", "supply1", "tri"):
            continue
        if keyword == "input":
            match = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, flags=re.S)
            for port in match.group(3).split(","):
                port = port.strip()
                if match.group(1) is None:
                    inputs.add(port)
                else:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f"{port}[{bit}]")
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if not match:
                raise ReadError(f"{path}: assign not understood: {statement[:80]}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise ReadError(f"{path}: statement {number} not understood: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
            pins[pin] = net.strip()
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return inputs, instances, aliases


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind a clock gate")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("--top", default="dof")
    parser.add_argument("--limit", type=float, default=95.0, help="smallest gated share in percent")
    parser.add_argument("--list", help="write every ungated flop to this file")
    parser.add_argument("--show", type=int, default=10, help="ungated flops shown for each unit")
    args = parser.parse_args()

    print(f"check_gating: reading {args.netlist}")
    try:
        inputs, instances, aliases = read_netlist(args.netlist, args.top)
    except (OSError, ReadError) as error:
        print(f"check_gating: FAIL, cannot read the netlist: {error}")
        return 2
    print(f"check_gating: {len(instances)} instances, {len(inputs)} input port bits, {len(aliases)} assigns")

    # Map every single-bit net to its driver
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and not net.startswith("{") and net:
                drivers[net_name(net)] = (name, master)

    gates = {name for name, (master, _) in instances.items() if GATE.match(master)}
    always_on = set()
    for name in gates:
        enable = net_name(instances[name][1].get("ENA", ""))
        source = drivers.get(enable)
        if CONSTANT_ONE.match(enable) or (source and source[1].startswith("TIEHI")):
            always_on.add(name)
    print(f"check_gating: {len(gates)} clock gates, {len(always_on)} of them with the enable tied high")

    # Trace each flop's clock back to a gate or a port, noting every gate passed
    clocking = set()

    def trace(net):
        depth = 0
        gate = None
        for _ in range(256):
            net = aliases.get(net, net)
            if net in inputs:
                return ("gated", gate, depth) if gate else ("port", net, depth)
            if CONSTANT.match(net):
                return ("constant", net, depth)
            if net not in drivers:
                return ("undriven", net, depth)
            name, master = drivers[net]
            pins = instances[name][1]
            if name in gates:
                clocking.add(name)
                if name not in always_on:
                    depth += 1
                    gate = gate or name
                net = net_name(pins.get("CLK", ""))
            elif BUFFER.match(master):
                net = net_name(pins.get("A", ""))
            else:
                return ("cell", f"{name} ({master})", depth)
        return ("loop", net, depth)

    flops = {name: entry for name, entry in instances.items() if FLOP.match(entry[0])}
    if not flops:
        print("check_gating: FAIL, no flops found")
        return 2
    by_unit = collections.defaultdict(lambda: [0, 0])
    ungated = collections.defaultdict(list)
    depths = collections.Counter()
    reasons = collections.Counter()
    for name, (master, pins) in sorted(flops.items()):
        unit = name.split(".", 1)[0] if "." in name else "(top)"
        if "CLK" not in pins:
            print(f"check_gating: FAIL, flop {name} ({master}) has no CLK connection")
            return 2
        kind, where, depth = trace(net_name(pins["CLK"]))
        by_unit[unit][0] += 1
        if kind == "gated":
            by_unit[unit][1] += 1
            depths[depth] += 1
        else:
            reasons[kind] += 1
            ungated[unit].append(f"{name}  clock from {kind} {where}")

    # Spare flops count like any other; spare gates clock nothing until a fix uses them
    idle = sorted(gates - clocking)
    spare_flops = [name for name in flops if SPARE.match(name)]
    spare_gated = sum(1 for name in spare_flops if trace(net_name(flops[name][1]["CLK"]))[0] == "gated")
    print(f"check_gating: {len(spare_flops)} spare flops, {spare_gated} of them behind a clock gate")
    others = [name for name in idle if not SPARE.match(name)]
    print(f"check_gating: {len(idle)} clock gates clock no flop, {len(idle) - len(others)} of them spares")
    if others:
        print(f"check_gating: gates without flops that are not spares: {' '.join(others[:args.show])}")

    # Report by unit
    total = len(flops)
    gated = sum(entry[1] for entry in by_unit.values())
    print(f"check_gating: {total} flops")
    print(f"  {'unit':16s} {'flops':>7s} {'gated':>7s} {'ungated':>8s} {'share':>7s}")
    for unit, (count, behind) in sorted(by_unit.items()):
        print(f"  {unit:16s} {count:7d} {behind:7d} {count - behind:8d} {100.0 * behind / count:6.1f}%")
    print("check_gating: gates on the clock path of gated flops: "
          + ", ".join(f"{depth}: {count}" for depth, count in sorted(depths.items())))
    if reasons:
        print("check_gating: ungated flops by clock source: "
              + ", ".join(f"{kind}: {count}" for kind, count in sorted(reasons.items())))
    for unit in sorted(ungated):
        print(f"check_gating: ungated in {unit}: {len(ungated[unit])}")
        for line in ungated[unit][:args.show]:
            print(f"    {line}")
        if len(ungated[unit]) > args.show:
            print(f"    ... {len(ungated[unit]) - args.show} more")
    if args.list:
        with open(args.list, "w") as handle:
            for unit in sorted(ungated):
                for line in ungated[unit]:
                    handle.write(line + "\n")
        print(f"check_gating: ungated flops written to {args.list}")

    share = 100.0 * gated / total
    verdict = "PASS" if share >= args.limit else "FAIL"
    print(f"check_gating: {gated} of {total} flops behind a clock gate, {share:.2f}% (limit {args.limit:g}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
