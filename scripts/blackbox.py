#!/usr/bin/env python3
"""Port-only Verilog view of a top module, for chip integration, with the clock of each port."""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:signed\s+)?(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")
GROUP = re.compile(r"^\s*//\s*(.*\S)\s*$")
PARAMETER = re.compile(r"^\s*localparam\s+(?:int\s+)?(\w+)\s*=\s*([^;]+);")


def package_values(paths):
    values = {}
    for path in paths:
        with open(path) as source:
            for line in source:
                match = PARAMETER.match(line)
                if match:
                    values[match.group(1)] = resolve(match.group(2), values, path)
    return values


def resolve(expression, values, where):
    text = re.sub(r"\b[A-Za-z_]\w*\b", lambda name: str(values[name.group(0)]) if name.group(0) in values else name.group(0), expression)
    if not re.fullmatch(r"[0-9+\-*/() ]+", text):
        sys.exit(f"blackbox: cannot resolve '{expression}' in {where}")
    return int(eval(text.replace("/", "//")))


# Clock of every port bit, from an SDC as a timer writes it back (one port a line)
def port_clocks(path):
    clocks = {}
    unclocked = set()
    with open(path) as sdc:
        lines = sdc.read().replace("\\\n", " ").splitlines()
    for line in lines:
        ports = [braced or plain for braced, plain in re.findall(r"\[get_ports (?:\{([^}]+)\}|([^\]\s]+))\]", line)]
        if line.startswith("create_clock"):
            name = re.search(r"-name (\S+)", line).group(1)
            for port in ports:
                clocks.setdefault(port, set()).add(f"clock {name}")
        elif line.startswith(("set_input_delay", "set_output_delay")):
            clock = re.search(r"-clock \[get_clocks \{?([^\]}]+?)\}?\]", line)
            if not clock:
                sys.exit(f"blackbox: no clock in {path}: {line.strip()}")
            for port in ports:
                clocks.setdefault(port, set()).add(clock.group(1))
        elif line.startswith(("set_max_delay", "set_false_path")) and " -from " in line:
            unclocked.update(ports)
    return clocks, unclocked


def clock_text(name, width, clocks, unclocked):
    bits = [name] if not width else [f"{name}[{bit}]" for bit in range(int(width[1:-1].split(":")[1]),
                                                                       int(width[1:-1].split(":")[0]) + 1)]
    found = []
    for bit in bits:
        if bit in clocks:
            found.append(", ".join(sorted(clocks[bit])))
        elif bit in unclocked:
            found.append("asynchronous")
        else:
            sys.exit(f"blackbox: the constraints give {bit} no clock")
    if len(set(found)) == 1:
        return found[0]
    runs = []
    for bit, text in enumerate(found):
        if runs and runs[-1][2] == text:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit, text])
    return ", ".join(f"[{last}:{first}] {text}" if last != first else f"[{first}] {text}" for first, last, text in runs)


def header_lines(path, top):
    with open(path) as source:
        text = source.read()
    start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not start:
        sys.exit(f"blackbox: no module {top} in {path}")
    opening = text.index("(", start.end())
    closing = text.index(");", opening)
    return text[opening + 1:closing].splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--package", action="append", default=[])
    parser.add_argument("--clocks", required=True, metavar="SDC")
    parser.add_argument("rtl")
    parser.add_argument("output")
    args = parser.parse_args()

    values = package_values(args.package)
    clocks, unclocked = port_clocks(args.clocks)
    body = []
    ports = []
    for line in header_lines(args.rtl, args.top):
        if not line.strip():
            if body and body[-1] != "":
                body.append("")
            continue
        port = PORT.match(line)
        if port:
            direction, width, name = port.group(1), port.group(2), port.group(3)
            if width:
                msb, lsb = (resolve(bound, values, args.rtl) for bound in width[1:-1].split(":"))
                width = f"[{msb}:{lsb}]"
            body.append((direction, width or "", name, clock_text(name, width, clocks, unclocked)))
            ports.append(name)
            continue
        group = GROUP.match(line)
        if group:
            body.append(f"  // {group.group(1)}")
            continue
        sys.exit(f"blackbox: cannot read the port line '{line.strip()}' in {args.rtl}")
    if not ports:
        sys.exit(f"blackbox: {args.top} has no ports in {args.rtl}")
    while body[-1] == "":
        body.pop()
    last = max(index for index, line in enumerate(body) if isinstance(line, tuple))
    column = max(len(line[2]) for line in body if isinstance(line, tuple)) + 1
    for index, line in enumerate(body):
        if isinstance(line, tuple):
            direction, width, name, clock = line
            name += "" if index == last else ","
            body[index] = f"  {direction:<6} wire {width:<7} {name:<{column}} // {clock}"

    with open(args.output, "w") as view:
        view.write(f"// Generated by scripts/blackbox.py from {args.rtl}: the ports of {args.top} alone, each with\n")
        view.write("// the clock that the constraints time it against\n")
        view.write("(* blackbox *)\n")
        view.write(f"module {args.top} (\n")
        view.write("\n".join(body) + "\n")
        view.write(");\n")
        view.write("endmodule\n")
    print(f"blackbox: {len(ports)} ports of {args.top} into {args.output}")


if __name__ == "__main__":
    main()
