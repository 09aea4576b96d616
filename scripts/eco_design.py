#!/usr/bin/env python3
# Design description of a changed RTL

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="Write the design JSON of an ECO from the design's own")
    parser.add_argument("design", help="the design's JSON")
    parser.add_argument("sources", nargs="+", help="the ECO's sources, in the order of the design's files")
    parser.add_argument("--bench", help="folder of the ECO's patched copy of the bench")
    parser.add_argument("--runs", help="file of the ECO's added bench runs, one line of plusargs each")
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

    # Take the bench from the patched copy, and add the ECO's runs after the design's own
    bench = design["bench"]
    if args.bench:
        folders = {os.path.dirname(path) for path in bench["files"]} | set(bench.get("inc", []))
        if len(folders) != 1:
            raise SystemExit(f"eco: the bench of {args.design} is not in one folder: {sorted(folders)}")
        folder = folders.pop()
        bench["files"] = [os.path.join(args.bench, os.path.relpath(path, folder)) for path in bench["files"]]
        bench["inc"] = [args.bench for _ in bench.get("inc", [])]
        changed.append(f"the bench in {args.bench}")
    if args.runs:
        with open(args.runs) as source:
            runs = [line.strip() for line in source if line.strip() and not line.startswith("#")]
        if not runs:
            raise SystemExit(f"eco: {args.runs} holds no run")
        bench["plusargs"] += runs
        changed.append(f"{len(runs)} added runs")

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco: {args.out} takes {', '.join(changed)}")


if __name__ == "__main__":
    main()
