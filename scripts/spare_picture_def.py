#!/usr/bin/env python3
"""Copy of a DEF with only the macros and the spare cells, for a picture of the spare islands."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="final DEF of the layout")
    parser.add_argument("copy", help="DEF to write")
    args = parser.parse_args()

    text = open(args.source).read()

    # Keep the macros and spares among the components
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise SystemExit("spare_picture_def: no COMPONENTS section in %s" % args.source)
    entries = re.findall(r"^\s*- .*?;\s*$", match.group(1), re.S | re.M)
    kept = [entry for entry in entries if re.match(r"\s*- (spare_\S+|\S+ fakeram\S*) ", entry)]
    spares = sum(1 for entry in kept if re.match(r"\s*- spare_", entry))
    if not spares:
        raise SystemExit("spare_picture_def: no spare cells in %s" % args.source)
    section = "COMPONENTS %d ;\n%s\nEND COMPONENTS" % (len(kept), "\n".join(entry.strip("\n") for entry in kept))
    text = text[:match.start()] + section + text[match.end():]

    # Leave out the wiring
    for name in ("SPECIALNETS", "NETS"):
        text = re.sub(r"^%s \d+ ;\n.*?^END %s\n" % (name, name), "", text, flags=re.S | re.M)
    open(args.copy, "w").write(text)
    print("spare_picture_def: %d spare cells and %d macros written to %s" % (spares, len(kept) - spares, args.copy))


if __name__ == "__main__":
    main()
