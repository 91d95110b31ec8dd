#!/usr/bin/env python3
"""Copy of a flat netlist with two nets swapped at every cell pin, as a fault the testbench must catch."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("first", help="net name, such as lane2_data[3]")
    parser.add_argument("second")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    # A pin connection is .PIN(net), with the net alone in the parentheses
    pins = {name: re.compile(r"\(\s*" + re.escape(name) + r"\s*\)") for name in (args.first, args.second)}
    counts = {name: len(pattern.findall(text)) for name, pattern in pins.items()}
    for name, count in counts.items():
        if count == 0:
            print(f"netlist_fault: no pin connects to {name} in {args.netlist}", file=sys.stderr)
            return 1

    swapped = {args.first: args.second, args.second: args.first}
    either = re.compile(r"\(\s*(" + re.escape(args.first) + "|" + re.escape(args.second) + r")\s*\)")
    text = either.sub(lambda match: "(" + swapped[match.group(1)] + ")", text)

    first_line, _, rest = text.partition("\n")
    note = f"// Faulty copy made by scripts/netlist_fault.py: {args.first} and {args.second} swapped at every pin"
    with open(args.out + ".new", "w") as out:
        out.write(first_line + "\n" + note + "\n" + rest)
    os.replace(args.out + ".new", args.out)
    print(f"netlist_fault: {args.first} ({counts[args.first]} pins) and {args.second} "
          f"({counts[args.second]} pins) swapped into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
