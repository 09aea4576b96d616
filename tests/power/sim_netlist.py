#!/usr/bin/env python3
# Netlist copy for the simulator

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
NET = re.compile(r"^\s*(wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")
KEYWORDS = ("module", "wire", "input", "output", "inout", "assign")


def main():
    parser = argparse.ArgumentParser(description="Rename the nets that share a name with an instance, which the "
                                                 "simulator refuses. Instances keep their names, so that the "
                                                 "pins in the activity file match the netlist that the timer "
                                                 "reads.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as reader:
        lines = reader.readlines()

    # Collect instance and net names
    instances = set()
    nets = {}
    for line in lines:
        match = CELL.match(line)
        if match and match.group(1) not in KEYWORDS:
            instances.add(match.group(2))
        match = NET.match(line)
        if match:
            nets[match.group(2)] = match.group(1)
    if not instances:
        print(f"sim_netlist: no instances found in {args.netlist}")
        return 1
    clashes = {name for name in nets if name in instances}
    ports = sorted(name for name in clashes if nets[name] != "wire")
    if ports:
        print(f"sim_netlist: FAIL, ports named like instances: {' '.join(ports)}")
        return 1

    # Rename the clashing wires where they are declared, connected and assigned
    if clashes:
        pattern = re.compile(r"(?<![\w$\\.])(" + "|".join(re.escape(name) for name in sorted(clashes)) +
                             r")(?![\w$])")
        for index, line in enumerate(lines):
            match = CELL.match(line)
            if match and match.group(1) not in KEYWORDS:
                head, tail = line[:match.end()], line[match.end():]
                lines[index] = head + pattern.sub(r"\1_net", tail)
            elif pattern.search(line):
                lines[index] = pattern.sub(r"\1_net", line)

    with open(args.output, "w") as writer:
        writer.writelines(lines)
    print(f"sim_netlist: {len(instances)} instances, {len(nets)} nets, {len(clashes)} nets renamed, "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
