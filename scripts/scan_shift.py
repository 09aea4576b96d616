#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^(DLL|DHL)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
SHIFT_PERIOD_NS = 10


class ReadError(Exception):
    pass


def fail(message, status=2):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(status)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text.replace(" ", "")


def read_chains(path, expected):
    chains = {}
    seen = set()
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or not words[0].isdigit():
            raise ReadError(f"{path}:{number}: expected 'CHAIN INSTANCE', found: {line.strip()}")
        chain = int(words[0])
        name = words[1].replace("\\", "")
        if not 0 <= chain < expected:
            raise ReadError(f"{path}:{number}: chain {chain} outside 0 to {expected - 1}")
        if name in seen:
            raise ReadError(f"{path}:{number}: {name} listed twice")
        seen.add(name)
        chains.setdefault(chain, []).append(name)
    missing = [chain for chain in range(expected) if chain not in chains]
    if missing:
        raise ReadError(f"{path}: no flops for chains {missing}")
    return chains


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S)
    bodies = {name: body for name, body in modules}
    if top not in bodies:
        raise ReadError(f"{path}: no module {top}")
    if len(bodies) > 1:
        raise ReadError(f"{path}: {len(bodies)} modules, expected a flat netlist")
    body = bodies[top].split(";", 1)[1]

    ports = []
    instances = {}
    aliases = {}
    for number, statement in enumerate(body.split(";")):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, flags=re.S)
            width = 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
            for port in match.group(4).split(","):
                ports.append((keyword, port.strip(), width))
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if not match:
                raise ReadError(f"{path}: assign not understood: {statement[:80]}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise ReadError(f"{path}: statement {number} not understood: {statement[:80]}")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return ports, instances, aliases


def trace_chain(chain, members, instances, drivers, aliases):
    """Walk from scan_out back to scan_in and return the number of inversions."""
    inversions = 0
    net = f"scan_out[{chain}]"
    expected = list(reversed(members)) + [None]
    for target in expected:
        for _ in range(64):
            net = aliases.get(net, net)
            if target is None and net == f"scan_in[{chain}]":
                break
            if net not in drivers:
                raise ReadError(f"chain {chain}: net {net} has no driver, expected {target or f'scan_in[{chain}]'}")
            name, pin = drivers[net]
            master, pins = instances[name]
            if name == target:
                if not SCAN_FLOP.match(master):
                    raise ReadError(f"chain {chain}: {name} is a {master}, not a scan flop")
                if pin == "QN":
                    inversions += 1
                elif pin != "Q":
                    raise ReadError(f"chain {chain}: {name} drives the chain from pin {pin}")
                net = net_name(pins.get("SI", ""))
                break
            if BUFFER.match(master):
                net = net_name(pins["A"])
            elif name.startswith("scan_out_gate") and master.startswith("AND2"):
                net = net_name(pins["A"])
            elif INVERTER.match(master):
                inversions += 1
                net = net_name(pins["A"])
            elif LATCH.match(master):
                net = net_name(pins["D"])
            else:
                raise ReadError(f"chain {chain}: expected {target or f'scan_in[{chain}]'}, "
                                f"reached {name} ({master}) pin {pin}")
        else:
            raise ReadError(f"chain {chain}: no end found behind {target}")
    return inversions


def write_bench(path, ports, cycles, work):
    lines = [
        "// Scan shift bench, written by scan_shift.py",
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        f"  localparam int CYCLES = {cycles};",
        "  logic scan_clk = 1'b0;",
        "  logic [15:0] scan_in = '0;",
        "  wire [15:0] scan_out;",
        "  logic [15:0] stimulus [CYCLES];",
        "  logic [15:0] expected [CYCLES];",
        "  logic [15:0] checked [CYCLES];",
        "  int errors [16];",
        "  int bits [16];",
        "  int failures;",
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} scan_clk = ~scan_clk;",
        "",
        "  dof u_dut (",
    ]
    connections = []
    for direction, port, width in ports:
        if port in ("clk", "pclk"):
            value = "scan_clk"
        elif port in ("rst_n", "presetn", "scan_en"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  initial begin",
        "    $timeformat(-9, 1, \" ns\", 10);",
        f"    $readmemb(\"{work}/stimulus.mem\", stimulus);",
        f"    $readmemb(\"{work}/expected.mem\", expected);",
        f"    $readmemb(\"{work}/checked.mem\", checked);",
        "    $display(\"scan_shift: %0d shift cycles with scan_en high\", CYCLES);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge scan_clk);",
        "      for (int chain = 0; chain < 16; chain++) begin",
        "        if (checked[cycle][chain]) begin",
        "          bits[chain]++;",
        "          if (scan_out[chain] !== expected[cycle][chain]) begin",
        "            errors[chain]++;",
        "            failures++;",
        "            if (failures <= 20)",
        "              $display(\"SCAN FAIL %t: cycle %0d chain %0d scan_out %b, expected %b\", $realtime, cycle,",
        "                       chain, scan_out[chain], expected[cycle][chain]);",
        "          end",
        "        end",
        "      end",
        "      scan_in = stimulus[cycle];",
        "      if ((cycle + 1) % 500 == 0)",
        "        $display(\"scan_shift: %0d cycles, %0d mismatches\", cycle + 1, failures);",
        "    end",
        "    for (int chain = 0; chain < 16; chain++)",
        "      $display(\"scan_shift: chain %2d: %0d bits checked, %0d wrong\", chain, bits[chain], errors[chain]);",
        "    if (failures == 0)",
        "      $display(\"SCAN PASS: every checked bit arrived\");",
        "    else",
        "      $error(\"SCAN FAIL: %0d bits wrong\", failures);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("--netlist", required=True, help="flat stitched netlist")
    parser.add_argument("--chains", required=True,
                        help="chain order: one line 'CHAIN INSTANCE' for each scan flop, chains numbered from 0, "
                             "flops in shift order from scan_in[CHAIN] to scan_out[CHAIN], lockup latches not listed, "
                             "DEF escapes such as \\[ allowed, lines starting with # ignored")
    parser.add_argument("--work", required=True, help="folder for the bench and the patterns")
    parser.add_argument("--simulate", help="simulator command line; {bench} is replaced by the bench file")
    parser.add_argument("--top", default="dof")
    parser.add_argument("--count", type=int, default=16, help="number of chains")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # Read the chain order and the netlist
    chains_path = Path(args.chains)
    if not chains_path.is_file():
        fail(f"no chain order file {chains_path}; the layout flow writes it when it stitches the chains")
    netlist_path = Path(args.netlist)
    if not netlist_path.is_file():
        fail(f"no stitched netlist {netlist_path}")
    print(f"scan_shift: reading {chains_path}")
    try:
        chains = read_chains(chains_path, args.count)
    except (OSError, ReadError) as error:
        fail(f"cannot read the chain order: {error}")
    lengths = {chain: len(members) for chain, members in chains.items()}
    print(f"scan_shift: {sum(lengths.values())} flops in {len(chains)} chains, "
          f"{min(lengths.values())} to {max(lengths.values())} a chain")
    print(f"scan_shift: reading {netlist_path}")
    try:
        ports, instances, aliases = read_netlist(netlist_path, args.top)
    except (OSError, ReadError) as error:
        fail(f"cannot read the netlist: {error}")
    port_names = {port for _, port, _ in ports}
    for needed in ("clk", "pclk", "scan_en", "scan_in", "scan_out"):
        if needed not in port_names:
            fail(f"the netlist has no port {needed}")

    # Trace every chain in the netlist and find its polarity
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net and not net.startswith("{"):
                drivers[net_name(net)] = (name, pin)
    inverted = {}
    for chain in range(args.count):
        try:
            inversions = trace_chain(chain, chains[chain], instances, drivers, aliases)
        except (ReadError, KeyError) as error:
            fail(f"the netlist does not follow the chain order: {error}")
        inverted[chain] = inversions % 2
        print(f"scan_shift: chain {chain:2d}: {lengths[chain]} flops, {inversions} inversions, "
              f"{'inverting' if inverted[chain] else 'not inverting'}")

    # Write the pattern and the expected output
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cycles = 2 * max(lengths.values()) + 16
    generator = random.Random(args.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(args.count)] for _ in range(cycles)]
    expected = []
    checked = []
    for cycle in range(cycles):
        expected.append([0] * args.count)
        checked.append([0] * args.count)
        for chain in range(args.count):
            source = cycle - lengths[chain]
            if source >= 0:
                expected[cycle][chain] = stimulus[source][chain] ^ inverted[chain]
                checked[cycle][chain] = 1
    for name, rows in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        (work / f"{name}.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in rows))
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, ports, cycles, work.resolve())
    print(f"scan_shift: bench {bench}, {cycles} cycles, pattern seed {args.seed}")
    if not args.simulate:
        print("scan_shift: FAIL, no simulator command given, the chains were traced but not simulated")
        return 2

    # Run the simulator and read its verdict
    command = args.simulate.replace("{bench}", str(bench))
    log = work / "simulation.log"
    print(f"scan_shift: running {command}")
    try:
        result = subprocess.run(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the simulator did not run to its end: {error}")
    log.write_text(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith(("scan_shift:", "SCAN")):
            print(line)
    passed = result.returncode == 0 and "SCAN PASS" in result.stdout
    if not passed:
        print(f"scan_shift: simulator exit code {result.returncode}, log {log}")
        for line in result.stdout.splitlines()[-10:]:
            if not line.startswith(("scan_shift:", "SCAN")):
                print(line)
        print("scan_shift: FAIL")
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
