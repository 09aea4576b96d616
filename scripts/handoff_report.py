#!/usr/bin/env python3
"""Checks and summaries of the hand-off views."""

import argparse
import hashlib
import json
import os
import re
import sys


def read_result(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            if key:
                values[key] = value
    return values


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def slack(args):
    with open(args.report) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    problems = []
    inputs = report.get("inputs", {})
    for pair in args.input:
        name, _, path = pair.partition("=")
        if name not in inputs:
            problems.append(f"the sign-off report does not list {name} among its inputs")
        elif inputs[name] != sha256(path):
            problems.append(f"the sign-off report was made from another {name} than {path}: run sign-off on this layout")
    rows = []
    for path in args.results:
        result = read_result(path)
        mode, corner = result["mode"], result["corner"]
        for what, label in (("unmatched", "SDC commands that found no object"), ("sdc_errors", "SDC errors"),
                            ("unconstrained", "unconstrained endpoints"),
                            ("check_setup_lines", "lines of check_setup findings"),
                            ("unannotated", "loaded nets without parasitics")):
            count = int(result.get(what, "-1"))
            if count != 0:
                problems.append(f"{mode} {corner}: {count} {label}" if count > 0 else f"{mode} {corner}: no count of {label}")
        for side in ("setup", "hold"):
            mine = float(result[f"{side}_ps"])
            key = f"{side}_slack_{mode}_{corner}_ns"
            if key not in figures:
                problems.append(f"the sign-off report has no {key}")
                rows.append((mode, corner, side, mine, None, None, "no figure"))
                continue
            theirs = figures[key] * 1000.0
            difference = mine - theirs
            if abs(difference) < 0.0005:
                difference = 0.0
            verdict = "ok" if abs(difference) <= args.tolerance_ps else "FAIL"
            if verdict != "ok":
                problems.append(f"{mode} {corner} {side}: {mine:.3f} ps here, {theirs:.3f} ps at sign-off "
                                f"({difference:+.3f} ps, more than {args.tolerance_ps} ps)")
            rows.append((mode, corner, side, mine, theirs, difference, verdict))
    print(f"handoff: worst slack of the hand-off views against {args.report} (verdict {report.get('verdict')})")
    print(f"  {'mode':6} {'corner':6} {'check':6} {'hand-off ps':>12} {'sign-off ps':>12} {'diff ps':>8}")
    for mode, corner, side, mine, theirs, difference, verdict in rows:
        theirs_text = f"{theirs:12.3f}" if theirs is not None else f"{'-':>12}"
        difference_text = f"{difference:+8.3f}" if difference is not None else f"{'-':>8}"
        print(f"  {mode:6} {corner:6} {side:6} {mine:12.3f} {theirs_text} {difference_text}  {verdict}")
    for problem in problems:
        print(f"handoff: FAIL: {problem}")
    return 1 if problems else 0


def liberty_clock_to_output(path):
    """{output pin: smallest delay of its rising_edge arcs at the table's first load}"""
    with open(path) as handle:
        text = handle.read()
    found = {}
    pin = None
    depth = 0
    pin_depth = None
    timing_type = None
    group_name = ""
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin, pin_depth = match.group(1), depth
        if stripped.startswith("timing_type"):
            timing_type = stripped.split(":")[1].strip(" ;")
        match = re.match(r'values\s*\(\s*"([^"]*)"', stripped)
        if match and pin and timing_type == "rising_edge" and re.match(r"cell_(rise|fall)$", group_name):
            first = float(match.group(1).split(",")[0])
            found[pin] = min(found.get(pin, first), first)
        group = re.match(r"(\w+)\s*\(", stripped)
        if group and stripped.endswith("{"):
            group_name = group.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin, timing_type = None, None
    return found


def liberty(args):
    slow = liberty_clock_to_output(args.slow)
    fast = liberty_clock_to_output(args.fast)
    if not slow or set(slow) != set(fast):
        print(f"handoff: FAIL: the models time different outputs ({len(slow)} slow, {len(fast)} fast)")
        return 1
    worse = [pin for pin in slow if fast[pin] >= slow[pin]]
    print(f"handoff: clock-to-output of {len(slow)} outputs at the smallest load: slow {min(slow.values()):.1f} to "
          f"{max(slow.values()):.1f} ps, fast {min(fast.values()):.1f} to {max(fast.values()):.1f} ps")
    if worse:
        print(f"handoff: FAIL: the fast model is not faster at {len(worse)} outputs, e.g. {worse[:3]}")
        return 1
    return 0


def size_text(size):
    if size >= 1e6:
        return f"{size / 1e6:.1f} MB"
    return f"{size / 1e3:.1f} kB" if size >= 1e3 else f"{size} B"


def views(args):
    missing = []
    print("handoff: views")
    for path in args.files:
        if os.path.isdir(path):
            sizes = [os.path.getsize(os.path.join(folder, name)) for folder, _, names in os.walk(path) for name in names]
            if not any(sizes):
                missing.append(path)
                print(f"  {'empty':>10}  {path}/")
            else:
                print(f"  {size_text(sum(sizes)):>10}  {path}/ ({len(sizes)} files)")
            continue
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(path)
            print(f"  {'missing' if not os.path.exists(path) else 'empty':>10}  {path}")
            continue
        print(f"  {size_text(os.path.getsize(path)):>10}  {path}")
    if missing:
        print(f"handoff: FAIL: {len(missing)} views missing or empty: {' '.join(missing)}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("slack")
    command.add_argument("--report", required=True)
    command.add_argument("--tolerance-ps", type=float, default=2.0)
    command.add_argument("--input", action="append", default=[])
    command.add_argument("results", nargs="+")
    command = commands.add_parser("liberty")
    command.add_argument("slow")
    command.add_argument("fast")
    command = commands.add_parser("views")
    command.add_argument("files", nargs="+")
    args = parser.parse_args()
    return {"slack": slack, "liberty": liberty, "views": views}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
