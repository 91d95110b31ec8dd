#!/usr/bin/env python3
"""Fits per-layer wire resistance and capacitance to extracted SPEF, and writes the flow's RC file."""

import argparse
import os
import re
import sys

import numpy as np

WIRE_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUT_LAYERS = ["mcon", "via", "via2", "via3", "via4"]
# Metal numbers of the OpenRCX rules files, from li1 up
RULES_METAL = {layer: number + 1 for number, layer in enumerate(WIRE_LAYERS)}
LENGTH_COLUMNS = ["net", "kind", "rule", "width_ratios", "pins"] + WIRE_LAYERS + CUT_LAYERS + ["patches"]

# Cut resistances that the sign-off sets on the technology before it extracts (ohm a cut)
CUT_OHMS = {"mcon": 9.3, "via": 4.5, "via2": 3.41, "via3": 3.41, "via4": 0.38}

MIN_NETS = 50
MIN_LAYER_SHARE = 0.01
LONG_NET_UM = 50.0
SAME_ORDER = 3.0

C_SCALE = {"PF": 1.0, "FF": 1e-3}
R_SCALE = {"OHM": 1.0, "KOHM": 1e3}
HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                   "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}


class InputError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    return path


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lengths(path):
    names = []
    rows = []
    with open(need_file(path)) as lengths_file:
        lines = [line.rstrip("\n") for line in lengths_file if not line.startswith("#")]
    if not lines or lines[0].split("\t") != LENGTH_COLUMNS:
        raise InputError(f"{path}: header is not {' '.join(LENGTH_COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(LENGTH_COLUMNS):
            raise InputError(f"{path}: row {number} has {len(fields)} fields")
        try:
            ratios = [float(field) for field in fields[3].split(",")]
            values = [float(field) for field in fields[4:]]
        except ValueError:
            raise InputError(f"{path}: row {number} has a field that is not a number")
        if len(ratios) != len(WIRE_LAYERS):
            raise InputError(f"{path}: row {number} has {len(ratios)} width ratios")
        names.append(plain_name(fields[0]))
        rows.append((fields[1], fields[2], ratios, values))
    if len(set(names)) != len(names):
        raise InputError(f"{path}: net names repeat once escapes are dropped")
    if not names:
        raise InputError(f"{path}: no nets")
    kinds = np.array([row[0] for row in rows])
    rules = np.array([row[1] for row in rows])
    width_ratios = np.array([row[2] for row in rows])
    values = np.array([row[3] for row in rows])
    lengths = values[:, 1:1 + len(WIRE_LAYERS)]
    vias = values[:, 1 + len(WIRE_LAYERS):1 + len(WIRE_LAYERS) + len(CUT_LAYERS)]
    return names, kinds, rules, width_ratios, lengths, vias


def read_spef(path):
    """Total capacitance (pF), ground and coupling parts, and summed resistance (ohm) of each net."""
    name_map = {}
    nets = {}
    c_scale = r_scale = None
    section = "header"
    net = None
    with open(need_file(path)) as spef:
        for number, line in enumerate(spef, start=1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            try:
                if head == "*D_NET" and len(fields) == 3 and section in ("header", "name_map", "ports", "between"):
                    if c_scale is None or r_scale is None:
                        raise ValueError("no C_UNIT or R_UNIT before the first net")
                    net = [plain_name(name_map.get(fields[1], fields[1])), float(fields[2]) * c_scale, 0.0, 0.0, 0.0]
                    section = "net"
                elif head in ("*CONN", "*CAP", "*RES") and len(fields) == 1 and net is not None:
                    section = head[1:].lower()
                elif head == "*END" and len(fields) == 1 and net is not None:
                    if net[0] in nets:
                        raise ValueError(f"net {net[0]} twice")
                    nets[net[0]] = net[1:]
                    net = None
                    section = "between"
                elif section == "conn" and head in ("*P", "*I") and len(fields) >= 3 and fields[2] in ("I", "O", "B"):
                    pass
                elif section == "cap" and len(fields) == 3 and head.isdigit():
                    net[2] += float(fields[2]) * c_scale
                elif section == "cap" and len(fields) == 4 and head.isdigit():
                    net[3] += float(fields[3]) * c_scale
                elif section == "res" and len(fields) == 4 and head.isdigit():
                    net[4] += float(fields[3]) * r_scale
                elif section == "header" and head in HEADER_KEYWORDS:
                    if head == "*C_UNIT":
                        c_scale = float(fields[1]) * C_SCALE[fields[2]]
                    elif head == "*R_UNIT":
                        r_scale = float(fields[1]) * R_SCALE[fields[2]]
                elif head == "*NAME_MAP" and len(fields) == 1 and section == "header":
                    section = "name_map"
                elif section == "name_map" and len(fields) == 2 and head.startswith("*") and head[1:].isdigit():
                    name_map[head] = fields[1]
                elif head == "*PORTS" and len(fields) == 1 and section in ("header", "name_map"):
                    section = "ports"
                elif section == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    pass
                else:
                    raise ValueError("not a line of a form this reader knows")
            except (ValueError, KeyError, IndexError) as error:
                raise InputError(f"{path}:{number}: {error}: {line.strip()[:80]}")
    if net is not None:
        raise InputError(f"{path}: ends inside net {net[0]}")
    if not nets:
        raise InputError(f"{path}: no nets")
    for name, (total, ground, coupling, _) in nets.items():
        if abs(total - ground - coupling) > 1e-4 * total + 1e-6:
            raise InputError(f"{path}: net {name} totals {total} pF, its capacitors {ground + coupling} pF")
    return nets


def read_rules(path):
    """Resistance (kohm/um) and a capacitance figure of each metal from one OpenRCX rules file."""
    resistance = {}
    capacitance = {}
    with open(need_file(path)) as rules_file:
        lines = rules_file.read().split("\n")
    for index, line in enumerate(lines):
        match = re.match(r"^Metal (\d+) (RESOVER|OVER) 0$", line.strip())
        if not match:
            continue
        metal, table = int(match.group(1)), match.group(2)
        if not lines[index + 1].startswith("DIST count"):
            raise InputError(f"{path}:{index + 2}: no DIST table after {line.strip()}")
        rows = []
        for row in lines[index + 2:]:
            if row.startswith("END DIST"):
                break
            rows.append([float(value) for value in row.split()])
        if not rows or any(len(row) != 4 for row in rows):
            raise InputError(f"{path}: table {line.strip()} is not four columns")
        if table == "RESOVER":
            resistance[metal] = rows[0][3]
        else:
            # Coupling to both sides and fringe, summed over the spacings of the table
            capacitance[metal] = sum(2 * row[1] + row[2] for row in rows)
    for layer, metal in RULES_METAL.items():
        if metal not in resistance or metal not in capacitance:
            raise InputError(f"{path}: no tables for Metal {metal} ({layer})")
    return ({layer: resistance[metal] for layer, metal in RULES_METAL.items()},
            {layer: capacitance[metal] for layer, metal in RULES_METAL.items()})


def read_stock(path):
    """Per-layer values of the platform's setRC.tcl (kohm/um, pF/um)."""
    stock = {}
    with open(need_file(path)) as stock_file:
        for line in stock_file:
            match = re.match(r"^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)", line)
            if match:
                stock[match.group(1)] = (float(match.group(3)), float(match.group(2)))
            match = re.match(r"^set_layer_rc -via (\S+) -resistance (\S+)", line)
            if match:
                stock[match.group(1)] = (float(match.group(2)), None)
    missing = [layer for layer in WIRE_LAYERS + CUT_LAYERS if layer not in stock]
    if missing:
        raise InputError(f"{path}: no stock values for {' '.join(missing)}")
    return stock


def relative_errors(predicted, extracted):
    errors = np.abs(predicted - extracted) / extracted
    return float(np.median(errors)), float(np.percentile(errors, 90))


def fit_class(mask, lengths, vias, via_ohms, capacitance, resistance, fallback, stock):
    """Least squares per layer over the nets of mask; layers with too little wire take the fallback."""
    class_lengths = lengths[mask]
    share = class_lengths.sum(axis=0) / class_lengths.sum()
    fitted = [index for index, layer in enumerate(WIRE_LAYERS) if share[index] >= MIN_LAYER_SHARE]
    kept = [index for index in range(len(WIRE_LAYERS)) if index not in fitted]
    fixed_r = np.array([fallback[WIRE_LAYERS[index]][0] for index in kept]) * 1e3
    fixed_c = np.array([fallback[WIRE_LAYERS[index]][1] for index in kept])

    wire_ohms = resistance[mask] - via_ohms[mask] - class_lengths[:, kept] @ fixed_r
    wire_pf = capacitance[mask] - class_lengths[:, kept] @ fixed_c
    r_fit, *_ = np.linalg.lstsq(class_lengths[:, fitted], wire_ohms, rcond=None)
    c_fit, *_ = np.linalg.lstsq(class_lengths[:, fitted], wire_pf, rcond=None)

    per_layer = {}
    for position, index in enumerate(fitted):
        per_layer[WIRE_LAYERS[index]] = (r_fit[position] * 1e-3, c_fit[position], "fit")
    for index in kept:
        per_layer[WIRE_LAYERS[index]] = fallback[WIRE_LAYERS[index]] + ("rules",)

    r_per_um = np.array([per_layer[layer][0] for layer in WIRE_LAYERS]) * 1e3
    c_per_um = np.array([per_layer[layer][1] for layer in WIRE_LAYERS])
    long_nets = class_lengths.sum(axis=1) > LONG_NET_UM
    predicted_c = class_lengths @ c_per_um
    predicted_r = class_lengths @ r_per_um + via_ohms[mask]
    residuals = {
        "nets": int(mask.sum()),
        "long": int(long_nets.sum()),
        "c": relative_errors(predicted_c[long_nets], capacitance[mask][long_nets]),
        "r": relative_errors(predicted_r[long_nets], resistance[mask][long_nets]),
        "c_sum": float(predicted_c.sum() / capacitance[mask].sum()),
        "r_sum": float(predicted_r.sum() / resistance[mask].sum()),
    }

    # The same sums with the stock values, vias included
    stock_r = np.array([stock[layer][0] for layer in WIRE_LAYERS]) * 1e3
    stock_c = np.array([stock[layer][1] for layer in WIRE_LAYERS])
    stock_via = np.array([stock[cut][0] for cut in CUT_LAYERS]) * 1e3
    residuals["stock_c_sum"] = float((class_lengths @ stock_c).sum() / capacitance[mask].sum())
    residuals["stock_r_sum"] = float((class_lengths @ stock_r + vias[mask] @ stock_via).sum()
                                     / resistance[mask].sum())
    return per_layer, residuals


def free_via_check(mask, lengths, vias, resistance):
    """Cut resistances fitted along with the wires, to compare with the ones the sign-off sets."""
    used_wires = [index for index in range(len(WIRE_LAYERS)) if lengths[mask][:, index].sum() > 0]
    used_cuts = [index for index in range(len(CUT_LAYERS)) if vias[mask][:, index].sum() >= 1000]
    matrix = np.hstack([lengths[mask][:, used_wires], vias[mask][:, used_cuts]])
    solution, *_ = np.linalg.lstsq(matrix, resistance[mask], rcond=None)
    return {CUT_LAYERS[index]: solution[len(used_wires) + position] for position, index in enumerate(used_cuts)}


def physical(per_layer, stock, label):
    for layer, (r_value, c_value, source) in per_layer.items():
        if source != "fit":
            continue
        for value, stock_value, what in ((r_value, stock[layer][0], "resistance"),
                                         (c_value, stock[layer][1], "capacitance")):
            if not value > 0 or not 1 / SAME_ORDER <= value / stock_value <= SAME_ORDER:
                raise InputError(f"{label}: fitted {what} of {layer} is {value:.4g}, stock {stock_value:.4g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lengths", required=True, help="dump of lengths.tcl")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "RULES", "SPEF"),
                        help="flow corner, rules set (min, nom, max) and the SPEF extracted with it")
    parser.add_argument("--write", nargs="+", required=True, metavar="NAME", help="corners to write")
    parser.add_argument("--rules-dir", required=True, help="folder of rules.openrcx.sky130A.*.calibre")
    parser.add_argument("--stock", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--layout", required=True, help="name of the layout, for the file's header")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    parser.add_argument("--summary", required=True, help="table to write")
    args = parser.parse_args()

    corners = {name: (rules, spef) for name, rules, spef in args.corner}
    unknown = [name for name in args.write if name not in corners]
    if unknown:
        raise InputError(f"--write names {' '.join(unknown)}, which no --corner gives")
    stock = read_stock(args.stock)
    names, kinds, rules, width_ratios, lengths, vias = read_lengths(args.lengths)
    rules_path = {rules: os.path.join(args.rules_dir, f"rules.openrcx.sky130A.{rules}.calibre")
                  for rules in {rules for rules, _ in corners.values()} | {"nom"}}
    tables = {rules: read_rules(path) for rules, path in rules_path.items()}

    classes = {
        "signal": (kinds == "signal") & (rules == "-"),
        "clock, default rule": (kinds == "clock") & (rules == "-"),
        "clock, spacing rule": (kinds == "clock") & (rules != "-") & (width_ratios.max(axis=1) == 1),
        "clock, wide rule": (kinds == "clock") & (width_ratios.max(axis=1) > 1),
    }
    other = ~np.any(list(classes.values()), axis=0)
    if other.any():
        raise InputError(f"{other.sum()} nets fall in no class (signal nets with a rule or other kinds)")
    cut_ohms = np.array([CUT_OHMS[cut] for cut in CUT_LAYERS])
    via_ohms = vias @ cut_ohms
    if classes["signal"].sum() < MIN_NETS:
        raise InputError(f"only {classes['signal'].sum()} signal nets, too few to fit")

    results = {}
    for corner, (rules_set, spef_path) in corners.items():
        nets = read_spef(spef_path)
        if len(nets) != len(names):
            raise InputError(f"{spef_path} has {len(nets)} nets, the length dump {len(names)}")
        missing = [name for name in names if name not in nets]
        if missing:
            raise InputError(f"{spef_path} lacks {len(missing)} nets of the dump, such as {missing[0]}")
        extracted = np.array([nets[name] for name in names])
        capacitance, coupling, resistance = extracted[:, 0], extracted[:, 2], extracted[:, 3]

        # Layers with too little wire: resistance of the rules table, stock capacitance scaled by the
        # rules' ratio of this set to the nominal one
        table_r, table_c = tables[rules_set]
        nominal_c = tables["nom"][1]
        fallback = {layer: (table_r[layer], stock[layer][1] * table_c[layer] / nominal_c[layer])
                    for layer in WIRE_LAYERS}

        corner_result = {"rules": rules_set, "spef": spef_path, "fallback": fallback, "classes": {},
                         "coupling_share": float(coupling.sum() / capacitance.sum())}
        for label, mask in classes.items():
            if mask.sum() >= MIN_NETS:
                per_layer, residuals = fit_class(mask, lengths, vias, via_ohms, capacitance, resistance,
                                                fallback, stock)
                physical(per_layer, stock, f"{corner}, {label}")
                corner_result["classes"][label] = {"per_layer": per_layer, "residuals": residuals}
            elif mask.any():
                # Too few nets for a fit: each net against the estimate from the signal values, which
                # divides resistance by the rule's width ratio, and against the default width
                signal = corner_result["classes"]["signal"]["per_layer"]
                r_per_um = np.array([signal[layer][0] for layer in WIRE_LAYERS]) * 1e3
                c_per_um = np.array([signal[layer][1] for layer in WIRE_LAYERS])
                corner_result["classes"][label] = {
                    "nets": [names[index] for index in np.flatnonzero(mask)],
                    "lengths": lengths[mask],
                    "extracted": np.column_stack([resistance[mask], capacitance[mask]]),
                    "estimate": np.column_stack([
                        (lengths[mask] / width_ratios[mask]) @ r_per_um + via_ohms[mask],
                        lengths[mask] @ c_per_um]),
                    "default_width_r": lengths[mask] @ r_per_um + via_ohms[mask],
                }
        corner_result["via_check"] = free_via_check(classes["signal"], lengths, vias, resistance)
        corner_result["table_r"] = table_r
        results[corner] = corner_result

    # Usage-weighted means for placement estimates
    for corner, corner_result in results.items():
        averages = {}
        for kind in ("signal", "clock"):
            wire = resistance_sum = capacitance_sum = 0.0
            for label, mask in classes.items():
                if not label.startswith(kind) or not mask.any():
                    continue
                entry = corner_result["classes"][label]
                class_lengths = lengths[mask].sum(axis=0)
                if "per_layer" in entry:
                    for index, layer in enumerate(WIRE_LAYERS):
                        resistance_sum += entry["per_layer"][layer][0] * class_lengths[index]
                        capacitance_sum += entry["per_layer"][layer][1] * class_lengths[index]
                else:
                    # Extracted figures of the class, vias taken off
                    resistance_sum += (entry["extracted"][:, 0] - via_ohms[mask]).sum() * 1e-3
                    capacitance_sum += entry["extracted"][:, 1].sum()
                wire += class_lengths.sum()
            averages[kind] = (resistance_sum / wire, capacitance_sum / wire)
        signal = classes["signal"]
        averages["via_share"] = float(via_ohms[signal].sum() / (via_ohms[signal].sum() + sum(
            corner_result["classes"]["signal"]["per_layer"][layer][0] * 1e3 * lengths[signal][:, index].sum()
            for index, layer in enumerate(WIRE_LAYERS))))
        corner_result["averages"] = averages

    write_tcl(args, results, stock)
    write_summary(args, results, stock, classes, lengths, vias)
    print(f"fit: wrote {args.out} ({', '.join(args.write)}) and {args.summary}")


def write_tcl(args, results, stock):
    spefs = ", ".join(f"{os.path.basename(results[corner]['spef'])} ({results[corner]['rules']} rules, corner {corner})"
                      for corner in args.write)
    unfitted = [layer for layer in WIRE_LAYERS
                if results[args.write[0]]["classes"]["signal"]["per_layer"][layer][2] != "fit"]
    rules_files = ", ".join(f"rules.openrcx.sky130A.{results[corner]['rules']}.calibre" for corner in args.write)
    lines = [
        "# Generated by flow/layer_rc/fit.py from the dump of flow/layer_rc/lengths.tcl; do not edit.",
        f"# Layout: {args.layout}",
        f"# Extraction: {spefs}",
        f"# Too little wire to fit on {' and '.join(unfitted)}: rules tables ({rules_files}) and the stock values",
        "# Resistance in kohm/um (kohm a via), capacitance in pF/um",
    ]
    for corner in args.write:
        result = results[corner]
        signal = result["classes"]["signal"]["per_layer"]
        lines += ["", f"# Corner {corner}"]
        for layer in WIRE_LAYERS:
            resistance, capacitance, _ = signal[layer]
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {resistance:.4e} "
                         f"-capacitance {capacitance:.4e}")
        for cut in CUT_LAYERS:
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {CUT_OHMS[cut] * 1e-3:.4e}")
        for kind in ("signal", "clock"):
            resistance, capacitance = result["averages"][kind]
            lines.append(f"set_wire_rc -corner {corner} -{kind} -resistance {resistance:.4e} "
                         f"-capacitance {capacitance:.4e}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_summary(args, results, stock, classes, lengths, vias):
    lines = [f"Layout {args.layout}; per-layer values in ohm/um and fF/um, stock from {args.stock}", ""]
    lines.append("Routed wire (um) and vias by class")
    lines.append(f"{'class':22s} {'nets':>7s} " + " ".join(f"{layer:>9s}" for layer in WIRE_LAYERS + CUT_LAYERS))
    for label, mask in classes.items():
        lines.append(f"{label:22s} {int(mask.sum()):7d} "
                     + " ".join(f"{value:9.0f}" for value in np.concatenate([lengths[mask].sum(axis=0),
                                                                              vias[mask].sum(axis=0)])))
    for corner, result in results.items():
        lines += ["", f"Corner {corner}: {os.path.basename(result['spef'])}, {result['rules']} rules, "
                  f"coupling {result['coupling_share'] * 100:.1f}% of net capacitance"]
        lines.append(f"{'class':22s} {'layer':6s} {'R fit':>8s} {'R stock':>8s} {'R rules':>8s} "
                     f"{'C fit':>8s} {'C stock':>8s}  source")
        for label, entry in result["classes"].items():
            if "per_layer" not in entry:
                continue
            for layer in WIRE_LAYERS:
                resistance, capacitance, source = entry["per_layer"][layer]
                lines.append(f"{label:22s} {layer:6s} {resistance * 1e3:8.4f} {stock[layer][0] * 1e3:8.4f} "
                             f"{result['table_r'][layer] * 1e3:8.4f} {capacitance * 1e3:8.4f} "
                             f"{stock[layer][1] * 1e3:8.4f}  {source}")
        lines.append("")
        lines.append(f"{'class':22s} {'nets':>7s} {'>50um':>7s} {'C med':>7s} {'C p90':>7s} {'R med':>7s} "
                     f"{'R p90':>7s} {'sum C':>7s} {'sum R':>7s} {'stock C':>7s} {'stock R':>7s}")
        for label, entry in result["classes"].items():
            if "residuals" in entry:
                residuals = entry["residuals"]
                lines.append(f"{label:22s} {residuals['nets']:7d} {residuals['long']:7d} "
                             f"{residuals['c'][0] * 100:6.1f}% {residuals['c'][1] * 100:6.1f}% "
                             f"{residuals['r'][0] * 100:6.1f}% {residuals['r'][1] * 100:6.1f}% "
                             f"{residuals['c_sum']:7.3f} {residuals['r_sum']:7.3f} "
                             f"{residuals['stock_c_sum']:7.3f} {residuals['stock_r_sum']:7.3f}")
        for label, entry in result["classes"].items():
            if "extracted" in entry:
                lines.append(f"{label}: {len(entry['nets'])} nets, too few to fit; extracted against the estimate "
                             f"(R over the rule's width ratio) and the default width")
                for index, net in enumerate(entry["nets"]):
                    extracted_r, extracted_c = entry["extracted"][index]
                    estimate_r, estimate_c = entry["estimate"][index]
                    lines.append(f"  {net}: {entry['lengths'][index].sum():.0f} um, R {extracted_r:.1f} ohm extracted, "
                                 f"{estimate_r:.1f} estimated, {entry['default_width_r'][index]:.1f} at default width; "
                                 f"C {extracted_c * 1e3:.1f} fF extracted, {estimate_c * 1e3:.1f} estimated")
        averages = result["averages"]
        lines.append(f"placement pair: signal {averages['signal'][0] * 1e3:.4f} ohm/um {averages['signal'][1] * 1e3:.4f} "
                     f"fF/um, clock {averages['clock'][0] * 1e3:.4f} ohm/um {averages['clock'][1] * 1e3:.4f} fF/um; "
                     f"vias are {averages['via_share'] * 100:.0f}% of signal net resistance")
        lines.append("cut resistances fitted with the wires on signal nets (ohm): " + ", ".join(
            f"{cut} {value:.2f} (set {CUT_OHMS[cut]})" for cut, value in result["via_check"].items()))
    with open(args.summary, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"fit: ERROR: {error}")
