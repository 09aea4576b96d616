#!/usr/bin/env python3
# Layout without one spare island

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
from spare_inventory import KIT_SUFFIX, PHYSICAL, SPARE, Nearest, read_def, read_lef, MACROS  # noqa: E402


def fail(message):
    print(f"remove_island: FAIL, {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF without the cells of one spare island, by "
                                                 "default the island nearest to the most standard cells")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("output", help="copy without the island")
    parser.add_argument("--island", help="number of the island to remove, such as 012")
    parser.add_argument("--flavours", default=os.environ.get("DOF_VT_TAGS", ""))
    args = parser.parse_args()
    if not args.flavours.split():
        fail("no cell flavours given (--flavours or DOF_VT_TAGS)")

    print(f"remove_island: reading {args.def_file}")
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    try:
        masters = read_lef([os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
                            for tag in args.flavours.split()] + [os.path.join(lef_dir, f"{m}.lef") for m in MACROS])
        units, components, _ = read_def(args.def_file)
    except (OSError, ValueError, IndexError, AttributeError) as error:
        fail(f"cannot read the layout: {error}")

    # Centre of each island and of each standard cell
    def centre(name):
        width, height = masters[components[name]["master"]]["size"]
        x, y = components[name]["at"]
        return x / units + width / 2, y / units + height / 2

    members = collections.defaultdict(list)
    for name in components:
        match = SPARE.match(name)
        if match:
            members[match.group(1)].append(centre(name))
    if not members:
        fail("no spare islands in the layout")
    island = args.island
    if island is None:
        centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points), number)
                   for number, points in members.items()]
        nearest = Nearest(centres)
        served = collections.Counter()
        for name, component in components.items():
            if KIT_SUFFIX.search(component["master"]) and not PHYSICAL.match(component["master"]) \
                    and component["at"] is not None and not SPARE.match(name):
                served[nearest.query(*centre(name))[1][2]] += 1
        island, count = served.most_common(1)[0]
        print(f"remove_island: island {island} is the nearest to {count} standard cells, the most of any")
    if island not in members:
        fail(f"no island {island}")

    # Copy the DEF without the island's components and their pins on nets
    prefix = f"spare_{island}_"
    removed = 0
    pin = re.compile(r"\(\s*" + re.escape(prefix) + r"\w+\s+\S+\s*\)")
    with open(args.def_file) as source, open(args.output, "w") as out:
        section = None
        for line in source:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                if section == "COMPONENTS":
                    line = f"COMPONENTS {int(words[1]) - len(members[island])} ;\n"
            elif words and words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"] and words[1].startswith(prefix):
                removed += 1
                continue
            elif section == "NETS":
                line = pin.sub("", line)
            out.write(line)
    if removed != len(members[island]):
        fail(f"removed {removed} components of island {island}, which has {len(members[island])}")
    print(f"remove_island: wrote {args.output} without the {removed} cells of island {island}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
