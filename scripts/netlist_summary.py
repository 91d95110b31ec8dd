#!/usr/bin/env python3
"""Table of the testbench's netlist runs from their logs, with a nonzero exit when any run failed."""

import argparse
import os
import re
import sys

RUN = re.compile(r"^run (\S+), seed (\d+), core period")
HISTOGRAM = re.compile(r"^latency histogram (\d+) cycles (\d+)$")
ALIGNMENTS = re.compile(r"^(\d+) alignments measured$")
END = re.compile(r"^netlist run: exit (\d+) after (\d+) s$")
ERROR = re.compile(r"^ERROR at \d+ ps: (.*)$")


def read_log(path):
    run = {"test": None, "seed": None, "alignments": 0, "histogram": [], "exit": None,
           "seconds": None, "verdict": None, "errors": []}
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if match := RUN.match(line):
                run["test"], run["seed"] = match.group(1), match.group(2)
            elif match := HISTOGRAM.match(line):
                run["histogram"].append(f"{match.group(1)}: {match.group(2)}")
            elif match := ALIGNMENTS.match(line):
                run["alignments"] = int(match.group(1))
            elif match := END.match(line):
                run["exit"], run["seconds"] = int(match.group(1)), int(match.group(2))
            elif match := ERROR.match(line):
                run["errors"].append(match.group(1))
            elif line.startswith("BENCH"):
                run["verdict"] = line
    return run


def result(run):
    if run["exit"] is None:
        return "FAIL: the log has no end record"
    if run["verdict"] == "BENCH PASS" and run["exit"] == 0:
        return "PASS"
    if run["verdict"] is None:
        return f"FAIL: no verdict, exit {run['exit']}"
    cause = run["errors"][0] if run["errors"] else run["verdict"]
    return f"FAIL: {cause} ({run['verdict']}, exit {run['exit']})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rows", nargs="+", metavar="LABEL:LOG")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    header = ("Run", "Seed", "Alignments", "Latency histogram (edges: count)", "Time", "Result")
    rows = []
    totals = {}
    failed = 0
    for row in args.rows:
        label, _, path = row.partition(":")
        name = os.path.basename(path).removesuffix(".log")
        if not os.path.exists(path):
            rows.append((f"{label} {name}", "", "", "", "", "FAIL: not run (no log)"))
            failed += 1
            continue
        run = read_log(path)
        verdict = result(run)
        if verdict != "PASS":
            failed += 1
        seconds = run["seconds"] if run["seconds"] is not None else 0
        totals[label] = totals.get(label, 0) + seconds
        rows.append((f"{label} {run['test'] or name}", run["seed"] or "", str(run["alignments"]),
                     ", ".join(run["histogram"]) or "none", f"{seconds} s", verdict))

    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header) - 1)]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) for cell, width in zip(row, widths)]
        lines.append("  ".join(cells + [row[-1]]).rstrip())
    lines.append("")
    for label, seconds in totals.items():
        lines.append(f"{label}: {seconds} s of run time")
    lines.append(f"{len(rows) - failed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
