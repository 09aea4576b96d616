#!/usr/bin/env python3
# SLVT share of standard cells

import argparse
import collections
import os
import re
import sys

FLAVOUR_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "flavours.tsv")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_\d+_\w+$")


class ReadError(Exception):
    pass


def read_flavours(path=FLAVOUR_FILE):
    """Return the kit's cell name suffix and a dict from flavour tag to flavour, slowest first."""
    suffix = None
    flavours = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "suffix" and len(fields) == 2:
                suffix = fields[1]
            elif fields[0] == "flavour" and len(fields) == 3:
                flavours[fields[2]] = fields[1]
            else:
                raise ReadError(f"{path}: line {number} not understood: {line.strip()}")
    if not suffix or not flavours:
        raise ReadError(f"{path}: no suffix or no flavour")
    return suffix, flavours


def kit_pattern(suffix, flavours):
    return re.compile(re.escape(suffix) + "(" + "|".join(map(re.escape, flavours)) + ")$")


def netlist_instances(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise ReadError(f"{path}: no module")
    bodies = {name: body for name, body in modules}
    if top not in bodies:
        raise ReadError(f"{path}: no module {top} (found {', '.join(bodies)})")
    if len(bodies) > 1:
        raise ReadError(f"{path}: {len(bodies)} modules, expected a flat netlist")

    # Take the header off, then read one statement at a time
    body = bodies[top].split(";", 1)[1]
    instances = []
    for number, statement in enumerate(body.split(";")):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
            continue
        match = re.match(r"(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", statement, flags=re.S)
        if not match:
            raise ReadError(f"{path}: statement {number} not understood: {statement[:80]}")
        instances.append((match.group(2).lstrip("\\"), match.group(1)))
    return instances


def def_instances(path):
    instances = []
    inside = False
    expected = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                expected = int(words[1])
                continue
            if inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            if inside and words[0] == "-":
                instances.append((words[1].replace("\\", ""), words[2]))
    if expected is None:
        raise ReadError(f"{path}: no COMPONENTS section")
    if len(instances) != expected:
        raise ReadError(f"{path}: COMPONENTS declares {expected}, read {len(instances)}")
    return instances


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells")
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--top", default="dof")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"check_vt: reading {args.design}")
    try:
        suffix, flavour_of = read_flavours()
        if "SLVT" not in flavour_of.values():
            raise ReadError(f"{FLAVOUR_FILE}: no SLVT flavour")
    except (OSError, ReadError) as error:
        print(f"check_vt: FAIL, cannot read the flavours: {error}")
        return 2
    kit_suffix = kit_pattern(suffix, flavour_of)
    try:
        if args.design.endswith(".def"):
            instances = def_instances(args.design)
        else:
            instances = netlist_instances(args.design, args.top)
    except (OSError, ReadError, ValueError, IndexError) as error:
        print(f"check_vt: FAIL, cannot read the design: {error}")
        return 2
    if not instances:
        print("check_vt: FAIL, the design holds no instances")
        return 2

    # Sort the instances into flavours and left-out groups
    flavours = collections.Counter()
    physical = collections.Counter()
    macros = collections.Counter()
    spares = collections.Counter()
    for name, master in instances:
        match = kit_suffix.search(master)
        if not match:
            macros[master] += 1
        elif PHYSICAL.match(master):
            physical[master] += 1
        else:
            flavours[flavour_of[match.group(1)]] += 1
            if SPARE.match(name):
                spares[flavour_of[match.group(1)]] += 1

    counted = sum(flavours.values())
    print(f"check_vt: {len(instances)} instances")
    print(f"check_vt: left out, fill, tap and decap: {sum(physical.values())}"
          + "".join(f"\n            {count:7d} {master}" for master, count in sorted(physical.items())))
    print(f"check_vt: left out, macros and other non-kit cells: {sum(macros.values())}"
          + "".join(f"\n            {count:7d} {master}" for master, count in sorted(macros.items())))
    print(f"check_vt: counted standard cells: {counted}")
    for flavour in sorted(flavour_of.values()):
        print(f"            {flavour:5s} {flavours[flavour]:7d}")
    print(f"check_vt: of them spare cells, which keep their flavour: {sum(spares.values())}, "
          + ", ".join(f"{flavour} {spares[flavour]}" for flavour in sorted(flavour_of.values())))
    if counted == 0:
        print("check_vt: FAIL, no standard cells counted")
        return 2

    share = 100.0 * flavours["SLVT"] / counted
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check_vt: SLVT share {share:.2f}% (limit {args.limit:g}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
