#!/usr/bin/env python3
"""Static IR drop map"""

import argparse
import csv
import json
import math
import struct
import sys
import zlib


class DropError(Exception):
    pass


def read_drop(path, supply, ground):
    """(x, y, drop in mV, instance) of every cell supply pin in one voltage report."""
    points = []
    try:
        with open(path, newline="") as source:
            reader = csv.DictReader(source)
            missing = {"X location", "Y location", "Voltage"} - set(reader.fieldnames or [])
            if missing:
                raise DropError(f"{path} has no column {', '.join(sorted(missing))}")
            for row in reader:
                try:
                    volts = float(row["Voltage"])
                    x, y = float(row["X location"]), float(row["Y location"])
                except (TypeError, ValueError):
                    raise DropError(f"{path} line {reader.line_num} cannot be read: {row}")
                if not all(math.isfinite(value) for value in (volts, x, y)):
                    raise DropError(f"{path} line {reader.line_num} holds a value that is not finite: {row}")
                drop = (supply - volts) if not ground else volts
                points.append((x, y, drop * 1000.0, row.get("Instance", "")))
    except OSError as error:
        raise DropError(f"cannot read {path}: {error.strerror}")
    if not points:
        raise DropError(f"no pins in {path}")
    return points


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (20, 30, 120)), (0.35, (20, 160, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[y * width:(y + 1) * width] for channel in pixel)
                    for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the worst static drop per bin of VDD and VSS side by side, "
                                                 "and judge the worst drop at a multiple of the analysed power.")
    parser.add_argument("--vdd", required=True, help="VDD.voltage.csv of the sign-off IR check")
    parser.add_argument("--vss", required=True, help="VSS.voltage.csv of the sign-off IR check")
    parser.add_argument("--supply", type=float, default=0.63, help="supply voltage at the power corner")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=float, default=1.25, help="power against the analysed one")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit at that power, percent of supply")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", help="text summary of the worst drop per rail")
    parser.add_argument("--json", help="the same figures as JSON, for the power report")
    args = parser.parse_args()

    # Bin both rails on one scale
    maps = []
    try:
        for path, ground in ((args.vdd, False), (args.vss, True)):
            print(f"ir_map: reading {path}")
            maps.append(read_drop(path, args.supply, ground))
    except DropError as error:
        print(f"ir_map: FAIL, {error}")
        return 1
    width = int(max(x for points in maps for x, _, _, _ in points) / args.bin) + 1
    height = int(max(y for points in maps for _, y, _, _ in points) / args.bin) + 1
    worst = max(drop for points in maps for _, _, drop, _ in points)
    gap = 4
    pixels = [(0, 0, 0)] * ((2 * width + gap) * height)
    rails = []
    for index, points in enumerate(maps):
        grid = {}
        for x, y, drop, _ in points:
            key = (int(x / args.bin), int(y / args.bin))
            grid[key] = max(grid.get(key, 0.0), drop)
        for (column, row), drop in grid.items():
            place = (height - 1 - row) * (2 * width + gap) + index * (width + gap) + column
            pixels[place] = colour(max(0.0, drop) / worst if worst > 0 else 0.0)

        # Worst pin of the rail, and its drop at the scaled power
        x, y, drop, instance = max(points, key=lambda point: point[2])
        share = 100.0 * drop / 1000.0 / args.supply
        rails.append({"net": "VDD" if index == 0 else "VSS", "drop_mv": drop, "drop_pct": share, "x": x, "y": y,
                      "instance": instance, "pins": len(points), "scaled_pct": args.scale * share,
                      "verdict": "PASS" if args.scale * share <= args.limit else "FAIL"})
        print(f"ir_map: {rails[-1]['net']} worst drop {drop:.2f} mV ({share:.2f}% of {args.supply} V) "
              f"at ({x:.2f}, {y:.2f}){' in ' + instance if instance else ''}, "
              f"{args.scale * share:.2f}% at {args.scale:g} x power")
    write_png(args.out, 2 * width + gap, height, pixels)
    print(f"ir_map: wrote {args.out}, VDD left and VSS right, red at {worst:.2f} mV")

    # Summary of both rails
    verdict = "PASS" if all(rail["verdict"] == "PASS" for rail in rails) else "FAIL"
    lines = [f"Static IR drop at full load, {args.supply} V supply, limit {args.limit:g}% at {args.scale:g} x "
             "full-load power", f"VDD from {args.vdd}", f"VSS from {args.vss}", "",
             f"{'rail':5s} {'worst (mV)':>10s} {'share':>7s} {'x (um)':>9s} {'y (um)':>9s} "
             f"{f'at {args.scale:g} x':>9s} {'verdict':8s} cell"]
    for rail in rails:
        lines.append(f"{rail['net']:5s} {rail['drop_mv']:10.2f} {rail['drop_pct']:6.2f}% {rail['x']:9.3f} "
                     f"{rail['y']:9.3f} {rail['scaled_pct']:8.2f}% {rail['verdict']:8s} {rail['instance'] or '-'}")
    lines += ["", f"verdict {verdict}"]
    if args.summary:
        with open(args.summary, "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"ir_map: wrote {args.summary}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"supply_v": args.supply, "scale": args.scale, "limit_pct": args.limit, "vdd": args.vdd,
                       "vss": args.vss, "rails": rails, "verdict": verdict}, out, indent=1)
            out.write("\n")
        print(f"ir_map: wrote {args.json}")
    top = max(rails, key=lambda rail: rail["drop_pct"])
    print(f"ir_map: worst drop {top['drop_pct']:.2f}% on {top['net']} at full load, {top['scaled_pct']:.2f}% at "
          f"{args.scale:g} x (limit {args.limit:g}% at {args.scale:g} x full load) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
