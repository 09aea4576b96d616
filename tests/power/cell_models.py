#!/usr/bin/env python3
# Cell models from Liberty for the activity runs

import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*([a-z_0-9]+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*([a-z_]+)\s*:\s*\"?([^\";]*)\"?\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+\S")
EMPTY_CELLS = ("TAPCELL", "FILLER", "DECAP")
HIDDEN = ("/*verilator tracing_off*/", "/*verilator tracing_on*/")


class ModelError(Exception):
    pass


def read_liberty(path, wanted):
    """Cells of one Liberty file: pins, directions, functions, and ff, latch and clock gate groups."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = None
    stack = []
    with opener(path, "rt") as reader:
        for line in reader:
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                if kind == "cell":
                    cell = {"name": name, "pins": {}, "state": None, "gate": None} if name in wanted else None
                    stack = [("cell", name)]
                else:
                    stack.append((kind, name))
                    if cell is not None and kind == "pin":
                        cell["pins"].setdefault(name, {})
                    elif cell is not None and kind in ("ff", "latch"):
                        names = [part.strip() for part in name.split(",")]
                        cell["state"] = {"kind": kind, "names": names}
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            if cell is not None and stack:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    if kind == "pin" and key in ("direction", "function", "state_function"):
                        cell["pins"][name][key] = value
                    elif kind in ("ff", "latch"):
                        cell["state"][key] = value
                    elif kind == "cell" and key == "clock_gating_integrated_cell":
                        cell["gate"] = value
            for _ in range(line.count("}") - line.count("{")):
                if stack:
                    kind, name = stack.pop()
                    if kind == "cell" and cell is not None:
                        cells[cell["name"]] = cell
                        cell = None
    return cells


def expression(text):
    """Liberty boolean function in Verilog."""
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"([A-Za-z0-9_)])\s+(?=[~A-Za-z0-9_(])", r"\1 & ", text)
    if not re.fullmatch(r"[A-Za-z0-9_~&|^() ]+", text):
        raise ModelError(f"function not understood: {text}")
    return re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", text))


def clock_event(text):
    text = text.strip()
    if re.fullmatch(r"[A-Za-z0-9_]+", text):
        return f"posedge {text}"
    match = re.fullmatch(r"(?:!|~)\s*([A-Za-z0-9_]+)", text)
    if match:
        return f"negedge {match.group(1)}"
    raise ModelError(f"clock not understood: {text}")


def model(cell):
    """One module with continuous assignments, and non-blocking updates for flops so that the zero-delay
    clock tree cannot race the data. Only the pins are traced, since the timer reads nothing else."""
    pins = cell["pins"]
    ports = [name for name, pin in pins.items() if pin.get("direction") in ("input", "output")]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    for name in ports:
        lines.append(f"  {pins[name]['direction']} {name};")
    state = cell["state"]
    if cell["gate"]:
        if not cell["gate"].startswith("latch_posedge"):
            raise ModelError(f"{cell['name']}: clock gate {cell['gate']} not modelled")
        clock = next(name for name, pin in pins.items() if "state_function" in pin)
        inputs = [name for name in ports if pins[name]["direction"] == "input" and name != "CLK"]
        lines += [f"  {HIDDEN[0]}", "  reg IQ;", f"  {HIDDEN[1]}", "  always @*", f"    if (!CLK) IQ = {' | '.join(inputs)};",
                  f"  assign {clock} = CLK & IQ;"]
    elif state:
        internal, inverse = (state["names"] + [""])[:2]
        lines += [f"  {HIDDEN[0]}", f"  reg {internal};"]
        if inverse:
            lines.append(f"  wire {inverse} = ~{internal};")
        lines.append(f"  {HIDDEN[1]}")
        if state["kind"] == "ff":
            events = [clock_event(state["clocked_on"])]
            resets = []
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if key in state:
                    event = clock_event(state[key])
                    events.append(event)
                    level = event.split()[1] if event.startswith("posedge") else f"!{event.split()[1]}"
                    resets.append((level, value))
            lines.append(f"  always @({' or '.join(events)})")
            branch = "if"
            for level, value in resets:
                lines.append(f"    {branch} ({level}) {internal} <= {value};")
                branch = "else if"
            body = f"{internal} <= {expression(state['next_state'])};"
            lines.append(f"    else {body}" if resets else f"    {body}")
        else:
            lines += ["  always @*", f"    if ({expression(state['enable'])}) "
                      f"{internal} = {expression(state['data_in'])};"]
    for name in ports:
        pin = pins[name]
        if pin["direction"] == "output" and "function" in pin:
            lines.append(f"  assign {name} = {expression(pin['function'])};")
        elif pin["direction"] == "output" and "state_function" not in pin:
            raise ModelError(f"{cell['name']}: output {name} has no function")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write zero-delay Verilog models of the cells that a "
                                                 "netlist uses, from their Liberty functions")
    parser.add_argument("--libs", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--skip", default="", help="cells modelled elsewhere, separated by spaces")
    parser.add_argument("output")
    args = parser.parse_args()

    # Collect the cell types of the netlists
    wanted = set()
    for path in args.netlist:
        with open(path) as reader:
            for line in reader:
                match = INSTANCE.match(line)
                if match:
                    wanted.add(match.group(1))
    wanted -= set(args.skip.split())
    if not wanted:
        print("cell_models: no kit cells found in the netlist")
        return 1
    print(f"cell_models: {len(wanted)} cell types in {' '.join(args.netlist)}")

    # Read them from the Liberty files
    cells = {}
    for path in args.libs.split():
        cells.update(read_liberty(path, wanted))

    # Write the models
    missing = []
    written = 0
    with open(args.output, "w") as writer:
        writer.write("// Zero-delay cell models\n\n")
        for name in sorted(wanted):
            if name in cells:
                try:
                    writer.write(model(cells[name]) + "\n")
                except (ModelError, KeyError, StopIteration) as error:
                    print(f"cell_models: FAIL, {name}: {error}")
                    return 1
            elif name.startswith(EMPTY_CELLS):
                writer.write(f"module {name};\nendmodule\n\n")
            else:
                missing.append(name)
                continue
            written += 1
    if missing:
        print(f"cell_models: FAIL, no Liberty cell for {' '.join(sorted(missing))}")
        return 1
    print(f"cell_models: {written} models written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
