#!/usr/bin/env python3
# Layout with a port-fed flop before a lockup latch

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
from check_floorplan import SYNC_FIRST_STAGE  # noqa: E402

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    print(f"port_fed_sync: FAIL, {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a placed DEF in which the flop that feeds a lockup "
                                                 "latch takes its data straight from an input port")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("output", help="broken copy")
    parser.add_argument("--latch", default="scan_lockup_0_0", help="lockup latch (default: scan_lockup_0_0)")
    parser.add_argument("--port", default="rd_rdata[0]", help="input port (default: rd_rdata[0])")
    args = parser.parse_args()

    print(f"port_fed_sync: reading {args.def_file}")
    lines = open(args.def_file).read().split("\n")

    # Net records, each as its first and last line
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    records = []
    first = None
    for index in range(start + 1, len(lines)):
        if lines[index].startswith("END NETS"):
            break
        if lines[index].lstrip().startswith("- "):
            first = index
        if first is not None and lines[index].rstrip().endswith(";"):
            records.append((first, index))
            first = None
    net_of = {}
    members = {}
    for first, last in records:
        text = " ".join(lines[first:last + 1])
        name = text.split()[1]
        members[name] = CONNECTION.findall(text)
        for owner, pin in members[name]:
            net_of[(owner, pin)] = (name, first, last)

    # Walk back from the latch through buffers to the flop whose QN feeds it
    if (args.latch, "D") not in net_of:
        fail(f"no lockup latch {args.latch}")
    net = net_of[(args.latch, "D")][0]
    flop = None
    for _ in range(64):
        drivers = [(owner, pin) for owner, pin in members[net] if pin in ("Y", "QN")]
        if not drivers:
            fail(f"net {net} before {args.latch} has no buffer or flop driver")
        owner, pin = drivers[0]
        if pin == "QN":
            flop = owner
            break
        net = net_of[(owner, "A")][0]
    if flop is None:
        fail(f"no flop found before {args.latch}")
    if SYNC_FIRST_STAGE.search(flop):
        fail(f"{flop} is a first stage by its name, so the copy would not test the port rule")
    port_key = ("PIN", args.port)
    if port_key not in net_of:
        fail(f"no net on the port {args.port}")
    print(f"port_fed_sync: {flop} feeds {args.latch}")

    # Move the flop's D pin from its own net to the port's net
    pin_text = f"( {flop} D )"
    _, first, last = net_of[(flop, "D")]
    for index in range(first, last + 1):
        if pin_text in lines[index]:
            lines[index] = lines[index].replace(" " + pin_text, "", 1).replace(pin_text, "", 1)
            break
    else:
        fail(f"{pin_text} not found in its net")
    port_net, first, _ = net_of[port_key]
    port_text = f"( PIN {port_key[1]} )"
    if port_text not in lines[first]:
        fail(f"{port_text} is not on the first line of the net {port_net}")
    lines[first] = lines[first].replace(port_text, f"{port_text} {pin_text}", 1)
    print(f"port_fed_sync: {flop} now takes its data from the port {args.port} (net {port_net})")

    open(args.output, "w").write("\n".join(lines))
    print(f"port_fed_sync: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
