#!/usr/bin/env python3
"""Project checks on the final layout: record one result from a check's log, or print the table of all."""

import argparse
import re
import sys
from pathlib import Path

# Checks in the order of the table, with the line of each log that carries the verdict
CHECKS = {
    "slvt_share": re.compile(r"^check_vt: SLVT share (?P<figure>[\d.]+%) \(limit (?P<limit>[\d.]+%)\) (?P<verdict>PASS|FAIL)$"),
    "clock_gating": re.compile(r"^check_gating: \d+ of \d+ flops behind a clock gate, (?P<figure>[\d.]+%) "
                               r"\(limit (?P<limit>[\d.]+%)\) (?P<verdict>PASS|FAIL)$"),
    "four_state": re.compile(r"^XCHECK (?P<verdict>PASS|FAIL)(?P<figure>.*)$"),
    "scan_shift": re.compile(r"^scan_shift: (?P<verdict>PASS|FAIL)(?P<figure>.*)$"),
    "clock_tree_ss": re.compile(r"^clock_tree: (?P<verdict>PASS|FAIL) at SS in func mode$"),
    "clock_tree_ff": re.compile(r"^clock_tree: (?P<verdict>PASS|FAIL) at FF in func mode$"),
    "power_idle": None,
    "power_4k60": None,
    "power_leakage": None,
    "ir_map": re.compile(r"^ir_map: worst drop (?P<figure>.+?) \(limit (?P<limit>.+?)\) (?P<verdict>PASS|FAIL)$"),
    "floorplan": re.compile(r"^check_floorplan: (?P<verdict>PASS|FAIL)(?P<figure>.*)$"),
    "spare_cells": re.compile(r"^spare_inventory: (?P<figure>worst distance [\d.]+ um and spare area [\d.]+%) "
                              r"\(limits (?P<limit>.+)\) (?P<verdict>PASS|FAIL)$"),
}

# Lines that give the figure of a check whose verdict line has none, each with the text it adds to the figure
CLOCK_TREE_FIGURES = [
    (re.compile(r"^core_clk\s+\d+\s+(?P<early>[\d.]+)\s+(?P<late>[\d.]+)\s+(?P<skew>[\d.]+)\s+(PASS|FAIL)$"),
     "{early} to {late} ps, skew {skew} ps"),
    (re.compile(r"^clock_tree: core_clk period [\d.]+ ps, mean arrival (?P<mean>-?[\d.]+) ps"), "mean {mean} ps"),
    (re.compile(r"^clock_tree: mean arrival -?[\d.]+ ps against (?P<base>-?[\d.]+) ps of the base grade at \w+, "
                r"(?P<shift>[-+][\d.]+) ps"), "{shift} ps from the base grade's {base} ps"),
    (re.compile(r"^clock_tree: mean arrival not compared, this is the base grade"), "base grade"),
    (re.compile(r"^clock_tree: mean arrival not compared, no mean-arrival target applies"), "no mean-arrival target"),
]
FIGURE_LINES = {
    "scan_shift": [(re.compile(r"^scan_shift: (?P<figure>\d+ flops in \d+ chains)"), "{figure}")],
    "floorplan": [(re.compile(r"^(?P<figure>\d+ scan flops), chain lengths"), "{figure}")],
    "clock_tree_ss": CLOCK_TREE_FIGURES,
    "clock_tree_ff": CLOCK_TREE_FIGURES,
}

# Limits of the checks whose logs do not print one
FIXED_LIMITS = {
    "four_state": "no control output unknown after reset",
    "scan_shift": "16 chains shift clean",
    "floorplan": "no fault",
}

# Clock tree limits by layout. The west-facing layout has no mean-arrival target, because its SoC balances its
# router's clock to this layout.
CLOCK_TREE_LIMITS = {
    "landscape": "insertion <= 350 ps, skew <= 80 ps, mean within 20 ps of the base grade",
    "west": "insertion <= 350 ps, skew <= 80 ps, no mean-arrival target",
}


def record(name, log_path, results, layout):
    """Write results/NAME.tsv from the verdict line of a log; a missing log or line is a failure."""
    rule = CHECKS[name]
    limit = CLOCK_TREE_LIMITS[layout] if name.startswith("clock_tree") else FIXED_LIMITS.get(name, "-")
    figure, verdict = "no result", "FAIL"
    try:
        lines = Path(log_path).read_text(errors="replace").splitlines()
    except OSError as error:
        lines = []
        figure = f"cannot read {log_path}: {error.strerror}"
    found = None
    parts = {}
    for line in lines:
        match = rule.match(line.strip())
        if match:
            found = match
        for index, (part, text) in enumerate(FIGURE_LINES.get(name, [])):
            match = part.match(line.strip())
            if match:
                parts[index] = text.format(**match.groupdict())
    if found:
        fields = found.groupdict()
        verdict = fields["verdict"]
        figure = fields.get("figure", "").strip(" ,:") or verdict.lower()
        if parts:
            figure = ", ".join(parts[index] for index in sorted(parts))
        limit = fields.get("limit") or limit
    elif lines:
        figure = f"no verdict line in {log_path}"
        stops = [line.strip() for line in lines if re.match(r"^\w+: FAIL, ", line.strip())]
        if stops:
            figure += f" ({stops[-1]})"
    results.mkdir(parents=True, exist_ok=True)
    (results / f"{name}.tsv").write_text(f"{name}\t{figure}\t{limit}\t{verdict}\n")
    print(f"own_checks: {name}: {verdict}, {figure}")
    return verdict == "PASS"


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def table(results, pending):
    """Print every check's result; fail on any missing, malformed or failing one."""
    listed = pending_keys(pending)
    rows = []
    failed = 0
    for name in CHECKS:
        path = results / f"{name}.tsv"
        try:
            fields = path.read_text().rstrip("\n").split("\t")
        except OSError:
            fields = []
        if len(fields) != 4 or fields[0] != name or fields[3] not in ("PASS", "FAIL"):
            fields = [name, "no result" if not fields else f"unreadable result in {path}", "-", "FAIL"]
        if fields[3] != "PASS":
            failed += 1
            if name in listed:
                fields[3] = "FAIL (pending)"
        rows.append(fields)
    widths = [max(len(row[column]) for row in rows + [["check", "figure", "limit", "verdict"]]) for column in range(4)]
    header = ["check", "figure", "limit", "verdict"]
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)))
    print(f"own checks: {len(rows) - failed} of {len(rows)} passed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/checks/results", help="folder of the result files")
    parser.add_argument("--layout", choices=sorted(CLOCK_TREE_LIMITS), default="landscape",
                        help="layout whose limits apply (default: landscape)")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("record", help="record one check from its log")
    one.add_argument("name", choices=[name for name, rule in CHECKS.items() if rule is not None])
    one.add_argument("log")
    every = commands.add_parser("table", help="print the table and fail unless every check passed")
    every.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()
    results = Path(args.results)
    if args.command == "record":
        return 0 if record(args.name, args.log, results, args.layout) else 1
    return 0 if table(results, Path(args.pending)) else 1


if __name__ == "__main__":
    sys.exit(main())
