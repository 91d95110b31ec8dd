#!/usr/bin/env python3
"""Checks the hand-off folder against the routed DEF, the final netlist and the constraints."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lane_pins  # noqa: E402

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CLOCKS = ["core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "apb_clk"]
MODES = ["func", "shift"]
STREAM = re.compile(r"^m_axis_(tdata\[\d+\]|tvalid|tlast)$")
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
POWER = {"VDD": "POWER", "VSS": "GROUND"}
EXCEPTIONS = re.compile(r"^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|"
                        r"set_disable_timing|set_clock_groups|set_sense)\b")
# sky130 GDS layers of the metals: pin and drawing datatypes, labels on datatype 5
GDS_METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


def read_def(path):
    units = None
    die = None
    ports = set()
    srams = []
    section = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif re.match(r"^(COMPONENTS|PINS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                if section == "PINS":
                    break
                section = None
            elif section == "PINS" and line.lstrip().startswith("- "):
                ports.add(line.split()[1])
            elif section == "COMPONENTS" and f" {SRAM} " in line:
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                srams.append((line.split()[1], int(place.group(1)) / units, int(place.group(2)) / units))
    if units is None or die is None or not ports:
        sys.exit(f"check_handoff: no UNITS, DIEAREA or PINS read from {path}")
    return units, [value / units for value in die], ports, srams


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    layer = None
    block = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": None, "layers": set()}
                pins[words[1]] = pin
                block = "pin"
            elif words[0] == "USE" and block == "pin":
                pin["use"] = words[1]
            elif words[0] == "OBS":
                block = "obs"
            elif words[0] == "END" and len(words) == 2 and block == "pin":
                block = None
            elif words[0] == "END" and len(words) == 1 and block == "obs":
                block = None
            elif words[0] == "LAYER" and block in ("pin", "obs"):
                layer = words[1]
                if block == "pin":
                    pin["layers"].add(layer)
            elif words[0] == "RECT" and block == "obs":
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return size, pins, obstructions


def sram_size(path):
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    sys.exit(f"check_handoff: no SIZE in {path}")


def covered(box, rects, steps=12):
    x1, y1, x2, y2 = box
    near = [rect for rect in rects if rect[0] < x2 and rect[2] > x1 and rect[1] < y2 and rect[3] > y1]
    for i in range(steps + 1):
        for j in range(steps + 1):
            x = x1 + (x2 - x1) * i / steps
            y = y1 + (y2 - y1) * j / steps
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in near):
                return False
    return True


# Late clock-to-output of each output at the smallest slew and load
def liberty_pins(path):
    pins = set()
    clock_to_output = {}
    with open(path) as lib:
        text = lib.read()
    library = re.search(r"^library\s*\(\s*\"?([^\s\")]+)", text, re.M)
    cells = re.findall(r"\bcell\s*\(\s*\"?([^\s\")]+)", text)
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        pins.add(match.group(1))
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        for group in re.split(r"\n      timing\(\) \{", body)[1:]:
            if "sdf_cond" in group or 'timing_type : rising_edge' not in group:
                continue
            related = re.search(r'related_pin : "(\w+)"', group).group(1)
            values = [float(re.search(rf"{kind}\([^)]*\) \{{\s*values\(\"([0-9.eE+-]+)", group).group(1))
                      for kind in ("cell_rise", "cell_fall")]
            clock_to_output[name] = (related, max(values))
    return library.group(1) if library else None, cells, pins, clock_to_output


def netlist_ports(path, top):
    ports = {}
    srams = 0
    with open(path) as netlist:
        inside = False
        for line in netlist:
            if re.match(rf"^\s*module\s+{top}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", line)
            if match:
                for name in match.group(3).split(","):
                    ports[name.strip().lstrip("\\")] = (match.group(1), match.group(2) or "")
            elif re.match(rf"^\s*{SRAM}\s", line):
                srams += 1
    return ports, srams


def blackbox_ports(path):
    ports = {}
    with open(path) as view:
        lines = view.readlines()
    if not lines or not lines[0].startswith("// Generated by"):
        fault(f"{path}: the first line does not say that it is generated")
    for line in lines:
        match = re.match(r"^\s*(input|output|inout)\s+wire\s+(\[\d+:\d+\])?\s*(\w+)\s*,?\s*(//\s*(.*\S))?\s*$", line)
        if match:
            ports[match.group(3)] = (match.group(1), match.group(2) or "")
            if not match.group(5) or not re.search(r"clock |_clk|asynchronous", match.group(5)):
                fault(f"{path}: {match.group(3)} has no clock")
    return ports


# Port names with each bus widened to its bits, as the DEF lists them
def bits(ports):
    names = set()
    for name, (_, width) in ports.items():
        if width:
            msb, lsb = (int(value) for value in width[1:-1].split(":"))
            names.update(f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
        else:
            names.add(name)
    return names


def check_gds(path, die, ports, srams):
    try:
        import klayout.db as kdb
    except ImportError:
        fault(f"{path}: the klayout module is not installed, so the GDS is unchecked")
        return
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != ["aisrx"]:
        fault(f"{path}: top cells {[cell.name for cell in tops]}, expected aisrx alone")
        return
    top = tops[0]
    box = top.dbbox()
    outline = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
    if outline != tuple(round(value, 3) for value in die):
        fault(f"{path}: extent {outline} against the die {tuple(die)}")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == SRAM)
    if placed != srams:
        fault(f"{path}: {placed} SRAM instances, the DEF has {srams}")

    # Every port labelled, on a pin shape and on metal of its layer
    labelled = set()
    for metal, number in GDS_METALS.items():
        label_layer = layout.find_layer(number, 5)
        if label_layer is None:
            continue
        pin_layer = layout.find_layer(number, 16)
        drawn_layer = layout.find_layer(number, 20)
        for shape in top.shapes(label_layer).each(kdb.Shapes.STexts):
            name = shape.text_string
            labelled.add(name)
            spot = kdb.Box(shape.text_pos.x - 1, shape.text_pos.y - 1, shape.text_pos.x + 1, shape.text_pos.y + 1)
            for kind, layer in (("pin", pin_layer), ("drawing", drawn_layer)):
                if layer is None or not any(True for _ in top.shapes(layer).each_touching(spot)):
                    fault(f"{path}: label {name} on {metal} has no {kind} shape under it")
    for port in sorted(ports - labelled):
        fault(f"{path}: no label for port {port}")
    for name in sorted(labelled - ports):
        fault(f"{path}: label {name} is no port of the DEF")
    print(f"gds: top cell aisrx, {outline[2]} x {outline[3]} um, {placed} SRAMs, {len(labelled)} port labels")


def spef_summary(path):
    design = None
    nets = 0
    total = 0.0
    with open(path, "rb") as spef:
        for line in spef:
            if line.startswith(b"*D_NET"):
                nets += 1
                total += float(line.split()[2])
            elif line.startswith(b"*DESIGN ") and design is None:
                design = line.split()[1].decode().strip('"')
    return design, nets, total


def check_sdc(path, constraint_comments, netlist_text):
    with open(path) as sdc:
        lines = sdc.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by"):
        fault(f"{path}: the first line does not say that it is generated")
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        if re.search(r"(^|[;\[{]\s*)source\s", code):
            fault(f"{path}:{number}: sources another file: {line.strip()}")
        if re.search(r"/opt/|/work/|/home/|\.\./", code):
            fault(f"{path}:{number}: names a path outside the folder: {line.strip()}")
        if re.search(r"::env\(|\$env\(", code):
            fault(f"{path}:{number}: reads the environment: {line.strip()}")
        if "at_mean_arrival" in code or "mean_clock_arrival" in code:
            fault(f"{path}:{number}: calls the sign-off helper: {line.strip()}")

    # Each exception has its reason right above it, as the constraints give it
    exceptions = 0
    for number, line in enumerate(lines, 1):
        if not EXCEPTIONS.match(line):
            continue
        exceptions += 1
        above = lines[number - 2].strip() if number > 1 else ""
        if not above.startswith("#"):
            fault(f"{path}:{number}: no reason above {line.strip()}")
        elif above not in constraint_comments:
            fault(f"{path}:{number}: the reason '{above}' is not one of the constraints")
    if not exceptions:
        fault(f"{path}: no exception found")

    # Reference registers of the mean clock arrival, each in the final netlist
    table = re.search(r"^set mean_arrival_pins \{\n(.*?)\n\}", "\n".join(lines), re.M | re.S)
    if not table:
        fault(f"{path}: no table of reference registers (mean_arrival_pins)")
        return exceptions, {}
    references = dict(re.findall(r"^\s*(\S+)\s+\{([^}]+)\}", table.group(1), re.M))
    for clock in CLOCKS:
        if clock not in references:
            fault(f"{path}: no reference register for {clock}")
            continue
        instance, _, pin = references[clock].rpartition("/")
        if f"\\{instance} " not in netlist_text and f" {instance} (" not in netlist_text:
            fault(f"{path}: the reference register {instance} of {clock} is not in the final netlist")
        elif pin != "CLK":
            fault(f"{path}: the reference of {clock} is pin {pin}, not a register clock pin")
    return exceptions, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--corners", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
    parser.add_argument("--constraints", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                             "..", "constraints"))
    parser.add_argument("handoff")
    args = parser.parse_args()
    folder = args.handoff

    # Inventory
    expected = ["aisrx.gds", "aisrx.lef", "aisrx.v", "aisrx_blackbox.v", "lane_pins.csv"]
    expected += [f"aisrx_{mode}.sdc" for mode in MODES]
    expected += [f"aisrx_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    present = set(os.listdir(folder)) if os.path.isdir(folder) else set()
    missing = [name for name in expected if name not in present or not os.path.getsize(os.path.join(folder, name))]
    for name in missing:
        fault(f"{name}: missing or empty in {folder}")
    for name in sorted(present - set(expected) - {"work", "notes"}):
        fault(f"{name}: not a hand-off file")
    print(f"folder: {len(expected) - len(missing)} of {len(expected)} files in {folder}")
    if missing:
        print(f"handoff check: {len(faults)} faults")
        sys.exit(1)
    path = {name: os.path.join(folder, name) for name in expected}

    _, die, ports, srams = read_def(args.def_file)
    signal_ports = {port for port in ports if port not in POWER}

    # GDS
    check_gds(path["aisrx.gds"], die, ports, len(srams))

    # Abstract
    size, lef_pins, obstructions = read_lef(path["aisrx.lef"])
    die_size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    print(f"lef: size {size[0]} x {size[1]} um, {len(lef_pins)} pins, obstructions on {' '.join(sorted(obstructions))}")
    if size != die_size:
        fault(f"lef: size {size} against the die {die_size}")
    for port in sorted(ports - set(lef_pins)):
        fault(f"lef: no pin {port}")
    for pin in sorted(set(lef_pins) - ports):
        fault(f"lef: pin {pin} is no port of the DEF")
    for name, pin in sorted(lef_pins.items()):
        if name in POWER:
            if pin["use"] != POWER[name] or pin["layers"] != {"met5"}:
                fault(f"lef: {name} is USE {pin['use']} on {' '.join(sorted(pin['layers']))}, "
                      f"expected {POWER[name]} on met5")
        elif pin["use"] != "SIGNAL" or not pin["layers"] or not pin["layers"] <= SIGNAL_LAYERS:
            fault(f"lef: {name} is USE {pin['use']} on {' '.join(sorted(pin['layers'])) or 'no layer'}, "
                  f"expected a signal on met1 to met4")
    width, height = sram_size(args.sram_lef)
    if len(srams) != 14:
        fault(f"def: {len(srams)} SRAMs, expected 14")
    inset = 1.0
    for name, x, y in srams:
        box = (x + inset, y + inset, x + width - inset, y + height - inset)
        for layer in sorted(SIGNAL_LAYERS):
            if not covered(box, obstructions.get(layer, [])):
                fault(f"lef: SRAM {name} at ({x}, {y}) is not covered by obstructions on {layer}")
    print(f"lef: signal pins on met1 to met4, VDD and VSS on met5, "
          f"{len(srams)} SRAM outlines covered by obstructions on met1 to met4")

    # Netlist and black box
    expected_ports, netlist_srams = netlist_ports(path["aisrx.v"], "aisrx")
    if not expected_ports:
        fault(f"{path['aisrx.v']}: no ports of aisrx read")
    if bits(expected_ports) != signal_ports:
        fault(f"netlist: ports differ from the DEF's signal ports in "
              f"{' '.join(sorted(bits(expected_ports) ^ signal_ports)[:8])}")
    if netlist_srams != len(srams):
        fault(f"netlist: {netlist_srams} SRAM instances, the DEF has {len(srams)}")
    print(f"netlist: {len(expected_ports)} ports ({len(bits(expected_ports))} bits), {netlist_srams} SRAMs")
    found = blackbox_ports(path["aisrx_blackbox.v"])
    print(f"blackbox: {len(found)} ports, the final netlist has {len(expected_ports)}")
    for name in sorted(set(expected_ports) | set(found)):
        if expected_ports.get(name) != found.get(name):
            fault(f"blackbox: {name} is {found.get(name)} in the view and {expected_ports.get(name)} in the netlist")

    # Timing views, each from a session with its own corner's cell library alone
    stream = {}
    for role, corner in zip(("slow", "typical", "fast"), args.corners):
        lib = path[f"aisrx_{corner}.lib"]
        library, cells, pins, clock_to_output = liberty_pins(lib)
        if library != f"aisrx_{corner}" or cells != ["aisrx"]:
            fault(f"{lib}: library {library} with cells {cells}, expected aisrx_{corner} with aisrx")
        missing_pins = {port for port in signal_ports if port not in pins and port.split("[")[0] not in pins}
        for port in sorted(missing_pins):
            fault(f"{lib}: no pin {port}")
        log = os.path.join(folder, "work", f"{corner}.log")
        if os.path.exists(log):
            with open(log) as session:
                cell_libs = re.findall(r"^read \S*/(sky130_fd_sc_hd__\S+)\.lib", session.read(), re.M)
            if cell_libs != [f"sky130_fd_sc_hd__{corner}"]:
                fault(f"{log}: the session read the cell libraries {cell_libs}, not {corner}'s alone")
        else:
            fault(f"{log}: no log of the session that wrote the {corner} view")
        outputs = {name: value for name, value in clock_to_output.items() if STREAM.match(name)}
        if len(outputs) != 34 or any(related != "core_clk" for related, _ in outputs.values()):
            fault(f"{lib}: {len(outputs)} stream outputs with a clock-to-output arc from core_clk, expected 34")
            continue
        stream[role] = (min(value for _, value in outputs.values()), max(value for _, value in outputs.values()))
        print(f"{role}: stream clock-to-output {stream[role][0]:.3f} to {stream[role][1]:.3f} ns "
              f"(smallest slew and load) in {lib}")
    if len(stream) == 3:
        slow, typical, fast = (stream[role][1] for role in ("slow", "typical", "fast"))
        # The fault that this guards against gives every corner the slow figure
        if not slow > 1.2 * typical > 1.2 * 1.2 * fast:
            fault(f"liberty: stream clock-to-output {slow:.3f}, {typical:.3f} and {fast:.3f} ns are not apart by corner")

    # Parasitics: one design, the same nets at every corner, capacitance falling from slow to fast
    summaries = {}
    for corner in args.corners:
        spef = path[f"aisrx_{corner}.spef"]
        design, nets, total = spef_summary(spef)
        summaries[corner] = (nets, total)
        print(f"spef {corner}: {nets} nets, {total:.1f} pF in all")
        if design != "aisrx" or nets < 1000:
            fault(f"{spef}: design {design} with {nets} nets")
    counts = {nets for nets, _ in summaries.values()}
    if len(counts) != 1:
        fault(f"spef: net counts {sorted(counts)} differ by corner")
    slow, typical, fast = (summaries[corner][1] for corner in args.corners)
    if not slow > typical > fast:
        fault(f"spef: total capacitance {slow:.1f}, {typical:.1f} and {fast:.1f} pF does not fall from slow to fast")

    # Constraints by mode
    comments = set()
    for name in sorted(os.listdir(args.constraints)):
        if name.endswith(".sdc"):
            with open(os.path.join(args.constraints, name)) as source:
                comments.update(line.strip() for line in source if line.strip().startswith("#"))
    with open(path["aisrx.v"]) as netlist:
        netlist_text = netlist.read()
    references = {}
    for mode in MODES:
        count, references[mode] = check_sdc(path[f"aisrx_{mode}.sdc"], comments, netlist_text)
        print(f"sdc {mode}: {count} exception lines, each with its reason, "
              f"{len(references[mode])} reference registers, nothing sourced")

    # Lane pin order
    rows = lane_pins.lane_rows(args.def_file)
    with open(path["lane_pins.csv"], newline="") as table:
        listed = [tuple(row) for row in csv.reader(table)]
    if listed[:1] != [("pin", "edge", "layer", "x", "y")] or listed[1:] != rows:
        fault("lane_pins.csv: not the lane pins of the DEF")
    for text in lane_pins.order_faults(listed[1:]):
        fault(f"lane_pins.csv: {text}")
    print(f"lane pins: {len(listed) - 1} rows, as routed")

    if faults:
        print(f"handoff check: {len(faults)} faults")
        sys.exit(1)
    print("handoff check: PASS")


if __name__ == "__main__":
    main()
