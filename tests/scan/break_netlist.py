#!/usr/bin/env python3
# Scan enables tied low

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(SDFH\w*)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", flags=re.M | re.S)
SCAN_ENABLE = re.compile(r"\.SE\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
BIT = re.compile(r"\[(\d+)\]")


def fail(message):
    print(f"break_netlist: FAIL, {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a stitched netlist in which the SE pin of some "
                                                 "scan flops is tied to 1'b0, so that they capture D while the "
                                                 "chains shift")
    parser.add_argument("netlist", help="flat stitched netlist")
    parser.add_argument("output", help="broken copy")
    parser.add_argument("--flops", default="u_cfg_sync.cfg_pending",
                        help="instance name prefix of the flops that may be broken")
    parser.add_argument("--count", type=int, default=8, help="number of flops to break, spread over their bits")
    args = parser.parse_args()
    if args.count < 1:
        fail("--count must be at least 1")

    # Read the netlist
    print(f"break_netlist: reading {args.netlist}")
    try:
        text = Path(args.netlist).read_text()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error.strerror}")

    # Find the candidate scan flops
    candidates = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        if name.startswith(args.flops) and SCAN_ENABLE.search(match.group(3)):
            bit = BIT.search(name)
            candidates.append((int(bit.group(1)) if bit else 0, name, match))
    if len(candidates) < args.count:
        fail(f"{len(candidates)} SDFH flops named {args.flops}* with an SE pin, {args.count} wanted")
    candidates.sort(key=lambda candidate: candidate[:2])

    # Pick flops spread evenly over the bits
    step = len(candidates) / args.count
    chosen = sorted((candidates[int(index * step)] for index in range(args.count)), key=lambda pick: pick[2].start())

    # Tie SE low on the chosen flops, working from the end so the offsets stay valid
    for _, name, match in reversed(chosen):
        start, end = match.span(3)
        pins, found = SCAN_ENABLE.subn(".SE(1'b0)", match.group(3))
        if found != 1:
            fail(f"{name} has {found} SE pins")
        text = text[:start] + pins + text[end:]

    # Report the broken flops
    for _, name, match in sorted(chosen, key=lambda pick: pick[:2]):
        print(f"break_netlist: {name} ({match.group(1)}) SE tied to 1'b0")

    # Write the broken copy
    output = Path(args.output)
    try:
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(f"// Broken on purpose: SE tied low on {args.count} {args.flops} scan flops\n" + text)
    except OSError as error:
        fail(f"cannot write {output}: {error.strerror}")
    print(f"break_netlist: {args.count} of {len(candidates)} {args.flops} scan flops broken, copy {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
