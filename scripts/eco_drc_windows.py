#!/usr/bin/env python3
"""Touched nets of a metal-only ECO against the windows that sign-off's DRC ran on."""

import argparse
import glob
import os
import re
import sys

SAMPLE_UM = 0.05


def step(message):
    print("eco_drc_windows: " + message, flush=True)


def fail(message):
    step("FAIL, " + message)
    sys.exit(1)


# A clip holds the die's outline and every whole wire that crosses its window, so its bounding box is the die. The
# window is taken as the box of its via shapes (V1 to V8, GDS layers 21 to 85), which are small.
WINDOW_LAYERS = ((21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0))


def read_windows(folder):
    import klayout.db as kdb

    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        fail(f"no window*.gds in {folder}")
    windows = []
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cells()
        if len(top) != 1:
            fail(f"{path} has {len(top)} top cells, not one")
        box = kdb.Box()
        for layer, datatype in WINDOW_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            iterator = top[0].begin_shapes_rec(index)
            while not iterator.at_end():
                box += iterator.shape().bbox().transformed(iterator.trans())
                iterator.next()
        if box.empty():
            fail(f"{path} has no via to place its window by")
        windows.append((os.path.basename(path), box.left * layout.dbu, box.bottom * layout.dbu,
                        box.right * layout.dbu, box.top * layout.dbu))
    return windows


def read_nets(path, names):
    """Wire points of each named net, in um, as polylines of its routed and new segments."""
    wanted = {name.replace("\\", "") for name in names}
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} gives no distance units")
    scale = float(units.group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    found = {}
    for block in section.group(1).split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        if name not in wanted:
            continue
        polylines = []
        for part in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            points = []
            x = y = None
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                x = x if match.group(1) == "*" else float(match.group(1)) / scale
                y = y if match.group(2) == "*" else float(match.group(2)) / scale
                points.append((x, y))
            if points:
                polylines.append(points)
        found[name] = polylines
    missing = sorted(wanted - set(found))
    if missing:
        fail(f"{len(missing)} nets not in {path}, such as {missing[0]}")
    return found


def covered(x, y, windows):
    return any(left <= x <= right and bottom <= y <= top for _, left, bottom, right, top in windows)


def coverage(polylines, windows):
    inside = total = 0
    for points in polylines:
        samples = [points[0]]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            steps = max(1, int((abs(x1 - x0) + abs(y1 - y0)) / SAMPLE_UM))
            samples += [(x0 + (x1 - x0) * i / steps, y0 + (y1 - y0) * i / steps) for i in range(1, steps + 1)]
        total += len(samples)
        inside += sum(covered(x, y, windows) for x, y in samples)
    return inside, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the changed layout")
    parser.add_argument("nets", nargs="+", help="files that list the touched nets, one a line")
    parser.add_argument("--windows", required=True, help="folder of sign-off's DRC run with its window GDS clips")
    args = parser.parse_args()

    names = []
    for path in args.nets:
        with open(path) as stream:
            names += [line.strip() for line in stream if line.strip()]
    if not names:
        fail("no touched nets listed")
    windows = read_windows(args.windows)
    step(f"{len(windows)} windows read from {args.windows}")
    nets = read_nets(args.def_file, names)
    step(f"{len(nets)} touched nets read from {args.def_file}")

    rows = {"inside": [], "partly inside": [], "outside": [], "unrouted": []}
    for name in sorted(nets):
        inside, total = coverage(nets[name], windows)
        if total == 0:
            rows["unrouted"].append((name, 0.0))
        elif inside == total:
            rows["inside"].append((name, 100.0))
        elif inside:
            rows["partly inside"].append((name, 100.0 * inside / total))
        else:
            rows["outside"].append((name, 0.0))
    for kind, members in rows.items():
        print(f"  {kind:14s} {len(members):4d}")
        for name, share in members:
            print(f"    {name:40s} {share:5.1f}% of its wire in a window")
    step(f"{len(rows['inside'])} of {len(nets)} touched nets lie wholly in the DRC windows, "
         f"{len(rows['partly inside'])} partly, {len(rows['outside'])} outside, {len(rows['unrouted'])} without wires")


if __name__ == "__main__":
    main()
