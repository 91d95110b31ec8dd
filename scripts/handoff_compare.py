#!/usr/bin/env python3
"""Differences between two hand-off folders of aisrx, view by view, for the integration notes.

usage: handoff_compare.py OLD NEW
"""

import argparse
import csv
import difflib
import math
import os
import re
import sys
from collections import Counter, defaultdict

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
LANE_HEADER = ["pin", "edge", "layer", "x", "y"]
CAPACITANCE_LIMIT = 0.01
SDC_LINES = 10
LIST_LINES = 20
PIN_SHAPES = 4


class ReadError(Exception):
    pass


def view_path(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    return path


def number_text(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def limited(lines, limit=LIST_LINES):
    if len(lines) <= limit:
        return lines
    return lines[:limit] + [f"... and {len(lines) - limit} more"]


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def unit_name(text):
    return text[1:] if text.startswith("1") else text


# LEF

LEF_BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "SITE"}
GEOMETRY = {"RECT", "POLYGON", "PATH", "VIA", "WIDTH", "CLASS"}
MODEL_ANTENNA = {"ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


def lef_statements(path):
    words = []
    start = None
    with open(path) as lef:
        for line_number, line in enumerate(lef, 1):
            line_words = line.split("#", 1)[0].split()
            if not line_words:
                continue
            if not words and line_words[0] in LEF_BLOCKS and not line_words[-1].endswith(";"):
                yield line_number, line_words
                continue
            if not words:
                start = line_number
            words += line_words
            if words[-1].endswith(";"):
                words[-1] = words[-1][:-1]
                if not words[-1]:
                    words.pop()
                if not words:
                    raise ReadError(f"{path} line {line_number}: empty statement")
                yield start, words
                words = []
    if words:
        raise ReadError(f"{path} line {start}: statement without its semicolon")


def coordinate(path, line_number, text):
    try:
        return round(float(text), 6)
    except ValueError:
        raise ReadError(f"{path} line {line_number}: {text!r} is not a number") from None


def lef_shape(path, line_number, words):
    if words[0] != "RECT":
        return tuple(coordinate(path, line_number, word) if re.fullmatch(r"-?[\d.]+", word) else word
                     for word in words)
    mask = words[1:3] if len(words) > 2 and words[1] == "MASK" else []
    corners = words[1 + len(mask):]
    if len(corners) != 4:
        raise ReadError(f"{path} line {line_number}: RECT with {len(corners)} coordinates")
    x1, y1, x2, y2 = (coordinate(path, line_number, word) for word in corners)
    return ("RECT", *mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_lef(path):
    lef = {"header": [], "macros": [], "size": None, "origin": None, "macro_other": [], "pins": {},
           "obstructions": defaultdict(list)}
    context = []
    ended = False
    pin = port = None
    layer = None
    model = "OXIDE1"
    for line_number, words in lef_statements(path):
        keyword = words[0]
        block = context[-1][0] if context else "top"

        if keyword == "END":
            if not context and words[1:] == ["LIBRARY"]:
                ended = True
                break
            if not context or words[1:] != list(context[-1][1:]):
                closes = f"{block} {' '.join(context[-1][1:])}" if context else "nothing"
                raise ReadError(f"{path} line {line_number}: {' '.join(words)} closes {closes}")
            if block == "port":
                pin["ports"].append(tuple(sorted(port, key=repr)))
            context.pop()
            continue

        if block == "top":
            if keyword == "MACRO":
                lef["macros"].append(words[1])
                context.append(("macro", words[1]))
            elif keyword == "UNITS":
                context.append(("units", "UNITS"))
            elif keyword == "PROPERTYDEFINITIONS":
                context.append(("properties", "PROPERTYDEFINITIONS"))
            elif keyword == "SITE":
                context.append(("site", words[1]))
            else:
                lef["header"].append(" ".join(words))
        elif block in ("units", "properties", "site"):
            lef["header"].append(" ".join(words))
        elif block == "macro":
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ReadError(f"{path} line {line_number}: {' '.join(words)}")
                lef["size"] = (coordinate(path, line_number, words[1]), coordinate(path, line_number, words[3]))
            elif keyword == "ORIGIN":
                if len(words) != 3:
                    raise ReadError(f"{path} line {line_number}: {' '.join(words)}")
                lef["origin"] = (coordinate(path, line_number, words[1]), coordinate(path, line_number, words[2]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "antenna": defaultdict(list), "ports": [], "other": []}
                if words[1] in lef["pins"]:
                    raise ReadError(f"{path} line {line_number}: PIN {words[1]} twice")
                lef["pins"][words[1]] = pin
                model = "OXIDE1"
                context.append(("pin", words[1]))
            elif keyword == "OBS":
                layer = None
                context.append(("obs",))
            else:
                lef["macro_other"].append(" ".join(words))
        elif block == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = " ".join(words[1:])
            elif keyword == "USE":
                pin["use"] = " ".join(words[1:])
            elif keyword == "ANTENNAMODEL":
                model = words[1]
            elif keyword.startswith("ANTENNA"):
                if len(words) not in (2, 4) or (len(words) == 4 and words[2] != "LAYER"):
                    raise ReadError(f"{path} line {line_number}: {' '.join(words)}")
                coordinate(path, line_number, words[1])
                where = words[3] if len(words) == 4 else "-"
                key = (keyword, where, model if keyword in MODEL_ANTENNA else "")
                pin["antenna"][key].append(words[1])
            elif keyword == "PORT":
                port = []
                layer = None
                context.append(("port",))
            else:
                pin["other"].append(" ".join(words))
        elif block in ("port", "obs"):
            if keyword == "LAYER":
                layer = " ".join(words[1:])
            elif keyword in GEOMETRY:
                if layer is None and keyword not in ("VIA", "CLASS"):
                    raise ReadError(f"{path} line {line_number}: {keyword} before any LAYER")
                shape = (layer, lef_shape(path, line_number, words))
                if block == "port":
                    port.append(shape)
                else:
                    lef["obstructions"][layer].append(shape[1])
            else:
                raise ReadError(f"{path} line {line_number}: {keyword} is not read inside {block.upper()}")
    if context or not ended:
        inside = " ".join(context[-1]) if context else "the library"
        raise ReadError(f"{path}: ends inside {inside}, without END LIBRARY")
    if len(lef["macros"]) != 1 or lef["size"] is None or not lef["pins"]:
        raise ReadError(f"{path}: {len(lef['macros'])} macros, SIZE {lef['size']}, {len(lef['pins'])} pins")
    return lef


def shape_text(layer, shape):
    return f"{layer or '-'} " + " ".join(number_text(word) if isinstance(word, float) else word for word in shape)


def compare_lef(old, new):
    lines = []
    changes = []

    # Outline
    size_text = "{} BY {}"
    if old["macros"] != new["macros"]:
        lines.append(f"macro {old['macros'][0]} -> {new['macros'][0]}")
        changes.append("macro name changed")
    if old["size"] != new["size"]:
        lines.append(f"SIZE {size_text.format(*map(number_text, old['size']))} -> "
                     f"{size_text.format(*map(number_text, new['size']))}")
        changes.append("SIZE changed")
    else:
        lines.append(f"SIZE {size_text.format(*map(number_text, old['size']))}")
    # A LEF without ORIGIN has its origin at 0 0
    origins = [side["origin"] or (0.0, 0.0) for side in (old, new)]
    unwritten = [label for label, side in (("OLD", old), ("NEW", new)) if side["origin"] is None]
    note = f" (not written in {' or '.join(unwritten)}, so 0 0)" if unwritten else ""
    if origins[0] != origins[1]:
        lines.append(f"ORIGIN {' '.join(map(number_text, origins[0]))} -> {' '.join(map(number_text, origins[1]))}"
                     f"{note}")
        changes.append("ORIGIN changed")
    else:
        lines.append(f"ORIGIN {' '.join(map(number_text, origins[0]))}{note}")
    for label, key in (("header statement", "header"), ("macro statement", "macro_other")):
        removed = Counter(old[key]) - Counter(new[key])
        added = Counter(new[key]) - Counter(old[key])
        for text in sorted(removed.elements()):
            lines.append(f"{label} only in OLD: {text}")
        for text in sorted(added.elements()):
            lines.append(f"{label} only in NEW: {text}")
        if removed or added:
            changes.append(f"{label}s differ")

    # Pins
    old_pins, new_pins = old["pins"], new["pins"]
    only_old = sorted(set(old_pins) - set(new_pins))
    only_new = sorted(set(new_pins) - set(old_pins))
    common = sorted(set(old_pins) & set(new_pins))
    lines.append(f"pins: {len(old_pins)} in OLD, {len(new_pins)} in NEW, {len(common)} in both")
    lines += limited([f"pin only in OLD: {name}" for name in only_old])
    lines += limited([f"pin only in NEW: {name}" for name in only_new])
    if only_old or only_new:
        changes.append(f"{counted(len(only_old), 'pin')} only in OLD, {len(only_new)} only in NEW")
    kind_lines = []
    shape_lines = []
    shape_pins = 0
    antenna_lines = []
    other_lines = []
    for name in common:
        before, after = old_pins[name], new_pins[name]
        for field in ("direction", "use"):
            if before[field] != after[field]:
                kind_lines.append(f"{name}: {field.upper()} {before[field]} -> {after[field]}")
        if sorted(before["ports"], key=repr) != sorted(after["ports"], key=repr):
            shape_pins += 1
            old_shapes = Counter(shape for port in before["ports"] for shape in port)
            new_shapes = Counter(shape for port in after["ports"] for shape in port)
            moved = [f"- {shape_text(*shape)}" for shape in sorted((old_shapes - new_shapes).elements(), key=repr)]
            moved += [f"+ {shape_text(*shape)}" for shape in sorted((new_shapes - old_shapes).elements(), key=repr)]
            regrouped = "" if moved else ", same shapes in other PORT groups"
            shape_lines.append(f"{name}: {len(before['ports'])} -> {len(after['ports'])} PORTs{regrouped}")
            shape_lines += ["  " + text for text in limited(moved, PIN_SHAPES)]
        for key in sorted(set(before["antenna"]) | set(after["antenna"])):
            old_values = before["antenna"].get(key, [])
            new_values = after["antenna"].get(key, [])
            if [float(value) for value in old_values] != [float(value) for value in new_values]:
                keyword, where, model = key
                label = f"{keyword} LAYER {where}" + (f" ({model})" if model else "")
                antenna_lines.append(f"{name} {label}: {' '.join(old_values) or 'none'} -> "
                                     f"{' '.join(new_values) or 'none'}")
        if Counter(before["other"]) != Counter(after["other"]):
            other_lines.append(f"{name}: {'; '.join(before['other']) or 'none'} -> "
                               f"{'; '.join(after['other']) or 'none'}")
    lines += limited(kind_lines)
    lines += limited(shape_lines, LIST_LINES * 3)
    lines += limited(other_lines)
    if kind_lines:
        changes.append(f"{counted(len(kind_lines), 'DIRECTION or USE change')}")
    if shape_pins:
        changes.append(f"{counted(shape_pins, 'pin')} with other PORT shapes")
    if other_lines:
        changes.append(f"{counted(len(other_lines), 'pin')} with other pin statements")
    counts = [sum(len(values) for pin in pins.values() for values in pin["antenna"].values())
              for pins in (old_pins, new_pins)]
    lines.append(f"antenna statements: {counts[0]} in OLD, {counts[1]} in NEW, "
                 f"{len(antenna_lines)} changed on pins in both")
    lines += limited(antenna_lines)
    if antenna_lines:
        changes.append(f"{counted(len(antenna_lines), 'antenna value')} changed")

    # Obstructions
    layers = sorted(set(old["obstructions"]) | set(new["obstructions"]))
    lines.append("OBS shapes by layer (OLD, NEW, identical):")
    differing = []
    for layer in layers:
        old_shapes = old["obstructions"].get(layer, [])
        new_shapes = new["obstructions"].get(layer, [])
        same = Counter(old_shapes) == Counter(new_shapes)
        lines.append(f"  {layer:8} {len(old_shapes):8} {len(new_shapes):8}  {'yes' if same else 'no'}")
        if not same:
            differing.append(layer)
    if differing:
        changes.append(f"OBS differs on {' '.join(differing)}")
    return lines, changes


# Lane pin order

def read_lane_pins(path):
    rows = []
    with open(path, newline="") as table:
        for line_number, row in enumerate(csv.reader(table), 1):
            if line_number == 1:
                if row != LANE_HEADER:
                    raise ReadError(f"{path} line 1: header {','.join(row)}, not {','.join(LANE_HEADER)}")
                continue
            if len(row) != 5:
                raise ReadError(f"{path} line {line_number}: {len(row)} fields")
            pin, edge, layer, x, y = row
            rows.append(((pin, edge, layer, coordinate(path, line_number, x), coordinate(path, line_number, y)),
                         ",".join(row)))
    if not rows:
        raise ReadError(f"{path}: no rows")
    return rows


def compare_lane_pins(old, new):
    lines = [f"rows: {len(old)} in OLD, {len(new)} in NEW"]
    differing = []
    for position in range(max(len(old), len(new))):
        before = old[position] if position < len(old) else None
        after = new[position] if position < len(new) else None
        if before and after and before[0] == after[0]:
            continue
        differing.append(f"row {position + 1}: {before[1] if before else 'none'} -> {after[1] if after else 'none'}")
    lines += limited(differing)
    changes = [f"{len(differing)} of {max(len(old), len(new))} rows differ"] if differing else []
    return lines, changes


# Constraints and blackbox

def read_text(path, drop_comments):
    kept = []
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            text = line.rstrip("\n").rstrip()
            if drop_comments and (not text.strip() or text.lstrip().startswith("#")):
                continue
            kept.append((line_number, text.strip() if drop_comments else text))
    return kept


def line_changes(old, new):
    matcher = difflib.SequenceMatcher(None, [text for _, text in old], [text for _, text in new], autojunk=False)
    changed = []
    for operation, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if operation == "equal":
            continue
        changed += [f"- OLD {number}: {text}" for number, text in old[old_start:old_end]]
        changed += [f"+ NEW {number}: {text}" for number, text in new[new_start:new_end]]
    return changed


def compare_sdc(old, new):
    lines = []
    changes = []
    for mode in MODES:
        changed = line_changes(old[mode], new[mode])
        removed = sum(1 for text in changed if text.startswith("-"))
        lines.append(f"{mode}: {len(old[mode])} lines in OLD, {len(new[mode])} in NEW, "
                     f"{removed} only in OLD, {len(changed) - removed} only in NEW")
        lines += ["  " + text for text in limited(changed, SDC_LINES)]
        if changed:
            changes.append(f"{mode} {removed} OLD and {len(changed) - removed} NEW lines differ")
    return lines, changes


def compare_blackbox(old, new):
    changed = line_changes(old, new)
    removed = sum(1 for text in changed if text.startswith("-"))
    lines = [f"{len(old)} lines in OLD, {len(new)} in NEW"] + changed
    return lines, ([f"{removed} OLD and {len(changed) - removed} NEW lines differ"] if changed else [])


# Liberty

LIBERTY_TOKEN = re.compile(r"""
      (?P<space>\s+|\\\r?\n)
    | (?P<comment>/\*.*?\*/)
    | (?P<string>"(?:[^"\\]|\\.)*")
    | (?P<word>[^\s(){}:;,"\\]+)
    | (?P<mark>[(){}:;,])
    | (?P<other>.)
""", re.X | re.S)
NUMBER = r"\s*-?(?:\d+(?:\.\d*)?|\.\d+)(?:[eE][-+]?\d+)?\s*"
NUMBER_LIST = re.compile(rf"{NUMBER}(?:,{NUMBER})*")


class Group:
    __slots__ = ("kind", "args", "attributes", "groups", "position")

    def __init__(self, kind, args, position):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []
        self.position = position

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default


class LibertyReader:
    def __init__(self, path):
        self.path = path
        with open(path) as lib:
            self.text = lib.read()
        self.matches = LIBERTY_TOKEN.finditer(self.text)
        self.advance()

    def fail(self, message, position=None):
        line_number = self.text.count("\n", 0, self.position if position is None else position) + 1
        raise ReadError(f"{self.path} line {line_number}: {message}")

    def advance(self):
        for match in self.matches:
            kind = match.lastgroup
            if kind == "space" or kind == "comment":
                continue
            self.kind, self.token, self.position = kind, match.group(), match.start()
            if kind == "other":
                self.fail(f"unexpected {self.token!r}")
            return
        self.kind, self.token, self.position = None, None, len(self.text)

    def expect(self, mark):
        if self.token != mark or self.kind != "mark":
            self.fail(f"{mark!r} expected, found {self.token!r}")
        self.advance()

    def value(self):
        if self.kind == "string":
            text = self.token[1:-1]
        elif self.kind == "word":
            text = self.token
        else:
            self.fail(f"a value expected, found {self.token!r}")
        self.advance()
        return text

    def read(self):
        top = Group("file", [], 0)
        stack = [top]
        while True:
            if self.kind is None:
                if len(stack) > 1:
                    self.fail(f"{stack[-1].kind} group not closed")
                return top
            if self.kind == "mark" and self.token == "}":
                if len(stack) == 1:
                    self.fail("'}' without its group")
                stack.pop()
                self.advance()
                continue
            if self.kind != "word":
                self.fail(f"a statement expected, found {self.token!r}")
            name, position = self.token, self.position
            self.advance()
            if self.token == ":" and self.kind == "mark":
                self.advance()
                words = [self.value()]
                while self.kind in ("word", "string"):
                    words.append(self.value())
                self.expect(";")
                stack[-1].attributes.setdefault(name, []).append(" ".join(words))
            elif self.token == "(" and self.kind == "mark":
                self.advance()
                args = []
                while not (self.kind == "mark" and self.token == ")"):
                    if args:
                        self.expect(",")
                    args.append(self.value())
                self.advance()
                if self.token == "{" and self.kind == "mark":
                    self.advance()
                    group = Group(name, args, position)
                    stack[-1].groups.append(group)
                    stack.append(group)
                else:
                    self.expect(";")
                    stack[-1].attributes.setdefault(name, []).append(args)
            else:
                self.fail(f"':' or '(' expected after {name}, found {self.token!r}")


def read_liberty(path):
    reader = LibertyReader(path)
    top = reader.read()
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ReadError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ReadError(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]
    try:
        area = float(cell.attribute("area"))
    except (TypeError, ValueError):
        raise ReadError(f"{path}: cell {cell.args} has no area") from None
    templates = {group.args[0]: tuple(tuple(group.attribute(f"index_{axis}", [])) for axis in (1, 2, 3))
                 for group in library.groups if group.kind == "lu_table_template"}
    view = {"library": library.args[0], "cell": cell.args[0], "area": area, "pins": {}, "arcs": {},
            "time_unit": library.attribute("time_unit", "?"),
            "capacitance_unit": "".join(library.attribute("capacitive_load_unit", ["?"]))}

    # Pins, buses and their timing groups
    def visit(group, bus):
        for child in group.groups:
            if child.kind not in ("pin", "bus", "bundle", "pg_pin"):
                continue
            if len(child.args) != 1:
                reader.fail(f"{child.kind} with {len(child.args)} names", child.position)
            name = child.args[0]
            if bus and child.kind == "pin" and "[" not in name:
                name = f"{bus}[{name}]"
            if name in view["pins"]:
                reader.fail(f"{child.kind} {name} twice", child.position)
            capacitance = child.attribute("capacitance")
            try:
                capacitance = None if capacitance is None else float(capacitance)
            except ValueError:
                reader.fail(f"capacitance {capacitance!r} of {name}", child.position)
            direction = child.attribute("pg_type") if child.kind == "pg_pin" else child.attribute("direction")
            view["pins"][name] = (child.kind, direction, capacitance)
            for timing in child.groups:
                if timing.kind == "timing":
                    add_arc(name, timing)
            if child.kind in ("bus", "bundle"):
                visit(child, name)

    # The sdf_cond belongs to the key because these views give each clock-to-output arc two groups
    # that differ in it alone, an early and a late one.
    def add_arc(pin, timing):
        key = (pin, timing.attribute("related_pin", "-"), timing.attribute("timing_type", "combinational"),
               timing.attribute("timing_sense", "-"), timing.attribute("sdf_cond", "-"))
        if key in view["arcs"]:
            reader.fail(f"two timing groups of {describe_arc(key)}", timing.position)
        tables = {}
        for table in timing.groups:
            values = table.attribute("values")
            if values is None or not all(NUMBER_LIST.fullmatch(text) for text in values):
                reader.fail(f"{table.kind} without a table of numbers", table.position)
            template = table.args[0] if table.args else "scalar"
            if template != "scalar" and template not in templates:
                reader.fail(f"{table.kind} uses the undefined template {template}", table.position)
            index = templates.get(template, ((),) * 3)
            index = tuple(tuple(table.attribute(f"index_{axis}", index[axis - 1])) for axis in (1, 2, 3))
            tables[table.kind] = (index, values)
        view["arcs"][key] = tables

    visit(cell, None)
    return view


def describe_arc(key):
    pin, related, timing_type, sense, condition = key
    text = f"{pin} {timing_type}" if related == "-" else f"{pin} from {related} {timing_type}"
    if sense != "-":
        text += f" {sense}"
    if condition != "-":
        text += f" sdf_cond {condition}"
    return text


# Relative to the OLD entry, so an entry that was 0 and is no longer counts as infinite
def table_change(old_table, new_table):
    old_index, old_texts = old_table
    new_index, new_texts = new_table
    if old_texts == new_texts:
        return (0.0, 0, 0.0, 0, None), old_index != new_index
    old_values = [float(value) for text in old_texts for value in text.split(",")]
    new_values = [float(value) for text in new_texts for value in text.split(",")]
    if len(old_values) != len(new_values) or len(old_texts) != len(new_texts):
        return None, old_index != new_index
    columns = len(old_values) // len(old_texts)
    worst_relative = worst_absolute = (0.0, 0)
    for position, (before, after) in enumerate(zip(old_values, new_values)):
        absolute = abs(after - before)
        if absolute == 0:
            continue
        relative = absolute / abs(before) if before else math.inf
        worst_relative = max(worst_relative, (relative, position))
        worst_absolute = max(worst_absolute, (absolute, position))
    entries = {position: (position // columns, position % columns, old_values[position], new_values[position])
               for _, position in (worst_relative, worst_absolute)}
    return (*worst_relative, *worst_absolute, entries), old_index != new_index


def change_text(label, amount, key, kind, entry, unit):
    row, column, before, after = entry
    return (f"{label} {amount} in {kind} of {describe_arc(key)} (row {row + 1}, column {column + 1}: "
            f"{before:g} -> {after:g} {unit})")


def compare_liberty(old, new):
    lines = []
    changes = []
    unit = unit_name(old["time_unit"])
    capacitance_unit = unit_name(old["capacitance_unit"])
    for field in ("library", "cell"):
        if old[field] != new[field]:
            lines.append(f"{field} {old[field]} -> {new[field]}")
            changes.append(f"{field} name changed")
    if (old["time_unit"], old["capacitance_unit"]) != (new["time_unit"], new["capacitance_unit"]):
        lines.append(f"units: time {old['time_unit']} -> {new['time_unit']}, "
                     f"capacitance {old['capacitance_unit']} -> {new['capacitance_unit']}")
        changes.append("units changed")

    # Area
    if old["area"] != new["area"]:
        lines.append(f"cell area {number_text(old['area'])} -> {number_text(new['area'])} "
                     f"({(new['area'] / old['area'] - 1) * 100:+.3f}%)")
        changes.append("area changed")
    else:
        lines.append(f"cell area {number_text(old['area'])}")

    # Pins
    old_pins, new_pins = old["pins"], new["pins"]
    only_old = sorted(set(old_pins) - set(new_pins))
    only_new = sorted(set(new_pins) - set(old_pins))
    pin_lines = [f"pin only in OLD: {name}" for name in only_old]
    pin_lines += [f"pin only in NEW: {name}" for name in only_new]
    direction_lines = []
    capacitance_lines = []
    for name in sorted(set(old_pins) & set(new_pins)):
        old_kind, old_direction, old_capacitance = old_pins[name]
        new_kind, new_direction, new_capacitance = new_pins[name]
        if (old_kind, old_direction) != (new_kind, new_direction):
            direction_lines.append(f"{name}: {old_kind} {old_direction} -> {new_kind} {new_direction}")
        if old_capacitance is None or new_capacitance is None:
            if old_capacitance != new_capacitance:
                capacitance_lines.append(f"{name}: capacitance {old_capacitance} -> {new_capacitance}")
        elif abs(new_capacitance - old_capacitance) > CAPACITANCE_LIMIT * abs(old_capacitance):
            change = f"{(new_capacitance / old_capacitance - 1) * 100:+.1f}%" if old_capacitance else "from 0"
            capacitance_lines.append(f"{name}: capacitance {old_capacitance:g} -> {new_capacitance:g} "
                                     f"{capacitance_unit} ({change})")
    kinds = Counter(kind for kind, _, _ in old_pins.values())
    lines.append(f"pins: {len(old_pins)} in OLD ({', '.join(f'{kind} {kinds[kind]}' for kind in sorted(kinds))}), "
                 f"{len(new_pins)} in NEW, {len(direction_lines)} with another direction, "
                 f"{len(capacitance_lines)} with capacitance changed by over {CAPACITANCE_LIMIT * 100:g}%")
    lines += limited(pin_lines) + limited(direction_lines) + limited(capacitance_lines)
    if pin_lines:
        changes.append(f"{counted(len(only_old), 'pin')} only in OLD, {len(only_new)} only in NEW")
    if direction_lines:
        changes.append(f"{counted(len(direction_lines), 'direction')} changed")
    if capacitance_lines:
        changes.append(f"{counted(len(capacitance_lines), 'capacitance')} changed by over "
                       f"{CAPACITANCE_LIMIT * 100:g}%")

    # Timing arcs
    old_arcs, new_arcs = old["arcs"], new["arcs"]
    only_old = sorted(set(old_arcs) - set(new_arcs))
    only_new = sorted(set(new_arcs) - set(old_arcs))
    common = sorted(set(old_arcs) & set(new_arcs))
    lines.append(f"timing arcs: {len(old_arcs)} in OLD, {len(new_arcs)} in NEW, {len(common)} in both")
    lines += limited([f"arc only in OLD: {describe_arc(key)}" for key in only_old])
    lines += limited([f"arc only in NEW: {describe_arc(key)}" for key in only_new])
    if only_old or only_new:
        changes.append(f"{counted(len(only_old), 'arc')} only in OLD, {len(only_new)} only in NEW")
    worst_relative = worst_absolute = None
    tables = changed_tables = index_changes = 0
    table_lines = []
    for key in common:
        old_tables, new_tables = old_arcs[key], new_arcs[key]
        for kind in sorted(set(old_tables) - set(new_tables)):
            table_lines.append(f"{kind} only in OLD: {describe_arc(key)}")
        for kind in sorted(set(new_tables) - set(old_tables)):
            table_lines.append(f"{kind} only in NEW: {describe_arc(key)}")
        for kind in sorted(set(old_tables) & set(new_tables)):
            tables += 1
            change, index_changed = table_change(old_tables[kind], new_tables[kind])
            if change is None:
                table_lines.append(f"{kind} of {describe_arc(key)}: table size changed, not compared by value")
                continue
            index_changes += index_changed
            relative, relative_at, absolute, absolute_at, entries = change
            if absolute == 0:
                continue
            changed_tables += 1
            if worst_relative is None or relative > worst_relative[0]:
                worst_relative = (relative, key, kind, entries[relative_at])
            if worst_absolute is None or absolute > worst_absolute[0]:
                worst_absolute = (absolute, key, kind, entries[absolute_at])
    lines.append(f"tables in arcs of both: {tables}, {changed_tables} with other values, "
                 f"{index_changes} with other index points")
    lines += limited(table_lines)
    if table_lines:
        changes.append(f"{counted(len(table_lines), 'table')} added, removed or resized")
    if index_changes:
        changes.append(f"{counted(index_changes, 'table')} with other index points")
    if worst_relative:
        relative = worst_relative[0]
        amount = f"{relative * 100:.2f}%" if math.isfinite(relative) else "(from 0)"
        lines.append(change_text("largest relative change", amount, *worst_relative[1:], unit))
        lines.append(change_text("largest absolute change", f"{worst_absolute[0]:g} {unit}", *worst_absolute[1:],
                                 unit))
        changes.append(f"table values changed, at most {amount} ({worst_absolute[0]:g} {unit})")
    return lines, changes


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()

    views = [
        ("LEF", "aisrx.lef", lambda folder: read_lef(view_path(folder, "aisrx.lef")), compare_lef),
        ("Lane pin order", "lane_pins.csv", lambda folder: read_lane_pins(view_path(folder, "lane_pins.csv")),
         compare_lane_pins),
        ("Constraints", "aisrx_func.sdc, aisrx_shift.sdc",
         lambda folder: {mode: read_text(view_path(folder, f"aisrx_{mode}.sdc"), True) for mode in MODES},
         compare_sdc),
    ]
    for corner in CORNERS:
        name = f"aisrx_{corner}.lib"
        views.append((f"Liberty {corner}", name,
                      lambda folder, name=name: read_liberty(view_path(folder, name)), compare_liberty))
    views.append(("Blackbox", "aisrx_blackbox.v",
                  lambda folder: read_text(view_path(folder, "aisrx_blackbox.v"), False), compare_blackbox))

    print(f"Hand-off comparison\n  OLD {args.old}\n  NEW {args.new}")
    summaries = []
    unread = 0
    for title, files, read, compare in views:
        print(f"\n{title} ({files})")
        try:
            old = read(args.old)
            new = read(args.new)
            lines, changes = compare(old, new)
        except (ReadError, OSError, UnicodeDecodeError) as error:
            unread += 1
            print(f"  NOT COMPARED: {error}")
            summaries.append(f"{title}: NOT COMPARED")
            continue
        summary = "same" if not changes else "; ".join(changes)
        print(f"  {summary}")
        for line in lines:
            print(f"  {line}")
        summaries.append(f"{title}: {summary}")

    print("\nSummary")
    for summary in summaries:
        print(f"  {summary}")
    if unread:
        print(f"handoff_compare: {counted(unread, 'view')} not compared")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
