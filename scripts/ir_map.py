#!/usr/bin/env python3
"""Static IR drop map"""

import argparse
import csv
import struct
import sys
import zlib


def read_drop(path, supply, ground):
    """(x, y, drop in mV) of every cell supply pin in one voltage report."""
    points = []
    with open(path, newline="") as source:
        for row in csv.DictReader(source):
            volts = float(row["Voltage"])
            drop = (supply - volts) if not ground else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop * 1000.0))
    if not points:
        raise SystemExit(f"ir_map: no pins in {path}")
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
    parser = argparse.ArgumentParser(description="Draw the worst static drop per bin of VDD and VSS side by side.")
    parser.add_argument("--vdd", required=True, help="VDD.voltage.csv of the sign-off IR check")
    parser.add_argument("--vss", required=True, help="VSS.voltage.csv of the sign-off IR check")
    parser.add_argument("--supply", type=float, default=0.63, help="supply voltage at the power corner")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Bin both rails on one scale
    maps = []
    for path, ground in ((args.vdd, False), (args.vss, True)):
        print(f"ir_map: reading {path}")
        maps.append(read_drop(path, args.supply, ground))
    width = int(max(x for points in maps for x, _, _ in points) / args.bin) + 1
    height = int(max(y for points in maps for _, y, _ in points) / args.bin) + 1
    worst = max(drop for points in maps for _, _, drop in points)
    gap = 4
    pixels = [(0, 0, 0)] * ((2 * width + gap) * height)
    for index, points in enumerate(maps):
        grid = {}
        for x, y, drop in points:
            key = (int(x / args.bin), int(y / args.bin))
            grid[key] = max(grid.get(key, 0.0), drop)
        for (column, row), drop in grid.items():
            place = (height - 1 - row) * (2 * width + gap) + index * (width + gap) + column
            pixels[place] = colour(max(0.0, drop) / worst if worst > 0 else 0.0)
        print(f"ir_map: {'VDD' if index == 0 else 'VSS'} worst drop {max(grid.values()):.2f} mV "
              f"({100 * max(grid.values()) / 1000 / args.supply:.2f}% of {args.supply} V)")
    write_png(args.out, 2 * width + gap, height, pixels)
    print(f"ir_map: wrote {args.out}, VDD left and VSS right, red at {worst:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
