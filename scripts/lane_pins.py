#!/usr/bin/env python3
"""Lane pin order of a routed DEF, one row a pin, south to north along each edge."""

import argparse
import csv
import re
import sys

DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
SHAPE = re.compile(r"\+ LAYER (\S+)(?: MASK \d+)? \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\w+)")


def read_pins(path):
    units = None
    die = None
    pins = {}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS"):
                units = int(UNITS.match(line).group(1))
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in DIE.match(line).groups()]
            elif line.startswith("PINS "):
                break
        else:
            sys.exit(f"lane_pins: no PINS section in {path}")
        name = None
        text = ""
        for line in def_file:
            if line.startswith("END PINS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = ""
            text += " " + stripped
            if stripped.endswith(";") and name:
                pins[name] = text
                name = None
    if units is None or die is None:
        sys.exit(f"lane_pins: no UNITS or DIEAREA in {path}")
    return units, die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pattern", default=r"^lane")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    units, (die_x1, die_y1, die_x2, die_y2), pins = read_pins(args.def_file)
    rows = []
    for name, text in pins.items():
        if not re.search(args.pattern, name):
            continue
        shape = SHAPE.search(text)
        place = PLACE.search(text)
        if not shape or not place:
            sys.exit(f"lane_pins: {name} has no placed shape in {args.def_file}")
        if place.group(3) != "N":
            sys.exit(f"lane_pins: {name} is placed {place.group(3)}, which this script does not turn")
        layer = shape.group(1)
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        x = int(place.group(1)) + (x1 + x2) / 2
        y = int(place.group(2)) + (y1 + y2) / 2
        gaps = {"west": x - die_x1, "east": die_x2 - x, "south": y - die_y1, "north": die_y2 - y}
        edge = min(gaps, key=gaps.get)
        rows.append((edge, x if edge in ("south", "north") else y, name, layer, x / units, y / units))
    if not rows:
        sys.exit(f"lane_pins: no pin matches {args.pattern} in {args.def_file}")

    rows.sort()
    with open(args.output, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["pin", "edge", "layer", "x", "y"])
        for edge, _, name, layer, x, y in rows:
            writer.writerow([name, edge, layer, f"{x:.3f}", f"{y:.3f}"])
    print(f"lane_pins: {len(rows)} pins into {args.output}")


if __name__ == "__main__":
    main()
