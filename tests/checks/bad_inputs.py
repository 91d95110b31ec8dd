#!/usr/bin/env python3
"""Bad inputs for the project's own checks, each made from a good file by one small change."""

import argparse
import os
import re
import shutil
import sys


def fail(text):
    sys.exit(f"bad_inputs: {text}")


# Hand-off folder of links to the good one, with the named files replaced by copies to edit
def handoff_copy(args):
    if os.path.isdir(args.output):
        shutil.rmtree(args.output)
    os.makedirs(args.output)
    for name in sorted(os.listdir(args.handoff)):
        source = os.path.join(os.path.abspath(args.handoff), name)
        if name in args.copy:
            shutil.copyfile(source, os.path.join(args.output, name))
        elif os.path.isfile(source):
            os.symlink(source, os.path.join(args.output, name))
    # The check reads each corner's session log beside the views
    os.makedirs(os.path.join(args.output, "work"))
    for name in os.listdir(os.path.join(args.handoff, "work")):
        if name.endswith(".log"):
            os.symlink(os.path.join(os.path.abspath(args.handoff), "work", name),
                       os.path.join(args.output, "work", name))


def lef_drop_pin(args):
    with open(args.file) as lef:
        text = lef.read()
    block = re.compile(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", re.M | re.S)
    text, count = block.subn("", text)
    if count != 1:
        fail(f"pin {args.pin} found {count} times in {args.file}")
    with open(args.file, "w") as lef:
        lef.write(text)


# A line inserted before the first line that matches, or a line's comment above it taken out
def sdc_edit(args):
    with open(args.file) as sdc:
        lines = sdc.read().split("\n")
    for number, line in enumerate(lines):
        if re.search(args.before, line):
            break
    else:
        fail(f"no line of {args.file} matches {args.before}")
    if args.insert is not None:
        lines.insert(number, args.insert)
    elif args.drop_comment_above:
        if not lines[number - 1].lstrip().startswith("#"):
            fail(f"no comment above line {number + 1} of {args.file}")
        del lines[number - 1]
    with open(args.file, "w") as sdc:
        sdc.write("\n".join(lines))


# Lane pins only, with the places of two pins swapped
def def_swap_pins(args):
    with open(args.def_file) as source:
        text = source.read(4_000_000)
        while "END PINS" not in text:
            more = source.read(4_000_000)
            if not more:
                fail(f"no PINS section in {args.def_file}")
            text += more
    header = text[:text.index("\nCOMPONENTS ")] if "\nCOMPONENTS " in text else text[:text.index("\nPINS ")]
    pins = text[text.index("\nPINS "):text.index("END PINS")] + "END PINS\n"
    place = re.compile(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \)")
    spots = {}
    for name in (args.first, args.second):
        entry = re.search(rf"^\s*- {re.escape(name)} .*?;", pins, re.M | re.S)
        if not entry:
            fail(f"no pin {name} in {args.def_file}")
        spots[name] = (entry.span(), place.search(entry.group(0)).group(0))
    (first_span, first_place), (second_span, second_place) = spots[args.first], spots[args.second]
    for span, new in sorted([(first_span, second_place), (second_span, first_place)], reverse=True):
        entry = pins[span[0]:span[1]]
        pins = pins[:span[0]] + place.sub(new, entry) + pins[span[1]:]
    with open(args.output, "w") as out:
        out.write(header + pins + "END DESIGN\n")


# One component moved to the given place (um), the rest of the DEF as it is
def def_move(args):
    done = False
    with open(args.def_file) as source, open(args.output, "w") as out:
        units = None
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if not done and re.match(rf"^\s*- {re.escape(args.instance)} ", line):
                x, y = (round(float(value) * units) for value in args.to)
                line, count = re.subn(r"\+ PLACED \( -?\d+ -?\d+ \)", f"+ PLACED ( {x} {y} )", line)
                if not count:
                    fail(f"{args.instance} is not PLACED in {args.def_file}")
                done = True
            out.write(line)
    if not done:
        fail(f"no component {args.instance} in {args.def_file}")


def config_set(args):
    with open(args.file) as config:
        text = config.read()
    text, count = re.subn(rf"^(export\s+{args.name}\s*\??:?=\s*).*$", rf"\g<1>{args.value}", text, flags=re.M)
    if count != 1:
        fail(f"{args.name} is set {count} times in {args.file}")
    with open(args.output, "w") as config:
        config.write(text)


# The net into one instance pin made as long as the factor says: its resistance and every
# capacitance scaled, as for a detour of that many times its routed length
def spef_detour(args):
    instance = re.compile(args.instance)
    names = {}
    target = None
    scaled = 0
    with open(args.spef, "rb") as source, open(args.output, "wb") as out:
        section = None
        net = []
        for raw in source:
            line = raw.decode()
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not re.match(r"^\*\d+ ", line):
                section = None
            if section == "map":
                index, _, name = line.rstrip("\n").partition(" ")
                # The SPEF escapes dots and brackets in names
                if instance.search(name.replace("\\", "")):
                    names[index] = name
                out.write(raw)
                continue
            if line.startswith("*D_NET"):
                net = [line]
                continue
            if net:
                net.append(line)
                if line.startswith("*END"):
                    text = "".join(net)
                    hit = target is None and any(
                        re.search(rf"^\*I {re.escape(index)}:{args.pin} I\b", text, re.M) for index in names)
                    if hit:
                        text = scale_net(text, args.factor)
                        target = net[0].split()[1]
                        scaled += 1
                    out.write(text.encode())
                    net = []
                continue
            out.write(raw)
    if not scaled:
        fail(f"no net into pin {args.pin} of an instance matching {args.instance} in {args.spef}")
    print(f"bad_inputs: net {target} into {args.instance}/{args.pin} scaled by {args.factor}")


def scale_net(text, factor):
    lines = text.split("\n")
    head = lines[0].split()
    lines[0] = f"{head[0]} {head[1]} {float(head[2]) * factor:g}"
    section = None
    for number, line in enumerate(lines[1:], 1):
        if line.startswith("*CAP") or line.startswith("*RES"):
            section = line.strip()
            continue
        if line.startswith("*"):
            section = None
            continue
        words = line.split()
        if section in ("*CAP", "*RES") and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * factor:g}"
            lines[number] = " ".join(words)
    return "\n".join(lines)


# The router's violation report of the ECO's scratch layout with one short added on met1, at the
# middle of the first new cell, between the first routed net and a held net
def drc_add_short(args):
    with open(args.report) as report:
        text = report.read()
    with open(args.sites) as sites:
        words = sites.readline().split()
    if len(words) != 7:
        fail(f"unread first line of {args.sites}")
    x = (int(words[1]) + int(words[5]) / 2) / 1000
    y = (int(words[2]) + int(words[6]) / 2) / 1000
    with open(args.reroute) as names:
        routed = names.readline().split()[0]
    text += (f"violation type: Short\n\tsrcs: net:{routed} net:{args.held}\n"
             f"\tbbox = ({x - 0.1:.4f}, {y - 0.1:.4f}) - ({x + 0.1:.4f}, {y + 0.1:.4f}) on Layer met1\n")
    with open(args.output, "w") as result:
        result.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("handoff-copy")
    command.add_argument("handoff")
    command.add_argument("output")
    command.add_argument("--copy", action="append", default=[])
    command.set_defaults(run=handoff_copy)

    command = commands.add_parser("lef-drop-pin")
    command.add_argument("file")
    command.add_argument("pin")
    command.set_defaults(run=lef_drop_pin)

    command = commands.add_parser("sdc-edit")
    command.add_argument("file")
    command.add_argument("--before", required=True)
    command.add_argument("--insert")
    command.add_argument("--drop-comment-above", action="store_true")
    command.set_defaults(run=sdc_edit)

    command = commands.add_parser("def-swap-pins")
    command.add_argument("def_file")
    command.add_argument("first")
    command.add_argument("second")
    command.add_argument("output")
    command.set_defaults(run=def_swap_pins)

    command = commands.add_parser("def-move")
    command.add_argument("def_file")
    command.add_argument("instance")
    command.add_argument("output")
    command.add_argument("--to", nargs=2, required=True)
    command.set_defaults(run=def_move)

    command = commands.add_parser("config-set")
    command.add_argument("file")
    command.add_argument("name")
    command.add_argument("value")
    command.add_argument("output")
    command.set_defaults(run=config_set)

    command = commands.add_parser("spef-detour")
    command.add_argument("spef")
    command.add_argument("output")
    command.add_argument("--instance", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--factor", type=float, required=True)
    command.set_defaults(run=spef_detour)

    command = commands.add_parser("drc-add-short")
    command.add_argument("report")
    command.add_argument("sites")
    command.add_argument("reroute")
    command.add_argument("held")
    command.add_argument("output")
    command.set_defaults(run=drc_add_short)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
