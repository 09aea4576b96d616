#!/usr/bin/env python3
# Tables of the power document

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

BEGIN = ".. The {name} tables below are written by scripts/power_report.py"
END = ".. End of the {name} tables written by scripts/power_report.py"
RUNS = (("full", "workload", "Full load"), ("idle", "idle", "Idle"), ("partial", "pace4k", "4K60"))
GROUPS = (("Sequential", "Flops"), ("Combinational", "Combinational cells"), ("Clock", "Clock tree and gates"))

# Fixed SRAM powers of the specification, in mW
SRAM_MW = {"fakeram_256x64": 3.0, "fakeram_256x128": 5.0, "fakeram7_256x256": 8.0}


class ReportError(Exception):
    pass


def read_run(path, window):
    """Window, cycles and busy cycles that the dump module printed."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    figures = {}
    for key in ("start_ns", "end_ns", "cycles", "busy_cycles"):
        match = re.search(rf"^POWER {window}_{key} ([0-9.]+)\s*$", text, flags=re.M)
        if not match:
            raise ReportError(f"{path} has no POWER {window}_{key} line")
        figures[key] = float(match.group(1))
    return figures


def read_macros(netlist):
    """SRAM instances of the netlist by type."""
    macros = {}
    pattern = re.compile(r"^\s*(" + "|".join(SRAM_MW) + r")\s+\\?(\S+)")
    with open(netlist) as reader:
        for line in reader:
            match = pattern.match(line)
            if match:
                macros[match.group(2)] = match.group(1)
    if not macros:
        raise ReportError(f"no SRAM instances in {netlist}")
    return macros


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def power_tables(power_dir, run, commit):
    summary_path = power_dir / "power_ratio.json"
    try:
        summary = json.loads(summary_path.read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {summary_path}: {error}")
    windows = summary["windows"]
    runs = {name: read_run(power_dir / f"{log}.log", log) for name, log, _ in RUNS}
    macros = read_macros(power_dir / "design.v")
    sram_mw = sum(SRAM_MW[kind] for kind in macros.values())
    estimate = " (estimate)" if summary["estimate"] else ""

    # Power by group
    def mw(name, group, column=3):
        return 1e3 * windows[name]["groups_w"][group][column]

    rows = []
    for group, label in GROUPS:
        rows.append([label] + [f"{mw(name, group):.3f}" for name, _, _ in RUNS])
    cells = {name: 1e3 * summary["cells_w"][name] for name, _, _ in RUNS}
    scaling = summary.get("scaling", {"k": 1.0})
    scaled = scaling["k"] != 1

    # A grade at another clock than the bench's is judged on its windows scaled by busy share
    def share(name):
        return "" if name == "full" or scaled else f" ({summary['shares_pct'][name]:.1f}%)"

    rows.append(["Standard cells" + estimate] + [f"{cells[name]:.3f}{share(name)}" for name, _, _ in RUNS])
    if scaled:
        rows.append([f"Standard cells at {scaling['core_period_ps']:g} ps, k = {scaling['k']:.4f}" + estimate] + [
            f"{1e3 * scaling['cells_w'][name]:.3f}" +
            ("" if name == "full" else f" ({summary['shares_pct'][name]:.1f}%)") for name, _, _ in RUNS])
    rows.append(["of which leakage"] + [
        f"{sum(mw(name, group, 2) for group, _ in GROUPS):.3f}" for name, _, _ in RUNS])
    rows.append(["SRAMs at the fixed powers (estimate)"] + [f"{sram_mw:.1f}" for _ in RUNS])
    rows.append(["Total (estimate)"] + [f"{cells[name] + sram_mw:.2f}" for name, _, _ in RUNS])
    rows.append(["SRAMs by their typical-only views (estimate)"] +
                [f"{mw(name, 'Macro'):.3f}" for name, _, _ in RUNS])
    verdicts = summary["verdicts"]
    limits = summary["limits_pct"]
    rows.append(["Check"] + ["reference"] + [
        f"{verdicts[name]} (at most {limits[name]:g}%)" for name in ("idle", "partial")])
    text = [f"Run {run}: routed layout of commit {commit} after the timing ECO, with its extraction, at SS "
            "(``make power-ratio``). Power in mW.\n", table(["Group"] + [label for _, _, label in RUNS], rows,
                                                             [34, 22, 22, 22])]

    # Activity behind the figures
    rows = []
    rows.append(["Bench run"] + [f"``{log}``" for _, log, _ in RUNS])
    rows.append(["Window (ns)"] + [f"{runs[name]['start_ns']:,.0f} to {runs[name]['end_ns']:,.0f}"
                                   for name, _, _ in RUNS])
    rows.append(["Window (cycles)"] + [f"{runs[name]['cycles']:,.0f}" for name, _, _ in RUNS])
    rows.append(["Busy share"] + [f"{100 * runs[name]['busy_cycles'] / runs[name]['cycles']:.1f}%"
                                  for name, _, _ in RUNS])
    for key, label in (("flops", "Flop output toggles per cycle"), ("clock", "Clock net toggles per cycle")):
        period_s = 1e-12 * scaling["bench_period_ps"] if scaled else windows["full"]["activity"]["period_s"]
        rates = [windows[name]["activity"][key]["density"] * period_s for name, _, _ in RUNS]
        rows.append([label] + [f"{rate:.4f}" if rate >= 1e-4 else f"{rate:.1e}" for rate in rates])
    pins = {name: (windows[name]["annotated_pins"], windows[name]["unannotated_pins"]) for name, _, _ in RUNS}
    rows.append(["Pins annotated from the VCD"] + [f"{pins[name][0]:,} of {sum(pins[name]):,}"
                                                   for name, _, _ in RUNS])
    flops = windows["full"]["activity"]["flops"]["count"]
    clocks = windows["full"]["activity"]["clock"]["count"]
    text += [f"\nActivity of run {run}. Toggles are counted per ``core_clk`` cycle over the {flops:,} flop outputs "
             f"and the {clocks:,} clock nets (tree buffers and clock gates). A clock net that runs in every cycle "
             "has 2.\n", table(["Figure"] + [label for _, _, label in RUNS], rows, [34, 22, 22, 22])]

    # SRAM enables
    rows = []
    for instance, kind in sorted(macros.items()):
        pin = f"{instance}/ce_in"
        duties = []
        for name, _, _ in RUNS:
            enables = {key.replace("\\", ""): value for key, value in windows[name]["activity"]["enables"].items()}
            if pin not in enables:
                raise ReportError(f"no activity of {pin} in the {name} window")
            duties.append(f"{100 * enables[pin]['duty']:.1f}%")
        rows.append([f"``{instance}``", kind.replace("fakeram7_", "").replace("fakeram_", ""),
                     f"{SRAM_MW[kind]:.1f}"] + duties)
    text += [f"\nEnable duty of each SRAM in run {run}, the share of the window with ``ce_in`` high.\n",
             table(["SRAM", "Size", "Fixed power (mW)"] + [label for _, _, label in RUNS], rows,
                   [40, 12, 12, 12, 12, 12])]

    # Drivers without parasitics
    parasitics = summary["parasitics"]
    rows = [[kind, str(count)] for kind, count in sorted(parasitics["classes"].items(), key=lambda item: -item[1])]
    rows.append(["partly annotated", str(parasitics["partly"])])
    text += [f"\nDrivers with no parasitics in the SPEF of run {run}, by the kind of their net.\n",
             table(["Net", "Drivers"], rows, [60, 40])]
    return "\n".join(text)


def ir_table(path, signoff):
    try:
        summary = json.loads(Path(path).read_text())
        report = json.loads(Path(signoff).read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read the drop summary or the sign-off report: {error}")
    figures = report["figures"]
    rows = []
    for rail in summary["rails"]:
        rows.append([rail["net"], f"{rail['drop_mv']:.2f}", f"{rail['drop_pct']:.2f}%",
                     f"({rail['x']:.2f}, {rail['y']:.2f})", f"``{rail['instance']}``" if rail["instance"] else "-",
                     f"{rail['scaled_pct']:.2f}%", rail["verdict"]])
    header = ["Rail", "Worst drop (mV)", "Share of supply", "At (um)", "Cell",
              f"At {summary['scale']:g} x power", f"Limit {summary['limit_pct']:g}% at {summary['scale']:g} x"]
    return (f"Static drop at {figures['power_mw']:.1f} mW ({figures['macro_power_mw']:.1f} mW of it in the SRAMs), "
            f"the power of the sign-off run's workload at SS, with a {summary['supply_v']:g} V supply "
            f"(``{Path(summary['vdd']).parent}``). The drop is taken as linear in the current, so the "
            f"{summary['scale']:g} x column scales it.\n\n" + table(header, rows, [8, 14, 14, 18, 24, 12, 10]))


def main():
    parser = argparse.ArgumentParser(description="Write the tables of the power runs and the drop analysis "
                                                 "as reStructuredText")
    parser.add_argument("--power", required=True, help="folder of the power runs (build/power/final)")
    parser.add_argument("--ir", required=True, help="summary.json of ir_map.py")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run that made the drop files")
    parser.add_argument("--run", required=True, help="name of the run in the document")
    parser.add_argument("--commit", required=True, help="commit of the layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--update", help="document whose generated block is replaced")
    args = parser.parse_args()

    try:
        bodies = {"power": power_tables(Path(args.power), args.run, args.commit),
                  "drop": ir_table(args.ir, args.signoff)}
    except (ReportError, KeyError) as error:
        print(f"power_report: FAIL, {error}")
        return 1
    bodies = {name: "\n".join(line if line.startswith(" ") or len(line) <= 115 else textwrap.fill(line, 115)
                             for line in body.split("\n")) for name, body in bodies.items()}
    blocks = {name: f"{BEGIN.format(name=name)}; do not edit them by hand.\n\n{body}\n{END.format(name=name)}\n"
              for name, body in bodies.items()}
    Path(args.out).write_text("\n".join(blocks.values()))
    print(f"power_report: wrote {args.out}")

    # Replace the generated blocks of the document
    if args.update:
        document = Path(args.update).read_text()
        for name, block in blocks.items():
            pattern = re.compile(re.escape(BEGIN.format(name=name)) + r".*?" + re.escape(END.format(name=name)) +
                                 r"\n", re.S)
            if len(pattern.findall(document)) != 1:
                print(f"power_report: FAIL, {args.update} needs exactly one block of {name} tables")
                return 1
            document = pattern.sub(lambda _: block, document)
        Path(args.update).write_text(document)
        print(f"power_report: updated {args.update}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
