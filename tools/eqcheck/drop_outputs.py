#!/usr/bin/env python3
"""Copy a flat Verilog netlist with the named output ports turned into plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_outputs.py NETLIST OUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{source}: no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The nets stay, since a chain's last flop can also feed logic
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
