#!/usr/bin/env python3
# Idle and 4K60 power against full load

import argparse
import re
import subprocess
import sys
from pathlib import Path

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class ReadError(Exception):
    pass


def fail(message):
    print(f"power_ratio: FAIL, {message}")
    sys.exit(2)


def parse_activity(text):
    """FILE or FILE@START:END, times in ns."""
    path, _, window = text.partition("@")
    if not window:
        if path.endswith(".vcd"):
            raise ReadError(f"{path}: a VCD needs a window, FILE@START:END in ns")
        return Path(path), None
    match = re.fullmatch(r"([0-9.]+):([0-9.]+)", window)
    if not match:
        raise ReadError(f"window '{window}' is not START:END in ns")
    start, end = float(match.group(1)), float(match.group(2))
    if end <= start:
        raise ReadError(f"window {start}:{end} ends before it starts")
    return Path(path), (start, end)


def cut_vcd(source, target, window):
    """Copy the part of a VCD inside the window, with the values at its start, and times from zero."""
    start, end = window
    values = {}
    scale = None
    with open(source) as reader, open(target, "w") as writer:
        header = []
        for line in reader:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise ReadError(f"{source}: no $enddefinitions")
        text = "".join(header)
        match = re.search(r"\$timescale\s+([0-9]+)\s*([a-z]+)\s+\$end", text)
        if not match or match.group(2) not in UNITS:
            raise ReadError(f"{source}: no timescale that can be read")
        scale = int(match.group(1)) * UNITS[match.group(2)]
        first = int(round(start / scale))
        last = int(round(end / scale))
        writer.write(text)

        started = False
        ended = False
        final_time = 0
        for line in reader:
            line = line.strip()
            if not line:
                continue
            if line[0] == "#":
                time = int(line[1:])
                final_time = time
                if time >= last:
                    ended = True
                    break
                if time >= first and not started:
                    writer.write("#0\n$dumpvars\n")
                    writer.writelines(f"{value}\n" for value in values.values())
                    writer.write("$end\n")
                    started = True
                    if time == first:
                        continue
                if started:
                    writer.write(f"#{time - first}\n")
                continue
            if line[0] == "$":
                continue
            if line[0] in "01xzXZ":
                code, value = line[1:], line
            elif line[0] in "bBrR":
                parts = line.split()
                if len(parts) != 2:
                    raise ReadError(f"{source}: value change not understood: {line[:60]}")
                code, value = parts[1], line
            else:
                raise ReadError(f"{source}: line not understood: {line[:60]}")
            if started:
                writer.write(value + "\n")
            else:
                values[code] = value
        if not started or not ended:
            raise ReadError(f"{source}: the window {start}:{end} ns is not inside the file, "
                            f"which ends at {final_time * scale:.1f} ns")
        writer.write(f"#{last - first}\n")


def read_annotation(report):
    """Pins annotated from the activity file, and pins left unannotated."""
    annotated = unannotated = None
    for line in report.splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            if words[0] in ("vcd", "saif"):
                annotated = int(words[1])
            elif words[0] == "unannotated":
                unannotated = int(words[1])
    if annotated is None or unannotated is None:
        raise ReadError("the annotation report cannot be read")
    return annotated, unannotated


def read_power(report):
    groups = {}
    for line in report.splitlines():
        words = line.split()
        if len(words) in (5, 6) and words[0] in GROUPS:
            try:
                groups[words[0]] = [float(word) for word in words[1:5]]
            except ValueError:
                raise ReadError(f"power line not understood: {line}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ReadError(f"the power report has no rows for {', '.join(missing)}")
    return groups


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle and 4K60 windows against full load")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files of the corner, separated by spaces")
    parser.add_argument("--scope", required=True, help="instance of dof in the bench, as bench/instance")
    parser.add_argument("--work", required=True)
    parser.add_argument("--full", required=True, help="activity of full load, FILE.saif or FILE.vcd@START:END (ns)")
    parser.add_argument("--idle", required=True, help="activity of the idle window")
    parser.add_argument("--partial", required=True, help="activity of the 4K60 window")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="percent of full load")
    parser.add_argument("--partial-limit", type=float, default=30.0, help="percent of full load")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="percent of pins that the activity file must annotate")
    parser.add_argument("--estimate", action="store_true",
                        help="mark the figures as estimates, for parasitics that were not extracted")
    parser.add_argument("--top", default="dof")
    parser.add_argument("--timer", default="sta")
    args = parser.parse_args()

    # Check every input before any run
    libs = args.libs.split()
    for path in [args.netlist, args.spef, args.sdc] + libs:
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    windows = {}
    for name in ("full", "idle", "partial"):
        try:
            path, window = parse_activity(getattr(args, name))
        except ReadError as error:
            fail(f"{name}: {error}")
        if not path.is_file():
            fail(f"{name}: no activity file {path}")
        if path.suffix not in (".vcd", ".saif"):
            fail(f"{name}: {path} is neither a VCD nor a SAIF file")
        if path.suffix == ".saif" and window:
            fail(f"{name}: a SAIF file covers its own window, give none")
        windows[name] = (path, window)
        print(f"power_ratio: {name}: {path}" + (f", {window[0]} to {window[1]} ns" if window else ", whole file"))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Cut each VCD to its window
    activities = {}
    for name, (path, window) in windows.items():
        activity = path
        if window:
            activity = work / f"{name}_window.vcd"
            print(f"power_ratio: cutting {path} to {activity}", flush=True)
            try:
                cut_vcd(path, activity, window)
            except (OSError, ValueError, ReadError) as error:
                fail(f"{name}: {error}")
        activities[name] = activity

    # Read the power of each window in a timer session of its own, the three at once
    sessions = {}
    for name, activity in activities.items():
        reader = "read_saif" if activity.suffix == ".saif" else "read_vcd"
        script = work / f"{name}.tcl"
        script.write_text("".join(f"read_liberty {lib}\n" for lib in libs) + f"""read_verilog {args.netlist}
link_design {args.top}
read_sdc {args.sdc}
read_spef {args.spef}
report_parasitic_annotation
{reader} -scope {args.scope} {activity}
report_activity_annotation
report_power -digits 6
""")
        log = work / f"{name}.log"
        print(f"power_ratio: {args.timer} {script}", flush=True)
        try:
            sessions[name] = (subprocess.Popen([args.timer, "-no_init", "-no_splash", "-exit", str(script)],
                                               stdout=open(log, "w"), stderr=subprocess.STDOUT), log)
        except OSError as error:
            fail(f"{name}: the timer did not start: {error}")

    # Stop the other sessions before failing on one
    def stop(message):
        for process, _ in sessions.values():
            if process.poll() is None:
                process.kill()
        fail(message)

    power = {}
    for name, (process, log) in sessions.items():
        try:
            status = process.wait(timeout=3600)
        except subprocess.TimeoutExpired:
            stop(f"{name}: the timer did not finish within an hour, see {log}")
        text = log.read_text()
        if status != 0 or re.search(r"^Error", text, flags=re.M):
            stop(f"{name}: the timer failed (exit {status}), see {log}")
        try:
            power[name] = read_power(text)
            annotated, unannotated = read_annotation(text)
        except ReadError as error:
            stop(f"{name}: {error}, see {log}")
        share = 100.0 * annotated / max(1, annotated + unannotated)
        print(f"power_ratio: {name}: {annotated} pins annotated, {unannotated} not ({share:.1f}%)")
        if share < args.min_annotated:
            stop(f"{name}: {share:.1f}% of the pins annotated, {args.min_annotated}% needed, see {log}")

    # Show what the parasitics left out, which the timer only warns of
    for line in text.splitlines():
        if re.match(r"Found \d+ (partially )?unannotated drivers", line):
            print(f"power_ratio: parasitics: {line.strip()}")
    missing = len(re.findall(r"^Warning 1652: .* not found", text, flags=re.M))
    if missing:
        print(f"power_ratio: parasitics: {missing} SPEF nodes not found in the netlist, see {log}")

    # Compare standard-cell power, macros and pads left out
    print(f"  {'window':8s} {'total (mW)':>11s} {'macros (mW)':>12s} {'cells (mW)':>11s} {'share':>7s} {'limit':>6s}")
    cells = {name: groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3] for name, groups in power.items()}
    if cells["full"] <= 0:
        fail(f"full-load standard-cell power is {cells['full']} W")
    failures = 0
    for name, limit in (("full", None), ("idle", args.idle_limit), ("partial", args.partial_limit)):
        share = 100.0 * cells[name] / cells["full"]
        verdict = ""
        if limit is not None:
            verdict = "PASS" if share <= limit else "FAIL"
            failures += verdict == "FAIL"
        print(f"  {name:8s} {1e3 * power[name]['Total'][3]:11.3f} {1e3 * power[name]['Macro'][3]:12.3f} "
              f"{1e3 * cells[name]:11.3f} {share:6.1f}% {'' if limit is None else f'{limit:5.0f}%'} {verdict}")
    if args.estimate:
        print("power_ratio: ESTIMATE, the parasitics were estimated, not extracted")
    print(f"power_ratio: {'FAIL' if failures else 'PASS'}{' (estimate)' if args.estimate else ''}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
