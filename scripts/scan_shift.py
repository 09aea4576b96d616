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
CLOCK_PORTS = ("clk", "pclk")
TESTER_HELD_PORTS = ("rst_n", "presetn", "scan_en")
SCAN_PORTS = ("scan_in", "scan_out")
APB_PORTS = ("apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata")
APB_WORDS = 32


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


def functional_inputs(ports):
    driven = []
    offset = 0
    for direction, port, width in ports:
        if direction == "input" and port not in CLOCK_PORTS + TESTER_HELD_PORTS + SCAN_PORTS:
            driven.append((port, offset, width))
            offset += width
    return driven, offset


def apb_traffic(generator, cycles, widths):
    rows = []
    transfers = 0
    writes = 0

    # Mix whole transfers with bursts of random bits
    while len(rows) < cycles:
        if generator.random() < 0.7:
            write = generator.randint(0, 1)
            if generator.random() < 0.75:
                address = 4 * generator.randrange(APB_WORDS)
            else:
                address = generator.getrandbits(widths["apb_paddr"])
            data = generator.getrandbits(widths["apb_pwdata"])
            for _ in range(generator.randint(0, 2)):
                rows.append({"apb_psel": 0, "apb_penable": 0, "apb_pwrite": generator.randint(0, 1),
                             "apb_paddr": generator.getrandbits(widths["apb_paddr"]),
                             "apb_pwdata": generator.getrandbits(widths["apb_pwdata"])})
            transfer = {"apb_psel": 1, "apb_penable": 0, "apb_pwrite": write, "apb_paddr": address,
                        "apb_pwdata": data}
            rows.append(transfer)

            # Keep the access phase up for one to three cycles, since pready is whatever the chains hold
            for _ in range(generator.randint(1, 3)):
                rows.append(dict(transfer, apb_penable=1))
            transfers += 1
            writes += write
        else:
            for _ in range(generator.randint(1, 8)):
                rows.append({port: generator.getrandbits(widths[port]) for port in APB_PORTS})
    return rows[:cycles], transfers, writes


def functional_pattern(generator, driven, cycles):
    widths = {port: width for port, _, width in driven}
    missing = [port for port in APB_PORTS if port not in widths]
    if missing:
        raise ReadError(f"the netlist has no APB inputs {', '.join(missing)}")
    apb, transfers, writes = apb_traffic(generator, cycles, widths)
    rows = []
    for cycle in range(cycles):
        word = 0
        for port, offset, width in driven:
            value = apb[cycle][port] if port in APB_PORTS else generator.getrandbits(width)
            word |= (value & ((1 << width) - 1)) << offset
        rows.append(word)
    phases = {(row["apb_psel"] & 1, row["apb_penable"] & 1, row["apb_pwrite"] & 1) for row in apb}
    return rows, transfers, writes, phases


def write_bench(path, ports, driven, input_bits, cycles, work, drive_note):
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
        f"  localparam int INPUT_BITS = {input_bits};",
        "  logic [INPUT_BITS-1:0] functional [CYCLES];",
        "  logic [INPUT_BITS-1:0] functional_in = '0;",
        "  int input_changes;",
        "  int errors [16];",
        "  int bits [16];",
        "  int failures;",
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} scan_clk = ~scan_clk;",
        "",
        "  dof u_dut (",
    ]
    slices = {port: (offset, width) for port, offset, width in driven}
    connections = []
    for direction, port, width in ports:
        if port in CLOCK_PORTS:
            value = "scan_clk"
        elif port in TESTER_HELD_PORTS:
            value = "1'b1"
        elif port in SCAN_PORTS:
            value = port
        elif port in slices:
            offset, bits = slices[port]
            value = f"functional_in[{offset}]" if bits == 1 else f"functional_in[{offset + bits - 1}:{offset}]"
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
        f"    $readmemb(\"{work}/functional.mem\", functional);",
        "    $display(\"scan_shift: %0d shift cycles with scan_en high\", CYCLES);",
        f"    $display(\"scan_shift: %0d functional input bits {drive_note}\", INPUT_BITS);",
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
        "      if (functional[cycle] !== functional_in)",
        "        input_changes++;",
        "      functional_in = functional[cycle];",
        "      if ((cycle + 1) % 500 == 0)",
        "        $display(\"scan_shift: %0d cycles, %0d mismatches\", cycle + 1, failures);",
        "    end",
        "    $display(\"scan_shift: functional inputs changed on %0d of %0d cycles\", input_changes, CYCLES);",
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
    parser.add_argument("--seed", type=int, default=1, help="seed of the scan pattern and the functional inputs")
    parser.add_argument("--hold-inputs", action="store_true",
                        help="hold every functional input at 0 while shifting instead of driving traffic")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the bench runs to its end and finds wrong bits, for a netlist broken "
                             "on purpose")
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
    for needed in CLOCK_PORTS + TESTER_HELD_PORTS + SCAN_PORTS:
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

    # Draw the functional inputs for every shift cycle
    driven, input_bits = functional_inputs(ports)
    if not driven:
        fail("the netlist has no functional inputs to drive")
    if args.hold_inputs:
        functional = [0] * cycles
        drive_note = "held at 0"
        print(f"scan_shift: {input_bits} functional input bits in {len(driven)} ports held at 0")
    else:
        try:
            functional, transfers, writes, phases = functional_pattern(generator, driven, cycles)
        except ReadError as error:
            fail(str(error))
        toggled = 0
        for before, after in zip(functional, functional[1:]):
            toggled |= before ^ after
        still = input_bits - bin(toggled).count("1")
        drive_note = f"driven on every shift cycle, seed {args.seed}"
        print(f"scan_shift: {input_bits} functional input bits in {len(driven)} ports driven on every shift cycle "
              f"from seed {args.seed}: {', '.join(port for port, _, _ in driven)}")
        print(f"scan_shift: APB traffic: {transfers} transfers, {writes} writes, "
              f"{len(phases)} of 8 psel/penable/pwrite combinations")
        if still or len(phases) < 8:
            fail(f"the functional pattern leaves {still} input bits still and covers {len(phases)} of 8 APB "
                 f"combinations; use another seed")
    (work / "functional.mem").write_text("".join(format(word, f"0{input_bits}b") + "\n" for word in functional))
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, ports, driven, input_bits, cycles, work.resolve(), drive_note)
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
        if line.startswith(("scan_shift:", "SCAN")) or "SCAN FAIL:" in line:
            print(line)
    summary = re.findall(r"^scan_shift: chain +(\d+): (\d+) bits checked, (\d+) wrong", result.stdout, flags=re.M)
    finished = len(summary) == args.count
    verdict = re.search(r"SCAN FAIL: (\d+) bits wrong", result.stdout)

    # Take a failing run of a broken netlist as the pass of the negative test
    if args.expect_fail:
        wrong_chains = [int(chain) for chain, _, wrong in summary if int(wrong)]
        if finished and verdict and int(verdict.group(1)) and "SCAN PASS" not in result.stdout \
                and result.returncode >= 0:
            print(f"scan_shift: PASS, the bench failed as expected: {verdict.group(1)} bits wrong "
                  f"in chains {' '.join(str(chain) for chain in wrong_chains)}")
            return 0
        print(f"scan_shift: simulator exit code {result.returncode}, log {log}")
        for line in result.stdout.splitlines()[-10:]:
            if not line.startswith(("scan_shift:", "SCAN")):
                print(line)
        if finished and not verdict:
            print("scan_shift: FAIL, a failure was expected but every checked bit arrived")
        else:
            print("scan_shift: FAIL, a failure was expected but the bench did not run to its verdict")
        return 1

    passed = result.returncode == 0 and finished and "SCAN PASS" in result.stdout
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
