#!/usr/bin/env python3
"""Figures for the integration notes, from the routed DEF and the hand-off folder."""

import argparse
import collections
import csv
import hashlib
import os
import re
import statistics
import sys

CLOCKS = ["core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "apb_clk"]

# Port groups, as the interface specification lists them
GROUPS = [
    ("Lane 0", r"^lane0_(data\[\d+\]|flag)$|^lane_(clk|rst_n)0$"),
    ("Lane 1", r"^lane1_(data\[\d+\]|flag)$|^lane_(clk|rst_n)1$"),
    ("Lane 2", r"^lane2_(data\[\d+\]|flag)$|^lane_(clk|rst_n)2$"),
    ("Lane 3", r"^lane3_(data\[\d+\]|flag)$|^lane_(clk|rst_n)3$"),
    ("Test", r"^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$"),
    ("Message stream", r"^m_axis_"),
    ("APB", r"^apb_"),
    ("Core clock and reset", r"^core_(clk|rst_n)$"),
]
SUPPLIES = ("VDD", "VSS")

# Data port groups whose budgets the constraints set
BUDGETS = [
    ("``laneN_data``, ``laneN_flag``", r"^lane\d_(data\[\d+\]|flag)$"),
    ("``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``", r"^m_axis_(tdata\[\d+\]|tvalid|tlast)$"),
    ("``m_axis_tready``", r"^m_axis_tready$"),
    ("APB inputs", r"^apb_(psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\])$"),
    ("APB outputs", r"^apb_(prdata\[\d+\]|pready|pslverr)$"),
    ("``scan_en``, ``test_mode``", r"^(scan_en|test_mode)$"),
    ("``scan_in``", r"^scan_in\[\d+\]$"),
    ("``scan_out``", r"^scan_out\[\d+\]$"),
]


def fail(text):
    sys.exit(f"handoff_notes: {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_def(path):
    units = die = None
    pins = {}
    straps = []
    section = None
    entry = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif re.match(r"^(PINS|SPECIALNETS) ", line):
                section = line.split()[0]
                entry = ""
            elif re.match(r"^END (PINS|SPECIALNETS)", line):
                section = None
                if line.startswith("END SPECIALNETS"):
                    break
            elif section == "PINS":
                entry += line
                if line.rstrip().endswith(";"):
                    name = entry.split()[1]
                    layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
                    if layer and place:
                        x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
                        pins[name] = (layer.group(1), int(place.group(1)) + (x1 + x2) / 2,
                                      int(place.group(2)) + (y1 + y2) / 2, abs(x2 - x1), abs(y2 - y1))
                    entry = ""
            elif section == "SPECIALNETS":
                net = re.match(r"^\s*- (\S+)", line)
                if net:
                    current = net.group(1)
                wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if wire and int(wire.group(2)) > 0:
                    x1, y1 = int(wire.group(3)), int(wire.group(4))
                    x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
                    y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
                    straps.append((current, wire.group(1), int(wire.group(2)), x1, y1, x2, y2))
    if units is None or die is None or not pins:
        fail(f"no UNITS, DIEAREA or PINS in {path}")
    return units, die, pins, straps


def edge_of(x, y, die):
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def pitch(values):
    steps = [round(b - a, 3) for a, b in zip(values, values[1:]) if b - a > 1e-6]
    return statistics.mode(steps) if steps else None


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def um(value):
    return f"{value:.2f}"


def ns(value):
    return "-" if value is None else f"{value:.2f}"


def span(values):
    values = sorted(set(values))
    if not values:
        return "-"
    return ns(values[0]) if values[0] == values[-1] else f"{ns(values[0])} to {ns(values[-1])}"


# First value of each timing table of a pin, by the timing type and the related pin
def liberty_arcs(path):
    with open(path) as lib:
        text = lib.read()
    arcs = collections.defaultdict(list)
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        for group in re.split(r"\n      timing\(\) \{", body)[1:]:
            kind = re.search(r"timing_type : (\w+);", group)
            related = re.search(r'related_pin : "(\w+)"', group)
            if not kind or not related or "sdf_cond" in group:
                continue
            values = [float(value) for value in re.findall(r'values\("([0-9.eE+-]+)', group)]
            if values:
                arcs[name].append((kind.group(1), related.group(1), values))
    if not arcs:
        fail(f"no timing arcs read from {path}")
    return arcs


def read_tsv(path):
    if not os.path.exists(path):
        fail(f"no {path}: run make handoff first")
    with open(path, newline="") as source:
        return list(csv.DictReader(source, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corners", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("handoff")
    parser.add_argument("output")
    args = parser.parse_args()
    work = os.path.join(args.handoff, "work")
    corners = args.corners

    units, die, pins, straps = read_def(args.def_file)
    die_um = [value / units for value in die]
    width, height = die_um[2] - die_um[0], die_um[3] - die_um[1]
    sections = []

    # Outline and content
    cells = collections.Counter()
    with open(os.path.join(args.handoff, "aisrx.v")) as netlist:
        for line in netlist:
            match = re.match(r"^\s*(sky130_\w+)\s", line)
            if match:
                cells[match.group(1)] += 1
    if not cells:
        fail("no cells read from aisrx.v")
    srams = sum(count for name, count in cells.items() if name.startswith("sky130_sram"))
    diodes = sum(count for name, count in cells.items() if "__diode" in name)
    sections.append(("Outline", table(["Figure", "Value"], [
        ["width x height (um)", f"{um(width)} x {um(height)}"],
        ["area (mm2)", f"{width * height / 1e6:.3f}"],
        ["aspect", f"{width / height:.3f}"],
        ["origin", f"({um(die_um[0])}, {um(die_um[1])})"],
        ["instances in aisrx.v", f"{sum(cells.values())}, of which {srams} SRAMs and {diodes} antenna diodes"],
    ])))

    # Pin sides
    rows = []
    placed = {}
    for name, (layer, x, y, size_x, size_y) in pins.items():
        placed[name] = (edge_of(x, y, die), layer, x / units, y / units, size_x / units, size_y / units)
    grouped = set()
    for label, pattern in GROUPS:
        members = [name for name in placed if re.search(pattern, name)]
        grouped.update(members)
        if not members:
            fail(f"no pin of the group {label}")
        for edge in sorted({placed[name][0] for name in members}):
            on_edge = [name for name in members if placed[name][0] == edge]
            layers = " ".join(sorted({placed[name][1] for name in on_edge}))
            along = sorted(placed[name][2 if edge in ("south", "north") else 3] for name in on_edge)
            axis = "x" if edge in ("south", "north") else "y"
            sizes = " ".join(sorted({f"{placed[name][4]:g} x {placed[name][5]:g}" for name in on_edge}))
            step = pitch(along)
            rows.append([label, len(on_edge), edge, layers, f"{axis} {um(along[0])} to {um(along[-1])}",
                         "-" if step is None else um(step), sizes])
    stray = sorted(set(placed) - grouped - set(SUPPLIES))
    if stray:
        fail(f"pins in no group: {' '.join(stray[:8])}")
    sections.append(("Pin sides", "Centres of the pin shapes, along the edge.\n\n" + table(
        ["Group", "Pins", "Edge", "Layer", "Span (um)", "Pitch (um)", "Shape (um)"], rows)))

    # Lane pin order
    with open(os.path.join(args.handoff, "lane_pins.csv"), newline="") as source:
        lanes = list(csv.DictReader(source))
    by_lane = collections.defaultdict(list)
    for row in lanes:
        lane = re.match(r"^lane(\d+)_|^lane_(?:clk|rst_n)(\d+)$", row["pin"])
        if not lane:
            fail(f"{row['pin']} in lane_pins.csv belongs to no lane")
        by_lane[lane.group(1) or lane.group(2)].append(row)
    lane_names = sorted(by_lane)
    rows = []
    for position in range(max(len(members) for members in by_lane.values())):
        template = re.sub(r"\d+(?=_|$)", "N", by_lane[lane_names[0]][position]["pin"], count=1)
        rows.append([position + 1, f"``{template}``"] + [by_lane[lane][position]["y"] for lane in lane_names])
    sections.append(("Lane pin order", "y of each pin centre in um, south to north, from ``lane_pins.csv``.\n\n" +
                     table(["Order", "Pin"] + [f"Lane {lane}" for lane in lane_names], rows)))

    # Power pins and straps
    rows = []
    for net in ("VDD", "VSS"):
        for layer in sorted({strap[1] for strap in straps if strap[0] == net}):
            wires = [strap for strap in straps if strap[0] == net and strap[1] == layer]
            horizontal = [wire for wire in wires if wire[4] == wire[6]]
            vertical = [wire for wire in wires if wire[3] == wire[5]]
            for direction, chosen, index in (("east-west", horizontal, 4), ("north-south", vertical, 3)):
                if not chosen:
                    continue
                places = sorted({wire[index] / units for wire in chosen})
                low = min(min(wire[3], wire[5]) if index == 4 else min(wire[4], wire[6]) for wire in chosen) / units
                high = max(max(wire[3], wire[5]) if index == 4 else max(wire[4], wire[6]) for wire in chosen) / units
                step = pitch(places)
                rows.append([net, layer, direction, len(places), " ".join(sorted({f"{wire[2] / units:g}" for wire in chosen})),
                             "-" if step is None else um(step), f"{um(places[0])} to {um(places[-1])}",
                             f"{um(low)} to {um(high)}"])
    offsets = []
    for layer in ("met4", "met5"):
        places = {net: sorted({(strap[4] if strap[4] == strap[6] else strap[3]) / units
                               for strap in straps if strap[0] == net and strap[1] == layer}) for net in ("VDD", "VSS")}
        if places["VDD"] and places["VSS"]:
            offsets.append(f"On {layer} the first ``VSS`` strap lies "
                           f"{um(min(abs(vss - places['VDD'][0]) for vss in places['VSS']))} um from the first ``VDD`` strap.")
    sections.append(("Power pins and straps", "Straps of the routed DEF with a width; the met5 straps are the "
                     "supply pins of the abstract.\n\n" + table(
                         ["Net", "Layer", "Runs", "Straps", "Width (um)", "Pitch (um)", "At (um)", "From, to (um)"], rows)
                     + ("\n" + " ".join(offsets) + "\n" if offsets else "")))

    # Clock insertion
    arrivals = read_tsv(os.path.join(work, "clock_arrival.tsv"))
    rows = []
    for clock in CLOCKS:
        found = {row["corner"]: row for row in arrivals if row["clock"] == clock}
        if set(found) != set(corners):
            fail(f"{clock} has arrivals at {sorted(found)}, not at {corners}")
        registers = found[corners[0]]["registers"]
        rows.append([f"``{clock}``", registers] + [
            f"{float(found[corner]['earliest']):.3f} / {float(found[corner]['latest']):.3f} / "
            f"{float(found[corner]['mean']):.3f}" for corner in corners])
    references = sorted({(row["clock"], row["reference"]) for row in arrivals})
    sections.append(("Clock insertion", "Clock arrival at the rising-edge registers of each tree, macros aside, "
                     "counted from the clock pin with the constraints' input drivers and derates: earliest (early "
                     "arrival) / latest (late arrival) / mean of the registers' midpoints, in ns.\n\n" +
                     table(["Clock", "Registers"] + corners, rows) +
                     "\nReference registers of the hand-off constraints (nearest the mean at every corner):\n\n" +
                     table(["Clock", "Register clock pin"], [[f"``{clock}``", f"``{pin}``"] for clock, pin in references])))

    # Port budgets: the outside part from the constraints as read, the block's part from the views and timing
    delays = collections.defaultdict(dict)
    applied = os.path.join(work, f"sta_func_{corners[1]}.sdc")
    if not os.path.exists(applied):
        fail(f"no {applied}: run make handoff-sta first")
    with open(applied) as sdc:
        for line in sdc:
            match = re.match(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\]( -clock_fall)?"
                             r"( -rise| -fall)? -(min|max) -add_delay( -reference_pin \[get_pins \{[^}]+\}\])? "
                             r"\[get_ports \{([^}]+)\}\]", line)
            if match:
                kind, value, clock, _, _, side, reference, port = match.groups()
                delays[port][(kind, side)] = (float(value), clock, "mean" if reference else "pin")
            elif line.startswith(("set_input_delay", "set_output_delay")):
                fail(f"cannot read the delay in {applied}: {line.strip()}")
    views = {corner: liberty_arcs(os.path.join(args.handoff, f"aisrx_{corner}.lib")) for corner in corners}
    slacks = {}
    for corner in corners:
        for row in read_tsv(os.path.join(work, f"sta_func_{corner}_ports.tsv")):
            slacks[(corner, row["port"])] = row
    rows = []
    block_rows = []
    for label, pattern in BUDGETS:
        members = sorted(port for port in placed if re.search(pattern, port))
        constrained = [port for port in members if port in delays]
        if not constrained:
            fail(f"no delay on the ports of {label}")
        kinds = {kind for port in constrained for kind, _ in delays[port]}
        if len(kinds) != 1:
            fail(f"{label} has both input and output delays")
        kind = kinds.pop()
        edges = " ".join(sorted({placed[port][0] for port in members}))
        clocks = sorted({setting[1] for port in constrained for setting in delays[port].values()})
        counted = sorted({setting[2] for port in constrained for setting in delays[port].values()})
        rows.append([label, edges, kind, ", ".join(f"``{clock}``" for clock in clocks),
                     " and ".join("mean arrival" if item == "mean" else "clock pin" for item in counted)] +
                    [span([delays[port][(kind, side)][0] for port in constrained if (kind, side) in delays[port]])
                     for side in ("max", "min")])

        # The block's side, by corner
        for corner in corners:
            arcs = views[corner]
            if kind == "output":
                values = [arc[2][0] for port in constrained for arc in arcs.get(port, []) if arc[0].startswith("rising_edge")]
                late = max(values) if values else None
                early = min(values) if values else None
                figure = f"clock to output {ns(early)} to {ns(late)}"
            else:
                setup = [arc[2][0] for port in constrained for arc in arcs.get(port, []) if arc[0] == "setup_rising"]
                hold = [arc[2][0] for port in constrained for arc in arcs.get(port, []) if arc[0] == "hold_rising"]
                figure = f"setup {ns(max(setup) if setup else None)}, hold {ns(max(hold) if hold else None)}"
            setups = [float(slacks[(corner, port)]["setup_slack"]) for port in constrained
                      if (corner, port) in slacks and slacks[(corner, port)]["setup_slack"] != "-"]
            holds = [float(slacks[(corner, port)]["hold_slack"]) for port in constrained
                     if (corner, port) in slacks and slacks[(corner, port)]["hold_slack"] != "-"]
            block_rows.append([label, corner, figure, ns(min(setups) if setups else None),
                               ns(min(holds) if holds else None)])
    sections.append(("Port budgets", "The part outside the block, as the timer reads the hand-off constraints "
                     f"of the func mode (``sta_func_{corners[1]}.sdc``), in ns:\n\n" +
                     table(["Ports", "Edge", "Direction", "Clock", "Counted from", "Max delay", "Min delay"],
                           rows) +
                     "\nThe block's part: the timing view's figure at the smallest slew and load, worst over the "
                     "group, and the worst slack at the group's ports with the budgets above (func mode), in ns:\n\n" +
                     table(["Ports", "Corner", "Timing view", "Setup slack", "Hold slack"], block_rows)))

    # Timing of the hand-off views as read
    rows = []
    for mode in ("func", "shift"):
        for corner in corners:
            path = os.path.join(work, f"sta_{mode}_{corner}.rpt")
            if not os.path.exists(path):
                fail(f"no {path}: run make handoff-sta first")
            with open(path) as report:
                text = report.read()
            figures = re.search(r"^handoff-sta \S+ \S+: setup (\S+) ns, hold (\S+) ns, (\d+) unconstrained endpoints, (.*)$",
                                text, re.M)
            if not figures:
                fail(f"no summary line in {path}")
            rows.append([mode, corner] + list(figures.groups()))
    sections.append(("Hand-off timing", "The hand-off netlist, SPEF and constraints read in OpenSTA "
                     "(``make handoff-sta``):\n\n" +
                     table(["Mode", "Corner", "Worst setup slack (ns)", "Worst hold slack (ns)",
                            "Unconstrained endpoints", "Result"], rows)))

    os.makedirs(args.output, exist_ok=True)
    path = os.path.join(args.output, "figures.rst")
    with open(path, "w") as notes:
        notes.write("Figures for the integration notes\n")
        notes.write("=================================\n\n")
        notes.write(f"Generated by scripts/handoff_notes.py from {os.path.basename(args.def_file)} "
                    f"(SHA-256 {sha256(args.def_file)[:16]}) and the hand-off folder. They hold for that layout "
                    "alone.\n")
        for title, body in sections:
            notes.write(f"\n{title}\n{'-' * len(title)}\n\n{body}")
    print(f"handoff_notes: {len(sections)} sections into {path}")


if __name__ == "__main__":
    main()
