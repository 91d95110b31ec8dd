#!/usr/bin/env python3
"""Clock tree at the tree step against the same tree routed, net by net and sink by sink."""

import argparse
import hashlib
import os
import re
import statistics
import sys
from collections import defaultdict

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIA_CUTS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}
LATE_SINKS = 100
TOP_NETS = 20


class CompareError(Exception):
    pass


def fail(message):
    raise CompareError(message)


def plain(name):
    return name.replace("\\", "")


def number(text):
    return None if text in ("-", "") else float(text)


# Dumps

def read_dump(path):
    if not os.path.isfile(path):
        fail(f"no dump {path}")
    head, nets, loads, macros = {}, {}, {}, []
    net_columns = load_columns = None
    ended = False
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "HEAD":
                head[fields[1]] = fields[2]
            elif kind == "NET" and fields[1] == "level":
                net_columns = fields[1:]
            elif kind == "NET":
                if net_columns is None or len(fields) - 1 != len(net_columns):
                    fail(f"{path}:{line_number}: a NET line that does not fit the NET header")
                row = dict(zip(net_columns, fields[1:]))
                row["level"] = int(row["level"])
                nets[plain(row["driver"])] = row
            elif kind == "LOAD" and fields[1] == "driver":
                load_columns = fields[1:]
            elif kind == "LOAD":
                if load_columns is None or len(fields) - 1 != len(load_columns):
                    fail(f"{path}:{line_number}: a LOAD line that does not fit the LOAD header")
                row = dict(zip(load_columns, fields[1:]))
                loads[plain(row["pin"])] = row
            elif kind == "MACRO":
                macros.append((fields[1], *map(float, fields[2:6])))
            elif kind == "END":
                ended = True
            else:
                fail(f"{path}:{line_number}: unknown line: {line.strip()[:80]}")
    if not ended:
        fail(f"{path} ends without its END line, so the dump is cut short")
    for key in ("layout", "parasitics", "clock", "root"):
        if key not in head:
            fail(f"{path} has no HEAD {key}")
    if not nets or not any(row["kind"] == "sink" for row in loads.values()):
        fail(f"{path} holds no clock nets or no sinks")
    return {"head": head, "nets": nets, "loads": loads, "macros": macros, "path": path}


# Routed wiring from the DEF

def read_def_wiring(path, wanted):
    """Length by layer (um), vias by cut layer, and the wire segments of the wanted nets."""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    wiring = {}
    via_cuts = {}
    dbu = None
    section = None
    current = None
    statement = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(stripped.split()[3])
                elif stripped.startswith("VIAS "):
                    section = "vias"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if section == "vias":
                if stripped.startswith("END VIAS"):
                    section = None
                elif stripped.startswith("- "):
                    match = re.search(r"\+ LAYERS \S+ (\S+) \S+", stripped)
                    if match:
                        via_cuts[stripped.split()[1]] = match.group(1)
                continue
            if stripped.startswith("END NETS"):
                break
            if current is None and stripped.startswith("- "):
                name = plain(stripped.split()[1])
                if name in wanted:
                    current = name
                    statement = [stripped]
                    if stripped.endswith(";"):
                        wiring[current] = parse_net(statement, dbu, via_cuts)
                        current = None
                elif not stripped.endswith(";"):
                    current = ""
                continue
            if current is not None:
                if current:
                    statement.append(stripped)
                if stripped.endswith(";"):
                    if current:
                        wiring[current] = parse_net(statement, dbu, via_cuts)
                    current = None
    if dbu is None:
        fail(f"{path} has no UNITS line")
    return wiring


def parse_net(lines, dbu, via_cuts):
    tokens = " ".join(lines).replace("(", " ( ").replace(")", " ) ").split()
    lengths = defaultdict(float)
    vias = defaultdict(int)
    segments = []
    ndr = "-"
    layer = None
    last = None
    routing = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing = True
                layer = tokens[index + 2]
                last = None
                index += 3
                continue
            if keyword == "NONDEFAULTRULE":
                ndr = tokens[index + 2]
            routing = False
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else float(values[0]) / dbu
            y = last[1] if values[1] == "*" else float(values[1]) / dbu
            if last is not None:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                if (x, y) != last:
                    segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = end + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            last = (float(values[0]) / dbu, float(values[1]) / dbu)
            index = end + 1
        elif token in ("TAPER", ";"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        else:
            cut = via_cuts.get(token)
            if cut is None:
                cut = next((value for key, value in VIA_CUTS.items() if token.startswith(key)), "other")
            vias[cut] += 1
            index += 1
    return {"lengths": dict(lengths), "vias": dict(vias), "segments": segments, "ndr": ndr}


# Wire resistance from SPEF

def read_spef_resistance(path, wanted):
    """Total resistance (ohm) and capacitance (pF) of the wanted nets."""
    if not os.path.isfile(path):
        fail(f"no SPEF {path}")
    names = {}
    result = {}
    r_scale = c_scale = 1.0
    current = None
    mode = None
    with open(path) as file:
        for line in file:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*D_NET"):
                parts = line.split()
                name = plain(names.get(parts[1], parts[1].lstrip("*")))
                current = name if name in wanted else None
                if current:
                    result[current] = {"res": 0.0, "cap": float(parts[2]) * c_scale}
                mode = None
            elif current is None:
                if line.startswith("*") and line[1:2].isdigit():
                    key, _, name = line.strip().partition(" ")
                    names[key] = name
            elif line.startswith("*RES"):
                mode = "res"
            elif line.startswith("*END"):
                current = None
            elif line.startswith("*"):
                mode = None
            elif mode == "res":
                parts = line.split()
                if len(parts) >= 4:
                    result[current]["res"] += float(parts[3]) * r_scale
    if not result:
        fail(f"{path} holds none of the clock nets")
    return result


# Tables

def fmt(value, digits=3):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    if isinstance(value, int):
        return f"{value:,}"
    return f"{value:.{digits}f}"


def table(title, columns, rows):
    widths = [max(len(str(column)), *(len(str(row[i])) for row in rows)) if rows else len(column)
              for i, column in enumerate(columns)]
    lines = [title, "  ".join(str(c).ljust(w) for c, w in zip(columns, widths)),
             "  ".join("-" * w for w in widths)]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
    return "\n".join(lines) + "\n"


def mean(values):
    values = [v for v in values if v is not None]
    return statistics.fmean(values) if values else None


def share(part, whole):
    return part / whole if whole else None


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Column gaps: the free space between two SRAMs of one row, as tall as the row
def column_gaps(macros):
    gaps = []
    rows = defaultdict(list)
    for name, x1, y1, x2, y2 in macros:
        rows[(y1, y2)].append((x1, x2))
    for (y1, y2), spans in rows.items():
        spans.sort()
        for (a1, a2), (b1, b2) in zip(spans, spans[1:]):
            if b1 > a2:
                gaps.append((a2, y1, b1, y2))
    return gaps


def length_inside(segments, boxes):
    total = 0.0
    for layer, x1, y1, x2, y2 in segments:
        for bx1, by1, bx2, by2 in boxes:
            if x1 == x2 and bx1 <= x1 <= bx2:
                total += max(0.0, min(max(y1, y2), by2) - max(min(y1, y2), by1))
            elif y1 == y2 and by1 <= y1 <= by2:
                total += max(0.0, min(max(x1, x2), bx2) - max(min(x1, x2), bx1))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--estimate", required=True, help="dump of the tree step, placement estimates")
    parser.add_argument("--routed", required=True, help="dump of the routed layout, extracted")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that was timed")
    parser.add_argument("--estimate-spef", help="SPEF of the estimates, for wire resistance")
    parser.add_argument("--routed-spef", help="SPEF of the routed layout, for wire resistance")
    parser.add_argument("--late-sinks", type=int, default=LATE_SINKS)
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()
    try:
        compare(args)
    except CompareError as error:
        print(f"clock_compare: ERROR: {error}", file=sys.stderr)
        return 1
    return 0


def compare(args):
    estimate = read_dump(args.estimate)
    routed = read_dump(args.routed)
    for key in ("clock", "root", "corner"):
        if estimate["head"].get(key) != routed["head"].get(key):
            fail(f"the dumps differ in {key}: {estimate['head'].get(key)} and {routed['head'].get(key)}")
    if "estimated" not in estimate["head"]["parasitics"]:
        fail(f"{args.estimate} was not timed on placement estimates")
    if "extracted" not in routed["head"]["parasitics"]:
        fail(f"{args.routed} was not timed on extracted parasitics")
    if os.path.realpath(routed["head"]["layout"]) != os.path.realpath(args.def_file):
        fail(f"{args.routed} was timed on {routed['head']['layout']}, not on {args.def_file}")

    def_sha = sha256(args.def_file)
    routed_net_names = {plain(row["net"]) for row in routed["nets"].values()}
    wiring = read_def_wiring(args.def_file, routed_net_names)
    missing = routed_net_names - set(wiring)
    if missing:
        fail(f"{len(missing)} clock nets of the dump are not in {args.def_file}, such as {sorted(missing)[0]}")
    fanouts = {plain(row["net"]): int(row["fanout"]) for row in routed["nets"].values()}
    unrouted = [name for name, wire in wiring.items() if not wire["segments"] and not wire["vias"] and fanouts[name]]
    if unrouted:
        fail(f"{len(unrouted)} of {len(wiring)} clock nets have no wires in {args.def_file}, such as "
             f"{sorted(unrouted)[0]}")

    # A SPEF of another layout leaves routed nets without wire capacitance
    routed_caps = {plain(row["net"]): float(row["wire_cap"]) for row in routed["nets"].values()}
    bare = [name for name, wire in wiring.items() if sum(wire["lengths"].values()) > 20 and routed_caps[name] < 1e-4]
    if bare:
        fail(f"{len(bare)} clock nets are routed in {args.def_file} but carry no wire capacitance in {args.routed}, "
             f"such as {sorted(bare)[0]}, so its parasitics do not belong to this layout")

    estimate_res = routed_res = {}
    if args.estimate_spef:
        estimate_res = read_spef_resistance(args.estimate_spef, {plain(r["net"]) for r in estimate["nets"].values()})
    if args.routed_spef:
        routed_res = read_spef_resistance(args.routed_spef, routed_net_names)

    cap_per_um = float(estimate["head"]["clock_cap_per_um"])
    os.makedirs(args.out, exist_ok=True)
    layout_note = f"{os.path.basename(args.def_file)} (SHA-256 {def_sha[:8]}...)"

    # Sinks
    sinks = {}
    for pin, row in estimate["loads"].items():
        if row["kind"] != "sink":
            continue
        other = routed["loads"].get(pin)
        if other is None or other["kind"] != "sink":
            fail(f"sink {pin} of the estimate is no sink of the routed layout")
        sinks[pin] = (row, other)
    extra_sinks = [pin for pin, row in routed["loads"].items() if row["kind"] == "sink" and pin not in sinks]
    if extra_sinks:
        fail(f"{len(extra_sinks)} routed sinks have no estimate, such as {extra_sinks[0]}")

    # Nets, joined by driver pin
    joined = []
    for driver in sorted(set(estimate["nets"]) | set(routed["nets"]),
                         key=lambda d: ((routed["nets"].get(d) or estimate["nets"][d])["level"], d)):
        est = estimate["nets"].get(driver)
        rte = routed["nets"].get(driver)
        joined.append(net_row(driver, est, rte, wiring, estimate_res, routed_res, cap_per_um,
                              estimate["macros"], {"est": estimate["loads"], "routed": routed["loads"]}))

    gaps = column_gaps(routed["macros"])
    for row in joined:
        wire = wiring.get(row["net"])
        row["gap_um"] = length_inside(wire["segments"], gaps) if wire else 0.0

    write_nets(os.path.join(args.out, "nets.tsv"), joined)
    write_sinks(os.path.join(args.out, "sinks.tsv"), sinks)
    write_colors(os.path.join(args.out, "net_colors.tsv"), joined)

    summary = summarize(args, estimate, routed, joined, sinks, gaps, layout_note, def_sha)
    with open(os.path.join(args.out, "summary.txt"), "w") as file:
        file.write(summary)
    print(summary)


def net_row(driver, est, rte, wiring, estimate_res, routed_res, cap_per_um, macros, dump_loads):
    base = rte or est
    name = plain(base["net"])
    row = {"driver": driver, "net": name, "level": base["level"],
           "est_master": est["master"] if est else "-", "routed_master": rte["master"] if rte else "-",
           "est_fanout": int(est["fanout"]) if est else None, "routed_fanout": int(rte["fanout"]) if rte else None}
    for side, data in (("est", est), ("routed", rte)):
        if data is None:
            for key in ("delay", "cell", "wire", "slew", "in_slew", "in", "out", "latest", "wire_cap"):
                row[f"{side}_{key}"] = None
            continue
        latest = number(data["latest_arrival"])
        row[f"{side}_in"] = float(data["in_arrival"])
        row[f"{side}_out"] = float(data["out_arrival"])
        row[f"{side}_latest"] = latest
        row[f"{side}_delay"] = None if latest is None else latest - float(data["in_arrival"])
        row[f"{side}_cell"] = float(data["out_arrival"]) - float(data["in_arrival"])
        row[f"{side}_wire"] = None if latest is None else latest - float(data["out_arrival"])
        row[f"{side}_slew"] = number(data["worst_slew"])
        row[f"{side}_in_slew"] = number(dump_loads[side][plain(data["input"])]["slew"]) \
            if plain(data["input"]) in dump_loads[side] else None
        row[f"{side}_wire_cap"] = float(data["wire_cap"])
    row["delta"] = None if row["est_delay"] is None or row["routed_delay"] is None \
        else row["routed_delay"] - row["est_delay"]
    box = tuple(float((rte or est)[key]) for key in ("x_min", "y_min", "x_max", "y_max"))
    row["hpwl"] = box[2] - box[0] + box[3] - box[1]
    row["spans_sram"] = any(overlaps(box, macro[1:]) for macro in macros)
    # The estimate prices upper tree nets on the clock layers and leaf nets at the clock wire RC.
    # Their capacitance per um differs by under 10%, where resistance per um differs fourfold,
    # so the length comes from the capacitance.
    row["est_length"] = row["est_wire_cap"] / cap_per_um if est else None
    resistance = estimate_res.get(plain(est["net"])) if est else None
    row["est_res"] = resistance["res"] if resistance else None
    row["est_rule"] = est.get("rule", "-") if est else "-"
    routed_resistance = routed_res.get(name) if rte else None
    row["routed_res"] = routed_resistance["res"] if routed_resistance else None
    wire = wiring.get(name) if rte else None
    lengths = wire["lengths"] if wire else {}
    for layer in LAYERS:
        row[layer] = lengths.get(layer, 0.0)
    row["routed_length"] = sum(lengths.values())
    row["vias"] = sum(wire["vias"].values()) if wire else 0
    row["ndr"] = wire["ndr"] if wire else "-"
    row["low_share"] = share(row["li1"] + row["met1"] + row["met2"], row["routed_length"])
    row["length_ratio"] = share(row["routed_length"], row["est_length"]) if row["est_length"] else None
    return row


NET_COLUMNS = ["level", "net", "driver", "est_master", "routed_master", "est_fanout", "routed_fanout",
               "est_length", "routed_length", "li1", "met1", "met2", "met3", "met4", "vias", "gap_um", "hpwl",
               "ndr", "spans_sram", "est_wire_cap", "routed_wire_cap", "est_res", "routed_res",
               "est_in", "routed_in", "est_delay", "routed_delay", "delta", "est_cell", "routed_cell",
               "est_wire", "routed_wire", "est_in_slew", "routed_in_slew", "est_slew", "routed_slew"]


def write_nets(path, rows):
    with open(path, "w") as file:
        file.write("\t".join(NET_COLUMNS) + "\n")
        for row in rows:
            file.write("\t".join(fmt(row[c], 4) if isinstance(row[c], float) else str(row[c] if row[c] is not None else "-")
                                 for c in NET_COLUMNS) + "\n")


def write_sinks(path, sinks):
    with open(path, "w") as file:
        file.write("pin\tmaster\test_arrival\trouted_arrival\tdelta\test_slew\trouted_slew\tgates\tbelow_gate\t"
                   "est_x\test_y\trouted_x\trouted_y\n")
        for pin, (est, rte) in sorted(sinks.items()):
            delta = float(rte["arrival"]) - float(est["arrival"])
            file.write("\t".join([pin, rte["master"], est["arrival"], rte["arrival"], f"{delta:.4f}", est["slew"],
                                  rte["slew"], rte["gates"], rte["below_gate"], est["x"], est["y"], rte["x"],
                                  rte["y"]]) + "\n")


def write_colors(path, rows):
    with open(path, "w") as file:
        file.write("net\tlevel\tdelta\n")
        for row in rows:
            if row["routed_delay"] is not None and row["level"] >= 0:
                file.write(f"{row['net']}\t{row['level']}\t{fmt(row['delta'], 4)}\n")


def path_of(pin, dump):
    """Nets from the root down to a sink, each with its driver's input arrival and the path pin's arrival."""
    steps = []
    loads = dump["loads"]
    while True:
        load = loads[pin]
        driver = plain(load["driver"])
        net = dump["nets"][driver]
        steps.append((driver, net, float(load["arrival"]), float(net["in_arrival"])))
        if net["input"] == "-":
            break
        pin = plain(net["input"])
    return list(reversed(steps))


def summarize(args, estimate, routed, joined, sinks, gaps, layout_note, def_sha):
    out = []
    head_e, head_r = estimate["head"], routed["head"]
    out.append(f"Clock {head_e['clock']} at corner {head_e['corner']}, late arrivals with the constraints' derates "
               f"on both sides\n")
    out.append(f"estimate: {os.path.basename(head_e['layout'])}, {head_e['constraints']}, {head_e['parasitics']}\n")
    out.append(f"routed:   {layout_note}, {head_r['constraints']}, {head_r['parasitics']}\n")
    out.append(f"routed DEF SHA-256 {def_sha}\n\n")

    est_arrivals = {pin: float(e["arrival"]) for pin, (e, r) in sinks.items()}
    rte_arrivals = {pin: float(r["arrival"]) for pin, (e, r) in sinks.items()}
    by_routed = sorted(sinks, key=lambda p: rte_arrivals[p])
    earliest, latest = by_routed[0], by_routed[-1]
    rows = []
    for label, arrivals in (("estimate", est_arrivals), ("routed", rte_arrivals)):
        low = min(arrivals, key=arrivals.get)
        high = max(arrivals, key=arrivals.get)
        rows.append([label, fmt(len(arrivals)), fmt(arrivals[low]), fmt(arrivals[high]),
                     fmt(arrivals[high] - arrivals[low]), low, high])
    out.append(table("Sink latency (ns)", ["side", "sinks", "min", "max", "spread", "earliest", "latest"], rows))
    deltas = [rte_arrivals[p] - est_arrivals[p] for p in sinks]
    out.append(f"routed minus estimate over all sinks: mean {mean(deltas):.3f}, min {min(deltas):.3f}, "
               f"max {max(deltas):.3f} ns\n\n")

    # Levels
    rows = []
    levels = sorted({row["level"] for row in joined})
    for level in levels:
        members = [row for row in joined if row["level"] == level and row["delta"] is not None]
        if not members:
            continue
        worst = max(members, key=lambda row: row["delta"])
        est_len = sum(row["est_length"] or 0 for row in members)
        rte_len = sum(row["routed_length"] for row in members)
        low = sum(row["li1"] + row["met1"] + row["met2"] for row in members)
        rows.append([level, len(members), fmt(mean([r["est_delay"] for r in members])),
                     fmt(mean([r["routed_delay"] for r in members])), fmt(mean([r["delta"] for r in members])),
                     fmt(worst["delta"]), fmt(mean([r["routed_cell"] - r["est_cell"] for r in members])),
                     fmt(mean([r["routed_wire"] - r["est_wire"] for r in members])),
                     fmt(est_len, 0), fmt(rte_len, 0), fmt(share(rte_len, est_len), 2), fmt(share(low, rte_len), 2),
                     fmt(mean([r["est_slew"] for r in members])), fmt(mean([r["routed_slew"] for r in members]))])
    out.append(table("Per level: delay from driver input to its latest load (ns), wire (um)",
                     ["level", "nets", "est", "routed", "mean_delta", "max_delta", "cell_delta", "wire_delta",
                      "est_um", "routed_um", "ratio", "met1_2", "est_slew", "routed_slew"], rows))
    out.append("\n")

    # Top nets, with the sinks below each
    below = defaultdict(list)
    for pin in sinks:
        for driver, *_ in path_of(pin, routed):
            below[driver].append(rte_arrivals[pin])
    ranked = sorted((row for row in joined if row["delta"] is not None and row["level"] >= 0),
                    key=lambda row: row["delta"], reverse=True)[:TOP_NETS]
    rows = [[r["level"], r["net"], short(r["routed_master"]), r["routed_fanout"], len(below[r["driver"]]),
             fmt(max(below[r["driver"]], default=None)), fmt(r["est_length"], 0),
             fmt(r["routed_length"], 0), fmt(r["length_ratio"], 2), fmt(r["low_share"], 2), fmt(r["gap_um"], 0),
             "yes" if r["spans_sram"] else "no", fmt(r["est_delay"]), fmt(r["routed_delay"]), fmt(r["delta"]),
             fmt(r["est_slew"]), fmt(r["routed_slew"])] for r in ranked]
    out.append(table(f"Top {TOP_NETS} nets by routed minus estimated delay (ns)",
                     ["level", "net", "driver", "fanout", "sinks", "latest", "est_um", "routed_um", "ratio", "met1_2",
                      "gap_um", "spans", "est", "routed", "delta", "est_slew", "routed_slew"], rows))
    out.append("\n")

    # Extreme sink paths
    by_driver = {row["driver"]: row for row in joined}
    for label, pin in (("latest", latest), ("earliest", earliest)):
        out.append(sink_path(label, pin, estimate, routed, by_driver))
        out.append("\n")

    # Late and early groups, per level on their paths
    count = min(args.late_sinks, len(by_routed) // 2)
    late_group, early_group = by_routed[-count:], by_routed[:count]
    late_levels = group_levels(late_group, estimate, routed)
    early_levels = group_levels(early_group, estimate, routed)
    rows = []
    for level in sorted(set(late_levels) | set(early_levels)):
        late = mean(late_levels.get(level, []))
        early = mean(early_levels.get(level, []))
        rows.append([level, fmt(late), fmt(early), fmt(None if late is None or early is None else late - early)])
    out.append(table(f"Routed minus estimated delay per level on the paths of the {count} latest and the {count} "
                     f"earliest routed sinks (ns, mean)", ["level", "late", "early", "late_minus_early"], rows))
    out.append("\n")
    late_nets = defaultdict(list)
    for pin in late_group:
        for driver, _, _, _ in path_of(pin, routed):
            late_nets[driver].append(pin)
    rows = []
    for driver, pins in sorted(late_nets.items(), key=lambda item: -(by_driver[item[0]]["delta"] or 0))[:10]:
        row = by_driver[driver]
        rows.append([row["level"], row["net"], len(pins), fmt(row["delta"]), fmt(row["length_ratio"], 2),
                     fmt(row["low_share"], 2)])
    out.append(table(f"Nets on the paths of the {count} latest sinks with the largest delay delta",
                     ["level", "net", "late_sinks", "delta", "ratio", "met1_2"], rows))
    out.append("\n")

    out.append(causes(joined, by_driver, sinks, late_group, early_group, estimate, routed, gaps))
    return "".join(out)


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def sink_path(label, pin, estimate, routed, by_driver):
    est_steps = {driver: (arrival, start) for driver, _, arrival, start in path_of(pin, estimate)} \
        if pin in estimate["loads"] else {}
    rows = []
    for driver, net, arrival, start in path_of(pin, routed):
        row = by_driver[driver]
        est = est_steps.get(driver)
        est_delay = est[0] - est[1] if est else None
        rows.append([row["level"], row["net"], short(row["routed_master"]), row["routed_fanout"],
                     fmt(row["est_length"], 0), fmt(row["routed_length"], 0), fmt(row["low_share"], 2),
                     fmt(est_delay), fmt(arrival - start), fmt(None if est is None else arrival - start - est_delay),
                     fmt(est[0] if est else None), fmt(arrival)])
    return table(f"Path to the {label} routed sink {pin} (delay from driver input to this path's load, ns)",
                 ["level", "net", "driver", "fanout", "est_um", "routed_um", "met1_2", "est", "routed", "delta",
                  "est_arrival", "routed_arrival"], rows)


def group_levels(pins, estimate, routed):
    levels = defaultdict(list)
    for pin in pins:
        est_steps = {driver: (arrival, start) for driver, _, arrival, start in path_of(pin, estimate)}
        for driver, net, arrival, start in path_of(pin, routed):
            if driver in est_steps:
                est_arrival, est_start = est_steps[driver]
                levels[net["level"]].append((arrival - start) - (est_arrival - est_start))
    return levels


def causes(joined, by_driver, sinks, late_group, early_group, estimate, routed, gaps):
    out = ["Candidate causes\n================\n"]
    tree = [row for row in joined if row["level"] >= 0 and row["delta"] is not None]

    # Detours
    est_len = sum(row["est_length"] or 0 for row in tree)
    rte_len = sum(row["routed_length"] for row in tree)
    long_ratio = [row for row in tree if (row["length_ratio"] or 0) > 1.5 and row["routed_length"] > 50]
    gap_nets = [row for row in tree if row["gap_um"] > 1]
    out.append(f"Detours: routed/estimated length over the tree {rte_len:,.0f}/{est_len:,.0f} um = "
               f"{share(rte_len, est_len):.2f}; {len(long_ratio)} nets over 1.5 (and 50 um), mean delta "
               f"{fmt(mean([r['delta'] for r in long_ratio]))} ns against {fmt(mean([r['delta'] for r in tree]))} "
               f"for all nets.\n")
    rows = []
    for low_ratio, high_ratio in ((0, 0.9), (0.9, 1.1), (1.1, 1.3), (1.3, 99)):
        members = [r for r in tree if r["length_ratio"] is not None and low_ratio <= r["length_ratio"] < high_ratio
                   and r["routed_length"] > 100]
        rows.append([f"{low_ratio:.1f} to {high_ratio:.1f}" if high_ratio < 99 else f"over {low_ratio:.1f}",
                     len(members), fmt(mean([r["routed_length"] for r in members]), 0),
                     fmt(mean([r["delta"] for r in members])), fmt(max((r["delta"] for r in members), default=None)),
                     fmt(mean([r["routed_slew"] - r["est_slew"] for r in members if r["est_slew"] is not None]))])
    out.append(table("  nets over 100 um by routed/estimated length", ["ratio", "nets", "mean_um", "mean_delta",
                                                                      "max_delta", "slew_delta"], rows))
    slowed = [r for r in tree if r["est_in_slew"] is not None and r["routed_in_slew"] - r["est_in_slew"] > 0.05]
    rest = [r for r in tree if r["est_in_slew"] is not None and r not in slowed]
    out.append(f"  cells whose input slew rose by over 0.05 ns: {len(slowed)}, mean cell delay delta "
               f"{fmt(mean([r['routed_cell'] - r['est_cell'] for r in slowed]))} ns, max "
               f"{fmt(max((r['routed_cell'] - r['est_cell'] for r in slowed), default=None))}; other cells "
               f"{fmt(mean([r['routed_cell'] - r['est_cell'] for r in rest]))} ns.\n")
    out.append(f"Column gaps between SRAMs ({len(gaps)} gaps): {len(gap_nets)} nets have "
               f"{sum(r['gap_um'] for r in gap_nets):,.0f} um of wire inside a gap, mean delta "
               f"{fmt(mean([r['delta'] for r in gap_nets]))} ns.\n")
    late_ratio = path_metric(late_group, routed, by_driver, "length_ratio")
    early_ratio = path_metric(early_group, routed, by_driver, "length_ratio")
    out.append(f"  routed/estimated length on the late paths {fmt(late_ratio, 2)}, on the early paths "
               f"{fmt(early_ratio, 2)} (length-weighted).\n")

    # Low layers
    low = sum(row["li1"] + row["met1"] + row["met2"] for row in tree)
    by_layer = {layer: sum(row[layer] for row in tree) for layer in LAYERS}
    out.append("Layers: routed clock wire below the trunk by layer (um): " +
               ", ".join(f"{layer} {by_layer[layer]:,.0f}" for layer in LAYERS) +
               f"; li1+met1+met2 share {share(low, rte_len):.2f}.\n")
    out.append(f"  li1+met1+met2 share on the late paths {fmt(path_metric(late_group, routed, by_driver, 'low_share'), 2)}, "
               f"on the early paths {fmt(path_metric(early_group, routed, by_driver, 'low_share'), 2)}.\n")
    with_res = [row for row in tree if row["est_res"] is not None and row["routed_res"] is not None]
    if with_res:
        est_res = sum(row["est_res"] for row in with_res)
        rte_res = sum(row["routed_res"] for row in with_res)
        out.append(f"  wire resistance over {len(with_res)} nets: estimate {est_res / 1e3:,.1f} kohm, routed "
                   f"{rte_res / 1e3:,.1f} kohm ({share(rte_res, est_res):.2f}); per routed um "
                   f"{rte_res / rte_len:.3f} ohm, estimate per estimated um {est_res / est_len:.3f} ohm.\n")
    est_cap = sum(row["est_wire_cap"] for row in tree)
    rte_cap = sum(row["routed_wire_cap"] for row in tree)
    out.append(f"  wire capacitance: estimate {est_cap:.2f} pF, routed {rte_cap:.2f} pF ({share(rte_cap, est_cap):.2f}); "
               f"per um {est_cap / est_len * 1e3:.3f} and {rte_cap / rte_len * 1e3:.3f} fF.\n")

    # SRAM rows
    spanning = [row for row in tree if row["spans_sram"]]
    out.append(f"Nets whose pins span an SRAM: {len(spanning)} (levels "
               f"{', '.join(str(l) for l in sorted({r['level'] for r in spanning}))}), mean delta "
               f"{fmt(mean([r['delta'] for r in spanning]))} ns, max {fmt(max((r['delta'] for r in spanning), default=None))}; "
               f"others {fmt(mean([r['delta'] for r in tree if not r['spans_sram']]))}.\n")

    def spans_per_path(pins):
        return sum(1 for pin in pins for driver, *_ in path_of(pin, routed)
                   if by_driver[driver]["spans_sram"]) / len(pins)
    late_span, early_span = spans_per_path(late_group), spans_per_path(early_group)
    out.append(f"  spanning nets per path: late {late_span:.2f}, early {early_span:.2f}.\n")

    # Trunk and NDR
    trunk = [row for row in joined if row["level"] < 0 and row["delta"] is not None]
    root = next(row for row in joined if row["level"] == 0)
    out.append("Trunk: " + ", ".join(f"{r['net']} {fmt(r['delta'])} ns ({fmt(r['met2'] + r['met1'], 0)} um on met1/met2)"
                                     for r in trunk) +
               f"; arrival at the root input estimate {fmt(root['est_in'])}, routed {fmt(root['routed_in'])} ns.\n")
    rules = defaultdict(list)
    for row in tree:
        rules[(row["est_rule"], row["ndr"])].append(row)
    parts = []
    for (before, after), rows in sorted(rules.items()):
        length = sum(r["routed_length"] for r in rows)
        parts.append(f"{before} -> {after}: {len(rows)} nets, mean delta {fmt(mean([r['delta'] for r in rows]))} ns, "
                     f"routed cap per um {fmt(share(sum(r['routed_wire_cap'] for r in rows), length) * 1e3 if length else None)} fF")
    out.append("Non-default rules below the trunk, tree step -> routed DEF: " + "; ".join(parts) + ".\n")

    # Depth below gates
    def below_gate(pins):
        return mean([float(routed["loads"][p]["below_gate"]) for p in pins
                     if routed["loads"][p]["below_gate"] not in ("-", "-1")])

    def levels(pins):
        return mean([routed["nets"][plain(routed["loads"][p]["driver"])]["level"] for p in pins])

    def ungated(pins):
        return sum(1 for p in pins if routed["loads"][p]["below_gate"] == "-1")

    out.append(f"Depth: late sinks sit {fmt(levels(late_group), 1)} levels below the root and "
               f"{fmt(below_gate(late_group), 1)} below their nearest gate ({ungated(late_group)} ungated); "
               f"early sinks {fmt(levels(early_group), 1)} and {fmt(below_gate(early_group), 1)} "
               f"({ungated(early_group)} ungated).\n")

    # Placement moves
    moves = []
    for pin, (est, rte) in sinks.items():
        moves.append(abs(float(est["x"]) - float(rte["x"])) + abs(float(est["y"]) - float(rte["y"])))
    cell_moves = []
    for pin, rte in routed["loads"].items():
        est = estimate["loads"].get(pin)
        if est and rte["kind"] == "cell":
            cell_moves.append(abs(float(est["x"]) - float(rte["x"])) + abs(float(est["y"]) - float(rte["y"])))
    out.append(f"Placement moves (Manhattan, um): sinks moved {sum(1 for m in moves if m > 0.01)} of {len(moves)}, "
               f"max {max(moves):.2f}; tree cells moved {sum(1 for m in cell_moves if m > 0.01)} of "
               f"{len(cell_moves)}, max {max(cell_moves, default=0):.2f}.\n")

    # Cell changes
    resized = [row for row in joined if row["est_master"] != row["routed_master"] and "-" not in
               (row["est_master"], row["routed_master"])]
    added = [row for row in joined if row["est_master"] == "-"]
    removed = [row for row in joined if row["routed_master"] == "-"]
    out.append(f"Clock cells: {len(resized)} resized, {len(added)} added, {len(removed)} removed between the "
               f"estimate and the routed layout.\n")
    extra = defaultdict(list)
    for pin, rte in routed["loads"].items():
        if rte["kind"] in ("diode", "open", "other") and pin not in estimate["loads"]:
            extra[plain(rte["driver"])].append(f"{pin} ({short(rte['master'])}, {rte['kind']})")
    for driver, pins in sorted(extra.items()):
        row = by_driver[driver]
        out.append(f"  loads added on level {row['level']} {row['net']}: {', '.join(pins)}; delta {fmt(row['delta'])} ns\n")
    for row in (resized + added + removed)[:20]:
        out.append(f"  level {row['level']} {row['driver']}: {short(row['est_master'])} -> "
                   f"{short(row['routed_master'])}, delta {fmt(row['delta'])} ns\n")
    return "".join(out)


def path_metric(pins, dump, by_driver, key):
    """Length-weighted mean of a net metric over the nets on the paths of these sinks."""
    weight = total = 0.0
    for pin in pins:
        for driver, net, _, _ in path_of(pin, dump):
            row = by_driver[driver]
            if row["level"] < 0 or row[key] is None:
                continue
            weight += row["routed_length"]
            total += row[key] * row["routed_length"]
    return total / weight if weight else None


if __name__ == "__main__":
    sys.exit(main())
