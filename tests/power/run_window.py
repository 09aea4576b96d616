#!/usr/bin/env python3
# Window of an activity run

import argparse
import re
import sys


def figures(text, prefix):
    values = {}
    for match in re.finditer(rf"^{prefix} (\S+) ([-0-9.]+)\s*$", text, flags=re.M):
        values.setdefault(match.group(1), float(match.group(2)))
    return values


def main():
    parser = argparse.ArgumentParser(description="Check the log of an activity run and print the dumped "
                                                 "window as START:END in ns")
    parser.add_argument("log")
    parser.add_argument("name", help="workload, idle or pace4k")
    parser.add_argument("--no-verdict", action="store_true",
                        help="accept a run that was ended after its window, before the bench's verdict")
    args = parser.parse_args()

    def fail(message):
        print(f"run_window: FAIL, {args.log}: {message}", file=sys.stderr)
        sys.exit(1)

    try:
        with open(args.log) as reader:
            text = reader.read()
    except OSError as error:
        fail(str(error))

    # The run itself
    if re.search(r"^(POWER|BENCH) FAIL", text, flags=re.M):
        fail("the run reports a failure")
    if not args.no_verdict and not re.search(r"^BENCH PASS", text, flags=re.M):
        fail("no BENCH PASS")

    # The dumped window
    power = figures(text, "POWER")
    start, end = power.get(f"{args.name}_start_ns"), power.get(f"{args.name}_end_ns")
    if start is None or end is None or end <= start:
        fail(f"no {args.name} window in the POWER lines")

    # Inside the bench's own window where the bench printed it
    bench = figures(text, "FIGURE")
    low, high = bench.get(f"{args.name}_start_ns"), bench.get(f"{args.name}_end_ns")
    if low is not None and high is not None:
        if start < low - 1.0 or end > high + 1.0:
            fail(f"window {start}:{end} ns is outside the bench's {low}:{high} ns")
        print(f"run_window: {args.name} {start}:{end} ns inside the bench's {low}:{high} ns", file=sys.stderr)
    elif not args.no_verdict:
        fail(f"no {args.name}_start_ns and {args.name}_end_ns FIGURE lines")
    print(f"{start}:{end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
