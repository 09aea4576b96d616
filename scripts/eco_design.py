#!/usr/bin/env python3
# Design description of a changed RTL

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="Write the design JSON of an ECO from the design's own")
    parser.add_argument("design", help="the design's JSON")
    parser.add_argument("sources", nargs="+", help="the ECO's sources, in the order of the design's files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    # Replace each changed file in place, so that the order of the list is kept
    files = design["files"]
    if len(files) != len(args.sources):
        raise SystemExit(f"eco: {len(args.sources)} sources for the {len(files)} files of {args.design}")
    changed = []
    for index, (original, replacement) in enumerate(zip(files, args.sources)):
        if os.path.basename(original) != os.path.basename(replacement):
            raise SystemExit(f"eco: {replacement} stands where {args.design} has {original}")
        if original != replacement:
            changed.append(replacement)
        files[index] = replacement
    if not changed:
        raise SystemExit("eco: no source differs from the design's")

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco: {args.out} takes {', '.join(changed)}")


if __name__ == "__main__":
    main()
