#!/usr/bin/env python3
"""Lane pin order of a routed DEF, one row a pin, south to north along each edge, checked against
the order of the specification."""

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


def lane_rows(def_file, pattern=r"^lane"):
    units, (die_x1, die_y1, die_x2, die_y2), pins = read_pins(def_file)
    rows = []
    for name, text in pins.items():
        if not re.search(pattern, name):
            continue
        shape = SHAPE.search(text)
        place = PLACE.search(text)
        if not shape or not place:
            sys.exit(f"lane_pins: {name} has no placed shape in {def_file}")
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
        sys.exit(f"lane_pins: no pin matches {pattern} in {def_file}")
    rows.sort()
    return [(name, edge, layer, f"{x:.3f}", f"{y:.3f}") for edge, _, name, layer, x, y in rows]


# Each lane south to north: the lower half of its data bits, reset, clock, the upper half, flag.
# Lanes follow each other from lane 0, southmost, all on the west edge and on one layer.
def expected_order(rows):
    widths = {}
    for name, *_ in rows:
        match = re.fullmatch(r"lane(\d+)_data\[(\d+)\]", name)
        if match:
            lane, bit = int(match.group(1)), int(match.group(2))
            widths[lane] = max(widths.get(lane, 0), bit + 1)
    order = []
    for lane in sorted(widths):
        half = widths[lane] // 2
        order += [f"lane{lane}_data[{bit}]" for bit in range(half)]
        order += [f"lane_rst_n{lane}", f"lane_clk{lane}"]
        order += [f"lane{lane}_data[{bit}]" for bit in range(half, widths[lane])]
        order.append(f"lane{lane}_flag")
    return order


def order_faults(rows, lanes=4, width=12):
    faults = []
    order = expected_order(rows)
    if len(order) != lanes * (width + 3):
        faults.append(f"{len(order)} lane pins expected from the data bits found, not {lanes * (width + 3)}")
    found = [name for name, *_ in rows]
    if found != order:
        for position, (expected, name) in enumerate(zip(order, found), 1):
            if expected != name:
                faults.append(f"position {position} from the south is {name}, not {expected}")
                break
        for name in sorted(set(order) ^ set(found)):
            faults.append(f"{name} is {'missing' if name in order else 'not a lane pin'}")
    for edge in sorted({row[1] for row in rows} - {"west"}):
        faults.append(f"pins on the {edge} edge: {' '.join(row[0] for row in rows if row[1] == edge)}")
    layers = sorted({row[2] for row in rows})
    if len(layers) != 1:
        faults.append(f"pins on several layers: {' '.join(layers)}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pattern", default=r"^lane")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    rows = lane_rows(args.def_file, args.pattern)
    with open(args.output, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["pin", "edge", "layer", "x", "y"])
        writer.writerows(rows)
    print(f"lane_pins: {len(rows)} pins into {args.output}")

    faults = order_faults(rows)
    for fault in faults:
        print(f"FAIL lane order: {fault}")
    if faults:
        sys.exit(f"lane_pins: {len(faults)} faults in the lane pin order of {args.def_file}")
    print("lane_pins: order as specified, lane 0 southmost")


if __name__ == "__main__":
    main()
