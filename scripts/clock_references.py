#!/usr/bin/env python3
"""Clock insertion by tree and corner, and the register nearest the mean arrival at every corner."""

import argparse
import csv
import sys


def read_table(path):
    clocks = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != ["clock", "pin", "early", "late"]:
            sys.exit(f"clock_references: {path} has the columns {reader.fieldnames}")
        for row in reader:
            try:
                early, late = float(row["early"]), float(row["late"])
            except (TypeError, ValueError):
                sys.exit(f"clock_references: {path}: no arrival at {row['pin']}")
            clocks.setdefault(row["clock"], {})[row["pin"]] = (early + late) / 2, early, late
    if not clocks:
        sys.exit(f"clock_references: {path} holds no register")
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=TABLE")
    parser.add_argument("output")
    args = parser.parse_args()

    corners = {}
    for entry in args.corner:
        name, _, path = entry.partition("=")
        corners[name] = read_table(path)
    names = list(corners)
    clocks = sorted(corners[names[0]])
    for corner in names[1:]:
        if sorted(corners[corner]) != clocks:
            sys.exit(f"clock_references: clocks {sorted(corners[corner])} at {corner}, {clocks} at {names[0]}")

    rows = []
    for clock in clocks:
        pins = set(corners[names[0]][clock])
        for corner in names[1:]:
            if set(corners[corner][clock]) != pins:
                sys.exit(f"clock_references: {clock} reaches other registers at {corner} than at {names[0]}")
        means = {corner: sum(mid for mid, _, _ in corners[corner][clock].values()) / len(pins) for corner in names}

        # Nearest the mean at every corner: the smallest of each pin's largest gap, then by name
        def worst_gap(pin):
            return max(abs(corners[corner][clock][pin][0] - means[corner]) for corner in names)
        reference = min(sorted(pins), key=worst_gap)

        for corner in names:
            arrivals = corners[corner][clock].values()
            rows.append([clock, corner, len(pins),
                         f"{min(early for _, early, _ in arrivals):.4f}",
                         f"{max(late for _, _, late in arrivals):.4f}",
                         f"{means[corner]:.4f}", reference,
                         f"{corners[corner][clock][reference][0]:.4f}"])

    with open(args.output, "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(["clock", "corner", "registers", "earliest", "latest", "mean", "reference",
                         "reference_arrival"])
        writer.writerows(rows)
    print(f"clock_references: {len(clocks)} clocks at {len(names)} corners into {args.output}")


if __name__ == "__main__":
    main()
