#!/usr/bin/env python3
"""Routing demand map of a global route, from its guides."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import colour, write_png  # noqa: E402

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def read_pitches(lef):
    pitches = {}
    layer = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "PITCH" and layer is not None:
            pitches[layer] = float(words[1])
    return pitches


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    grid = {axis: (int(start), int(count), int(step)) for axis, start, count, step in
            re.findall(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", text)}
    if "X" not in grid or "Y" not in grid:
        raise SystemExit("congestion_map: FAIL, %s has no GCELLGRID" % path)
    return units, die, grid


def read_guides(path, step):
    demand = defaultdict(int)
    boxes = 0
    for line in open(path):
        words = line.split()
        if len(words) != 5 or words[4] not in HORIZONTAL + VERTICAL:
            continue
        x0, y0, x1, y1 = (int(v) for v in words[:4])
        boxes += 1
        for gx in range(x0 // step, max(x0 // step + 1, (x1 + step - 1) // step)):
            for gy in range(y0 // step, max(y0 // step + 1, (y1 + step - 1) // step)):
                demand[(words[4], gx, gy)] += 1
    if boxes == 0:
        raise SystemExit("congestion_map: FAIL, no guides on M2 to M7 in %s" % path)
    return demand


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides", help="route.guide of the global route")
    parser.add_argument("def_file", help="DEF of the global route stage, for the die and the GCell grid")
    parser.add_argument("--lef", required=True, help="technology LEF, for the track pitches")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--windows", type=int, default=10, help="hottest windows of 10 x 10 GCells to list")
    parser.add_argument("--region", action="append", default=[], metavar="NAME=X0:X1:Y0:Y1",
                        help="an area in um whose mean and 95th percentile share to report; may repeat")
    args = parser.parse_args()

    print("congestion_map: reading %s" % args.def_file, flush=True)
    units, die, grid = read_def(args.def_file)
    step = grid["X"][2]
    columns, rows = grid["X"][1], grid["Y"][1]
    pitches = read_pitches(args.lef)
    capacity = {layer: step / units / pitches[layer] for layer in HORIZONTAL + VERTICAL}
    print("congestion_map: reading %s" % args.guides, flush=True)
    demand = read_guides(args.guides, step)

    # Share of all tracks in each GCell that the guides take, the worse of the two directions
    share = [[0.0] * columns for _ in range(rows)]
    for gy in range(rows):
        for gx in range(columns):
            used = []
            for layers in (HORIZONTAL, VERTICAL):
                used.append(sum(demand.get((layer, gx, gy), 0) for layer in layers) /
                            sum(capacity[layer] for layer in layers))
            share[gy][gx] = max(used)

    scale = 2
    pixels = []
    for y in range(rows * scale):
        gy = rows - 1 - y // scale
        for x in range(columns * scale):
            pixels.append(colour(min(1.0, share[gy][x // scale])))
    write_png(args.out, columns * scale, rows * scale, pixels)
    print("congestion_map: wrote %s (%d x %d GCells of %.2f um, colour from 0 to 100%% of the tracks on M2 to M7)"
          % (args.out, columns, rows, step / units))

    # List the hottest windows, apart from each other
    size = 10
    windows = []
    for gy in range(0, rows - size + 1, size // 2):
        for gx in range(0, columns - size + 1, size // 2):
            mean = sum(share[y][x] for y in range(gy, gy + size) for x in range(gx, gx + size)) / size ** 2
            windows.append((mean, gx, gy))
    windows.sort(reverse=True)
    taken = []
    for mean, gx, gy in windows:
        if any(abs(gx - x) < size and abs(gy - y) < size for _, x, y in taken):
            continue
        taken.append((mean, gx, gy))
        if len(taken) == args.windows:
            break
    print("congestion_map: hottest windows of %.1f um, mean share of the tracks" % (size * step / units))
    for mean, gx, gy in taken:
        print("  %5.1f%%  x %6.1f to %6.1f um, y %6.1f to %6.1f um" %
              (100 * mean, gx * step / units, (gx + size) * step / units, gy * step / units, (gy + size) * step / units))
    for region in args.region:
        name, _, box = region.partition("=")
        try:
            x0, x1, y0, y1 = (int(float(value) * units / step) for value in box.split(":"))
        except ValueError:
            raise SystemExit("congestion_map: FAIL, region %s not understood" % region)
        values = sorted(share[y][x] for y in range(max(0, y0), min(rows, y1)) for x in range(max(0, x0), min(columns, x1)))
        if not values:
            raise SystemExit("congestion_map: FAIL, region %s holds no GCell" % region)
        print("congestion_map: region %s, mean share %.1f%%, 95th percentile %.1f%%"
              % (name, 100 * sum(values) / len(values), 100 * values[int(0.95 * (len(values) - 1))]))
    mean_all = sum(map(sum, share)) / (rows * columns)
    print("congestion_map: mean share %.1f%%, worst GCell %.1f%%" % (100 * mean_all, 100 * max(map(max, share))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
