#!/usr/bin/env python3
# Report of a metal ECO

import argparse
import glob
import json
import os
import re
import time


def read_timing(path):
    rows = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 5:
                rows[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Summarize a metal ECO from its build folder")
    parser.add_argument("--eco", required=True)
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    folder = args.folder

    lines = [f"Metal ECO {args.eco}", ""]

    # Registers whose next state changed, and the added ones with the spare flop that holds each
    with open(os.path.join(folder, "diff", "patch.json")) as source:
        patch = json.load(source)
    holders = {}
    renames = os.path.join(folder, "edits", "renames.txt")
    if os.path.exists(renames):
        with open(renames) as source:
            for line in source:
                spare, register = line.split()
                holders[register] = spare
    changed = sorted(target["point"][4:] for target in patch["targets"] if target["kind"] == "reg")
    added = sorted(target["point"][4:] for target in patch["targets"] if target["kind"] == "new")
    lines.append(f"Registers whose function changed: {len(changed)}")
    lines += [f"  {name}" for name in changed]
    lines.append(f"Registers added: {len(added)}")
    lines += [f"  {name} on {holders.get(name, '?')}" for name in added]
    lines.append("")

    # Spares by use: the patch's cells and buffer trees in the first round, then delay cells for hold, buffers
    # that clock registers later and buffers for slew or load
    uses = {}
    for path in sorted(glob.glob(os.path.join(folder, "edits", "round*.txt"))):
        with open(path) as source:
            for line in source:
                fields = re.findall(r"\{([^}]*)\}", line)
                if not fields or not fields[1].startswith("spare_"):
                    continue
                if fields[0] == "insert":
                    use = "hold delay"
                elif fields[0] == "split" and "_late" in fields[3]:
                    use = "later clock"
                elif fields[0] == "split":
                    use = "slew or load buffer"
                elif path.endswith("round1.txt"):
                    use = "patch logic, flops and buffer trees"
                else:
                    use = "other"
                uses.setdefault(use, set()).add(fields[1])
    first = os.path.join(folder, "edits", "first.txt")
    if os.path.exists(first):
        with open(first) as source:
            sinks = [line.rstrip("\n").split("\t") for line in source if line.strip()]
        lines.append(f"Sinks whose cells took the nearest spares first, after a later clock left them short: "
                     f"{len(sinks)}")
        lines += [f"  {pin} at {slack} ps" for pin, slack in sinks]
        lines.append("")
    lines.append("Spares by use")
    for use in sorted(uses):
        lines.append(f"  {use:36s} {len(uses[use]):4d}")
    islands = {}
    for names in uses.values():
        for name in names:
            islands.setdefault(name.split("_")[1], set()).add(name)
    lines.append(f"Spares by island: {len(islands)} islands")
    lines.append("  " + " ".join(f"{island}:{len(names)}" for island, names in sorted(islands.items())))
    lines.append("")

    # Spares by kind and instance
    used = []
    for path in sorted(glob.glob(os.path.join(folder, "edits", "round*.txt"))):
        with open(path) as source:
            for line in source:
                used.extend(re.findall(r"\{(spare_[^}]*)\}", line.split("}", 1)[1] if "}" in line else ""))
    spares = {}
    with open(os.path.join(folder, "spares", "spares.tsv")) as source:
        source.readline()
        for line in source:
            fields = line.split("\t")
            spares[fields[0]] = fields[1]
    by_kind = {}
    for name in dict.fromkeys(used):
        if name in spares:
            by_kind.setdefault(spares[name], []).append(name)
    lines.append("Spares used")
    lines.append(f"  {'kind':24s} {'count':>5s}  instances")
    for master in sorted(by_kind):
        names = by_kind[master]
        lines.append(f"  {master:24s} {len(names):5d}  {' '.join(sorted(names))}")
    lines.append(f"  {'total':24s} {sum(len(names) for names in by_kind.values()):5d}")
    retied = []
    with open(os.path.join(folder, "edits", "spares_used.txt")) as source:
        retied = [line.strip() for line in source if line.startswith("retie")]
    lines += [f"  {line}" for line in retied]
    lines.append("")

    # Nets rerouted
    nets = set()
    rounds = sorted(glob.glob(os.path.join(folder, "layout", "round*.nets")))
    for path in rounds:
        with open(path) as source:
            nets.update(line.strip() for line in source if line.strip())
    made = dropped = 0
    for path in glob.glob(os.path.join(folder, "layout", "round*.log")):
        with open(path) as source:
            text = source.read()
        made += sum(int(count) for count in re.findall(r"dof: \d+ edits, (\d+) nets made", text))
        dropped += sum(int(count) for count in re.findall(r"dof: wires of (\d+) nets dropped", text))
    plural = "s" if len(rounds) != 1 else ""
    lines.append(f"Nets rerouted: {len(nets)} in {len(rounds)} round{plural}, {dropped} of them with their old wires "
                 f"dropped and {made} made by the ECO")
    lines.append("  " + " ".join(sorted(nets)))
    lines.append("")

    # Timing before and after
    before = read_timing(os.path.join(folder, "layout", "before.tsv"))
    after = read_timing(os.path.join(folder, "layout", "after.tsv"))
    lines.append("Worst slack (ps)")
    lines.append(f"  {'mode':6s} {'corner':6s} {'setup before':>12s} {'setup after':>12s} "
                 f"{'hold before':>12s} {'hold after':>12s}")
    for key in sorted(before):
        first, second = before[key], after.get(key, (float("nan"), float("nan")))
        lines.append(f"  {key[0]:6s} {key[1]:6s} {first[0]:12.1f} {second[0]:12.1f} {first[1]:12.1f} {second[1]:12.1f}")
    lines.append("")

    # Own check and run time
    with open(os.path.join(folder, "check", "check.log")) as source:
        verdict = [line.strip() for line in source if "check" in line.lower()]
    lines.append("Check of the changed layout against the new netlist")
    lines += [f"  {line}" for line in verdict[-2:]]
    started = os.path.join(folder, "started")
    if os.path.exists(started):
        with open(started) as source:
            seconds = time.time() - float(source.read().strip())
        lines.append("")
        lines.append(f"Run time: {seconds / 60:.1f} min, from the start of make metal-eco to this report")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
