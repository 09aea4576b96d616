#!/usr/bin/env python3
# Idle and 4K60 power against full load

import argparse
import json
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
WINDOWS = ("full", "idle", "partial")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# The bench paces its frames in cycles for the base grade at this period, whatever period it runs at
BENCH_PERIOD_PS = 909.0

# Classes of drivers with no parasitics; only the first four leave out wire load that exists
LOADED = ("signal net", "clock net", "port net", "tie net")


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


def read_leakage(report, work, name):
    """Leakage of the standard cells of each flavour, from the instance reports that the timer wrote."""
    counts = {}
    for line in report.splitlines():
        words = line.split()
        if words[:1] == ["leakage:"]:
            if len(words) != 3 or words[1] not in FLAVOURS or not words[2].isdigit():
                raise ReadError(f"leakage line not understood: {line}")
            counts[words[1]] = int(words[2])
    missing = [flavour for flavour in FLAVOURS if flavour not in counts]
    if missing:
        raise ReadError(f"no cell count of flavour {', '.join(missing)}")
    flavours = {}
    for flavour, count in counts.items():
        path = work / f"{name}_leakage_{flavour}.rpt"
        watts, rows = 0.0, 0
        if count:
            try:
                lines = path.read_text().splitlines()
            except OSError as error:
                raise ReadError(f"cannot read {path}: {error.strerror}")
            for line in lines:
                words = line.split()
                try:
                    values = [float(word) for word in words[:4]]
                except ValueError:
                    continue
                if len(words) != 5:
                    raise ReadError(f"{path}: line not understood: {line}")
                watts += values[2]
                rows += 1
        if rows != count:
            raise ReadError(f"{path} lists {rows} of the {count} {FLAVOURS[flavour]} cells")
        flavours[FLAVOURS[flavour]] = {"cells": count, "leakage_w": watts}
    return flavours


def read_unannotated(report):
    """Drivers that the parasitics leave out, whole and partly, in the timer's naming."""
    lists = {"whole": [], "partly": []}
    counts = {}
    current = None
    for line in report.splitlines():
        match = re.match(r"Found (\d+) (partially )?unannotated drivers", line)
        if match:
            current = "partly" if match.group(2) else "whole"
            counts[current] = int(match.group(1))
        elif current and line.startswith(" ") and line.strip():
            lists[current].append(line.strip())
        else:
            current = None
    if set(counts) != {"whole", "partly"}:
        raise ReadError("the parasitic annotation report cannot be read")
    for kind, count in counts.items():
        if count != len(lists[kind]):
            raise ReadError(f"the parasitic annotation report lists {len(lists[kind])} of {count} drivers")
    return lists


def read_activity(report):
    """Mean density of the flop outputs and the clock nets, and each SRAM enable's activity."""
    activity = {"enables": {}}
    for line in report.splitlines():
        words = line.split()
        if not words or words[0] != "activity:":
            continue
        try:
            if words[1] == "period":
                activity["period_s"] = float(words[2])
            elif words[1] in ("flops", "clock"):
                activity[words[1]] = {"count": int(words[2]), "density": float(words[3])}
            elif words[1] == "enable":
                activity["enables"][words[2]] = {"density": float(words[3]), "duty": float(words[4]),
                                                 "origin": words[5]}
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ReadError(f"activity line not understood: {line}")
    missing = [key for key in ("period_s", "flops", "clock") if key not in activity]
    if missing or not activity["enables"]:
        raise ReadError(f"the activity summary has no {', '.join(missing) or 'SRAM enables'}")
    return activity


TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|(.))",
                   re.S)


def read_netlist(path):
    """Cells, pin connections, ports and assignments of a flat structural netlist."""
    text = Path(path).read_text()
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, number, comment, other = match.groups()
        if comment:
            continue
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif name:
            tokens.append(("name", name))
        elif number:
            tokens.append(("number", number))
        elif other and not other.isspace():
            tokens.append(("punct", other))

    # Net names take a bit select where one follows
    def net(index):
        kind, value = tokens[index]
        if kind == "number":
            return "", index + 1
        if kind != "name":
            return None, index + 1
        if tokens[index + 1] == ("punct", "[") and tokens[index + 3] == ("punct", "]"):
            return f"{value}[{tokens[index + 2][1]}]", index + 4
        return value, index + 1

    cells, pins, loads, ports, buses, joins = {}, {}, defaultdict(list), set(), set(), []
    index = 0
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "name" and value in ("input", "output", "inout", "wire"):
            bus = tokens[index + 1] == ("punct", "[")
            index += 1
            while tokens[index] != ("punct", ";"):
                if tokens[index][0] == "name":
                    if value != "wire":
                        ports.add(tokens[index][1])
                    if bus:
                        buses.add(tokens[index][1])
                index += 1
        elif kind == "name" and value == "assign":
            left, index = net(index + 1)
            right, index = net(index + 1)
            joins.append((left, right))
        elif kind == "name" and value not in ("module", "endmodule") and tokens[index + 1][0] == "name" \
                and tokens[index + 2] == ("punct", "("):
            instance = tokens[index + 1][1]
            cells[instance] = value
            index += 3
            while tokens[index] != ("punct", ";"):
                if tokens[index] != ("punct", ".") or tokens[index + 2] != ("punct", "("):
                    index += 1
                    continue

                # One net, or a concatenation whose first element is the pin's top bit
                pin = tokens[index + 1][1]
                index += 3
                if tokens[index] == ("punct", "{"):
                    elements = []
                    while tokens[index] != ("punct", "}"):
                        name, index = net(index + 1)
                        elements.append(name)
                    index += 1
                    named = [(f"{pin}[{len(elements) - 1 - bit}]", name) for bit, name in enumerate(elements)]
                elif tokens[index] == ("punct", ")"):
                    named = []
                else:
                    name, index = net(index)
                    named = [(pin, name)]
                if tokens[index] != ("punct", ")") or any(name is None or name in buses for _, name in named):
                    raise ReadError(f"{path}: the connection of {instance}/{pin} is not understood")
                for bit, name in named:
                    if name:
                        pins[(instance, bit)] = name
                        loads[name].append((instance, bit))
        while index < len(tokens) and tokens[index] != ("punct", ";"):
            index += 1
        index += 1
    return cells, pins, loads, ports, joins


def classify(drivers, netlist, clock_pins):
    """Class of each driver that the parasitics leave out."""
    cells, pins, loads, ports, joins = netlist
    partners = defaultdict(set)
    for left, right in joins:
        partners[left].add(right)
        partners[right].add(left)

    def is_port(name):
        return name in ports or name.split("[")[0] in ports

    classes = Counter()
    loaded = []
    for driver in drivers:
        name = driver.replace("\\", "")
        instance, _, pin = name.rpartition("/")
        if not instance:
            net = name
            fanout = len(loads.get(net, [])) + sum(len(loads.get(other, [])) for other in partners[net])
            kind = "port net" if fanout else "unread input port"
        else:
            net = pins.get((instance, pin))
            if instance not in cells:
                raise ReadError(f"driver {driver} is not in the netlist")
            nets = {net} | partners[net] if net else set()
            fanout = sum(len([load for load in loads.get(other, []) if load != (instance, pin)]) for other in nets)
            reaches_port = any(is_port(other) for other in nets)
            clock = driver in clock_pins
            macro = "_ASAP7_75t_" not in cells[instance]
            if reaches_port:
                kind = "port net"
            elif fanout and clock:
                kind = "clock net"
            elif fanout and cells[instance].startswith("TIE"):
                kind = "tie net"
            elif fanout:
                kind = "signal net"
            elif clock:
                kind = "clock buffer with no load"
            elif macro:
                kind = "unconnected SRAM output"
            else:
                kind = "unconnected cell output"
        classes[kind] += 1
        if kind in LOADED:
            loaded.append(f"{driver} ({kind})")
    return classes, loaded


def timer_script(args, libs, reader, activity, name, work):
    return "".join(f"read_liberty {lib}\n" for lib in libs) + f"""read_verilog {args.netlist}
link_design {args.top}
read_sdc {args.sdc}
read_spef {args.spef}
report_parasitic_annotation -report_unannotated
{reader} -scope {args.scope} {activity}
report_activity_annotation
report_power -digits 6
report_power -digits 6 > {work / f"{name}_power.rpt"}

# Summarize the activity of flops, clock nets and SRAM enables
proc mean_density {{pins}} {{
  set sum 0.0
  foreach pin $pins {{
    set sum [expr {{$sum + [lindex [get_property $pin activity] 0]}}]
  }}
  return [expr {{[llength $pins] ? $sum / [llength $pins] : 0.0}}]
}}
puts "activity: period [sta::time_ui_sta [get_property [get_clocks {args.clock}] period]]"
set flops [all_registers -edge_triggered -output_pins]
puts "activity: flops [llength $flops] [mean_density $flops]"
set clock_pins {{}}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {{
  if {{[get_property $pin clocks] ne ""}} {{
    lappend clock_pins $pin
  }}
}}
puts "activity: clock [llength $clock_pins] [mean_density $clock_pins]"
set out [open {work / f"{name}_clock_pins.txt"} w]
foreach pin $clock_pins {{
  puts $out [get_full_name $pin]
}}
close $out
foreach pin [get_pins -hierarchical {args.enable_pins}] {{
  puts "activity: enable [get_full_name $pin] [get_property $pin activity]"
}}
""" + ("" if name != "full" else f"""
# Report the standard cells of each flavour, for their leakage
foreach flavour {{{" ".join(FLAVOURS)}}} {{
  set cells [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$flavour" *]
  puts "leakage: $flavour [llength $cells]"
  if {{[llength $cells]}} {{
    report_power -instances $cells -digits 9 > {work / name}_leakage_$flavour.rpt
  }}
}}
""")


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
    parser.add_argument("--leakage-limit", type=float, default=0.75,
                        help="standard-cell leakage in the full-load window, mW")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="percent of pins that the activity file must annotate")
    parser.add_argument("--estimate", action="store_true",
                        help="mark the figures as estimates, for parasitics that were not extracted")
    parser.add_argument("--top", default="dof")
    parser.add_argument("--clock", default="core_clk",
                        help="core clock, whose period in the SDC is the grade's")
    parser.add_argument("--enable-pins", default="*/ce_in", help="SRAM enable pins, which idle must hold low")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--results",
                        help="folder for the check results power_idle.tsv, power_4k60.tsv and power_leakage.tsv")
    parser.add_argument("--summary", help="JSON file of every figure, for the power report")
    args = parser.parse_args()

    # Check every input before any run
    libs = args.libs.split()
    for path in [args.netlist, args.spef, args.sdc] + libs:
        if not Path(path).is_file():
            fail(f"cannot read {path}")
    windows = {}
    for name in WINDOWS:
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
        script.write_text(timer_script(args, libs, reader, activity, name, work))
        log = work / f"{name}.log"
        for stale in [work / f"{name}_power.rpt", work / f"{name}_clock_pins.txt"] + \
                [work / f"{name}_leakage_{flavour}.rpt" for flavour in FLAVOURS]:
            stale.unlink(missing_ok=True)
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

    power, annotation, activity, unannotated, leakage = {}, {}, {}, {}, {}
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
            annotation[name] = read_annotation(text)
            activity[name] = read_activity(text)
            unannotated[name] = read_unannotated(text)
            if name == "full":
                leakage = read_leakage(text, work, name)
        except ReadError as error:
            stop(f"{name}: {error}, see {log}")
        annotated, missing = annotation[name]
        share = 100.0 * annotated / max(1, annotated + missing)
        print(f"power_ratio: {name}: {annotated} pins annotated, {missing} not ({share:.1f}%)")
        if share < args.min_annotated:
            stop(f"{name}: {share:.1f}% of the pins annotated, {args.min_annotated}% needed, see {log}")
        if not (work / f"{name}_power.rpt").is_file():
            stop(f"{name}: the timer wrote no power report, see {log}")

    # Sort the drivers that the parasitics leave out by the kind of their net. A net with loads but no
    # parasitics loses its wire load, so the figures cannot be trusted.
    drivers = unannotated["full"]
    clock_pins = set((work / "full_clock_pins.txt").read_text().split())
    try:
        classes, loaded = classify(drivers["whole"], read_netlist(args.netlist), clock_pins)
    except (ReadError, IndexError, OSError) as error:
        fail(f"parasitics: {error}")
    listed = ", ".join(f"{count} {kind}" for kind, count in classes.most_common())
    print(f"power_ratio: parasitics: {len(drivers['whole'])} drivers with none ({listed or 'none'}), "
          f"{len(drivers['partly'])} with some")
    loaded += [f"{driver} (partly)" for driver in drivers["partly"]]
    for driver in loaded[:20]:
        print(f"power_ratio: parasitics missing on {driver}")

    # Estimated parasitics leave out the clock nets of a design without a tree, so an estimate only reports them
    failing = [] if args.estimate else loaded
    if args.estimate and loaded:
        print(f"power_ratio: ESTIMATE, {len(loaded)} loaded nets have no estimated parasitics")
    log = sessions["full"][1]
    strays = len(re.findall(r"^Warning 1652: .* not found", log.read_text(), flags=re.M))
    if strays:
        print(f"power_ratio: parasitics: {strays} SPEF nodes not found in the netlist, see {log}")

    # Activity behind each figure, as toggles per clock cycle
    print(f"  {'window':8s} {'flop toggles':>13s} {'clock toggles':>14s} {'SRAM enable duty':>17s}")
    for name in WINDOWS:
        figures = activity[name]
        duties = [enable["duty"] for enable in figures["enables"].values()]
        print(f"  {name:8s} {figures['flops']['density'] * figures['period_s']:13.4f} "
              f"{figures['clock']['density'] * figures['period_s']:14.4f} "
              f"{min(duties):8.3f} to {max(duties):.3f}")

    # No SRAM enable may be high or move in idle, and each must come from the activity file
    idle_enables = []
    for pin, enable in activity["idle"]["enables"].items():
        if enable["origin"] not in ("vcd", "saif"):
            idle_enables.append(f"{pin} not annotated ({enable['origin']})")
        elif enable["duty"] > 0 or enable["density"] > 0:
            idle_enables.append(f"{pin} duty {enable['duty']:.3g}, {enable['density']:.4g} toggles/s")
    for problem in idle_enables:
        print(f"power_ratio: idle: SRAM enable {problem}")

    # Standard-cell power of each window, macros and pads left out
    print(f"  {'window':8s} {'total (mW)':>11s} {'macros (mW)':>12s} {'cells (mW)':>11s}")
    cells = {name: groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3] for name, groups in power.items()}
    for name in WINDOWS:
        print(f"  {name:8s} {1e3 * power[name]['Total'][3]:11.3f} {1e3 * power[name]['Macro'][3]:12.3f} "
              f"{1e3 * cells[name]:11.3f}")
    if cells["full"] <= 0:
        fail(f"full-load standard-cell power is {cells['full']} W")

    # Scale the windows to the grade's clock. A frame takes as many busy cycles in every grade, so at a shorter
    # period the busy share of each load falls by k and idle takes the rest.
    periods = {round(activity[name]["period_s"] * 1e12, 2) for name in WINDOWS}
    if len(periods) != 1:
        fail(f"{args.clock} periods differ between the windows: {sorted(periods)} ps")
    period_ps = periods.pop()
    k = period_ps / BENCH_PERIOD_PS
    real = {"full": k * cells["full"] + (1 - k) * cells["idle"], "idle": cells["idle"],
            "partial": k * cells["partial"] + (1 - k) * cells["idle"]}
    print(f"power_ratio: {args.clock} {period_ps:g} ps, bench paced at {BENCH_PERIOD_PS:g} ps, "
          f"k = {period_ps:g} / {BENCH_PERIOD_PS:g} = {k:.4f}")
    print(f"power_ratio: 8K120 = k x full + (1 - k) x idle = {1e3 * real['full']:.3f} mW, "
          f"4K60 = k x partial + (1 - k) x idle = {1e3 * real['partial']:.3f} mW")

    # Judge idle and 4K60 against full load at the grade's clock
    print(f"  {'load':8s} {'cells (mW)':>11s} {'share':>7s} {'limit':>6s}")
    verdicts = {}
    shares = {}
    for name, label, limit in (("full", "8K120", None), ("idle", "idle", args.idle_limit),
                               ("partial", "4K60", args.partial_limit)):
        shares[name] = 100.0 * real[name] / real["full"]
        verdict = ""
        if limit is not None:
            verdict = "PASS" if shares[name] <= limit and not failing else "FAIL"
            if name == "idle" and idle_enables:
                verdict = "FAIL"
            verdicts[name] = verdict
        print(f"  {label:8s} {1e3 * real[name]:11.3f} {shares[name]:6.1f}% "
              f"{'' if limit is None else f'{limit:5.0f}%'} {verdict}")

    # Standard-cell leakage by flavour at full load, which must add up to the leakage of the groups
    leakage_w = sum(flavour["leakage_w"] for flavour in leakage.values())
    groups_w = sum(power["full"][group][2] for group in ("Sequential", "Combinational", "Clock"))
    if abs(leakage_w - groups_w) > 1e-3 * groups_w:
        fail(f"leakage by flavour adds up to {1e3 * leakage_w:.3f} mW, "
             f"the standard-cell groups to {1e3 * groups_w:.3f} mW")
    for name, flavour in leakage.items():
        print(f"power_ratio: leakage of {name} cells {flavour['cells']}, {1e3 * flavour['leakage_w']:.3f} mW")
    verdicts["leakage"] = "PASS" if 1e3 * leakage_w <= args.leakage_limit else "FAIL"
    print(f"power_ratio: standard-cell leakage at full load {1e3 * leakage_w:.3f} mW "
          f"(limit {args.leakage_limit:g} mW) {verdicts['leakage']}")
    failures = sum(verdict == "FAIL" for verdict in verdicts.values())

    # Check results, one line a check
    if args.results:
        results = Path(args.results)
        results.mkdir(parents=True, exist_ok=True)
        notes = f", loaded nets without parasitics: {len(failing)}" if failing else ""
        scaled = f", scaled to {args.clock} {period_ps:g} ps" if k != 1 else ""
        enables = "no SRAM enable" if not idle_enables else f"{len(idle_enables)} SRAM enables high or unread"
        for check, name, limit, extra in (("power_idle", "idle", args.idle_limit, f", {enables}"),
                                          ("power_4k60", "partial", args.partial_limit, "")):
            figure = (f"{shares[name]:.1f}% ({1e3 * real[name]:.3f} of {1e3 * real['full']:.3f} mW)"
                      f"{extra}{scaled}{notes}")
            bound = f"{limit:g}% of full load" + (", no SRAM enable" if name == "idle" else "")
            (results / f"{check}.tsv").write_text(f"{check}\t{figure}\t{bound}\t{verdicts[name]}\n")
            print(f"power_ratio: wrote {results / f'{check}.tsv'}")
        flavours = ", ".join(f"{name} {1e3 * flavour['leakage_w']:.3f}" for name, flavour in leakage.items())
        (results / "power_leakage.tsv").write_text(
            f"power_leakage\t{1e3 * leakage_w:.3f} mW ({flavours})\t{args.leakage_limit:g} mW at SS, full load"
            f"\t{verdicts['leakage']}\n")
        print(f"power_ratio: wrote {results / 'power_leakage.tsv'}")

    if args.summary:
        summary = {
            "windows": {name: {"activity_file": str(activities[name]), "window_ns": windows[name][1],
                               "groups_w": power[name], "annotated_pins": annotation[name][0],
                               "unannotated_pins": annotation[name][1], "activity": activity[name]}
                        for name in WINDOWS},
            "cells_w": cells, "shares_pct": shares, "verdicts": verdicts,
            "limits_pct": {"idle": args.idle_limit, "partial": args.partial_limit},
            "scaling": {"core_period_ps": period_ps, "bench_period_ps": BENCH_PERIOD_PS, "k": k,
                        "cells_w": real},
            "leakage": {"flavours": leakage, "total_w": leakage_w, "limit_mw": args.leakage_limit},
            "parasitics": {"unannotated": len(drivers["whole"]), "partly": len(drivers["partly"]),
                           "classes": dict(classes), "loaded": loaded},
            "idle_enables": idle_enables, "estimate": args.estimate,
        }
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
        print(f"power_ratio: wrote {args.summary}")

    if args.estimate:
        print("power_ratio: ESTIMATE, the parasitics were estimated, not extracted")
    print(f"power_ratio: {'FAIL' if failures else 'PASS'}{' (estimate)' if args.estimate else ''}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
