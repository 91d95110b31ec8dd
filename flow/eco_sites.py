#!/usr/bin/env python3
"""Sites for the ECO's new cells where their pins can be reached without moving other wires.

usage: eco_sites.py TECH.lef CELLS.lef[:MORE.lef] PLACED.def REROUTE.txt NEW_CELLS.txt RESIZE.txt SITES.txt SITED.def

PLACED.def holds the new cells at legal places beside their loads (flow/eco_cancel.tcl), the
fill removed and the wires of every other net as the start layout left them. Each new cell, in
the order of NEW_CELLS.txt, goes to the nearest free place (within SEARCH_MICRONS, in a row of
the core site, outside placement blockages and regions) at which every signal pin has a point
where an mcon with its met1 pad and a via1 with its met2 pad clear the wires and vias of the
nets that REROUTE.txt does not list, by the layers' spacing. Those wires stay as they are, so a
pin under them could only be reached by moving them. RESIZE.txt (may be empty) names new cells
and the larger cells that take their place after a timing miss (flow/eco_finish.tcl).

The cell's own met1 (pins and obstructions) must clear those wires as well. SITES.txt gets
'name x y orientation master width height' in database units; SITED.def is PLACED.def with
those places and cells.
"""

import re
import sys

SEARCH_MICRONS = 60
# met1 and met2 spacing of the kit (rules m1.2, m2.2), where the technology LEF gives a table
MIN_SPACING = 0.14
# met1 wire width and met2 pitch of the kit, and the longest met1 stub from an mcon to its via1
MET1_WIDTH = 0.14
MET2_PITCH = 0.46
JOG_TRACKS = 3
# A place costs the wire to the pins that the cell shares small nets with, plus this share of its
# distance from the first place, which breaks ties along the way between them
STAR_PINS = 3
TARGET_WEIGHT = 0.5
BIN = 5000
TOKEN = re.compile(r'\(|\)|[^\s()]+')


def read_lef(paths):
    """Macro sizes and signal pin rectangles (li1 and met1), site widths and via shapes."""
    macros, vias, widths, spacing = {}, {}, {}, {}
    for path in paths:
        macro = pin = via = layer = None
        obs = False
        use = None
        for line in open(path):
            words = line.replace(';', ' ;').split()
            if not words:
                continue
            key = words[0]
            if key == 'MACRO':
                macro = words[1]
                macros[macro] = {'size': None, 'pins': {}, 'obs': []}
                obs = False
            elif key == 'VIA' and macro is None and len(words) >= 2:
                via = words[1]
                vias[via] = {}
            elif key == 'LAYER' and macro is None and via is None and len(words) >= 2:
                layer = words[1]
            elif key == 'END' and len(words) == 1 and macro is not None and obs:
                obs = False
            elif key == 'END' and len(words) >= 2:
                if words[1] == macro:
                    macro = None
                elif words[1] == pin:
                    pin = None
                elif words[1] == via:
                    via = None
                elif words[1] == layer:
                    layer = None
            elif macro is not None:
                if key == 'SIZE':
                    macros[macro]['size'] = (float(words[1]), float(words[3]))
                elif key == 'PIN':
                    pin = words[1]
                    use = None
                    macros[macro]['pins'][pin] = {'use': 'SIGNAL', 'rects': []}
                    rect_layer = None
                elif key == 'OBS':
                    obs = True
                    rect_layer = None
                elif obs and key == 'LAYER':
                    rect_layer = words[1]
                elif obs and key == 'RECT' and rect_layer == 'met1':
                    macros[macro]['obs'].append(tuple(float(value) for value in words[1:5]))
                elif pin is not None and key == 'USE':
                    macros[macro]['pins'][pin]['use'] = words[1]
                elif pin is not None and key == 'LAYER':
                    rect_layer = words[1]
                elif pin is not None and key == 'RECT' and rect_layer in ('li1', 'met1'):
                    macros[macro]['pins'][pin]['rects'].append(
                        (rect_layer, tuple(float(value) for value in words[1:5])))
            elif via is not None:
                if key == 'LAYER':
                    via_layer = words[1]
                elif key == 'RECT':
                    vias[via].setdefault(via_layer, []).append(tuple(float(value) for value in words[1:5]))
            elif layer is not None:
                if key == 'WIDTH':
                    widths.setdefault(layer, float(words[1]))
                elif key == 'SPACING' and len(words) >= 3 and words[2] == ';':
                    spacing.setdefault(layer, float(words[1]))
    return macros, vias, widths, spacing


def def_sections(path):
    """Units, rows, placement blockages and regions, components and NETS entries of a DEF."""
    dbu = None
    rows = []
    keep_out = []
    components = {}
    nets = {}
    section = None
    entry = []
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    dbu = int(line.split()[3])
                elif line.startswith('ROW '):
                    words = line.split()
                    rows.append({'site': words[2], 'x': int(words[3]), 'y': int(words[4]), 'orient': words[5],
                                 'count': int(words[7]), 'step': int(words[11])})
                elif line.startswith('COMPONENTS '):
                    section = 'components'
                elif line.startswith('BLOCKAGES ') or line.startswith('REGIONS '):
                    section = 'areas'
                elif line.startswith('NETS '):
                    section = 'nets'
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS') \
                    or line.startswith('END BLOCKAGES') or line.startswith('END REGIONS'):
                section = None
                continue
            if section == 'areas':
                # Placement blockages, soft ones too, and every region's rectangles
                words = TOKEN.findall(line)
                if words[:2] == ['-', 'PLACEMENT'] or (words[:1] == ['-'] and 'TYPE' in words) \
                        or (words[:1] == ['-'] and words.count('(') >= 2 and 'LAYER' not in words):
                    numbers = [int(word) for word in words if re.match(r'^-?[0-9]+$', word)]
                    if len(numbers) % 4:
                        sys.exit(f'{path}: unread area "{line.strip()}"')
                    for at in range(0, len(numbers), 4):
                        keep_out.append(tuple(numbers[at:at + 4]))
                elif words[:1] == ['-'] and 'LAYER' not in words:
                    sys.exit(f'{path}: unread area "{line.strip()}"')
                continue
            entry.append(line)
            if not line.rstrip().endswith(';'):
                continue
            text = ''.join(entry)
            entry = []
            words = TOKEN.findall(text)
            if section == 'components':
                name, master = words[1], words[2]
                where = None
                for status in ('PLACED', 'FIXED', 'COVER'):
                    if status in words:
                        at = words.index(status)
                        where = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                components[name.replace('\\', '')] = (master, where)
            else:
                nets[words[1]] = text
    if dbu is None:
        sys.exit(f'{path}: no UNITS')
    return dbu, rows, keep_out, components, nets


class Shapes:
    """Rectangles on a layer, binned for look-up."""

    def __init__(self):
        self.bins = {}

    def add(self, layer, box):
        x1, y1, x2, y2 = box
        for bx in range(int(x1) // BIN, int(x2) // BIN + 1):
            for by in range(int(y1) // BIN, int(y2) // BIN + 1):
                self.bins.setdefault((layer, bx, by), []).append(box)

    def hits(self, layer, box):
        x1, y1, x2, y2 = box
        for bx in range(int(x1) // BIN, int(x2) // BIN + 1):
            for by in range(int(y1) // BIN, int(y2) // BIN + 1):
                for ox1, oy1, ox2, oy2 in self.bins.get((layer, bx, by), ()):
                    if ox1 < x2 and ox2 > x1 and oy1 < y2 and oy2 > y1:
                        return True
        return False


def net_shapes(name, text, widths, dbu, shapes, vias):
    """Wires and vias of a NETS entry into shapes."""
    if '+ ROUTED' not in text:
        return
    tokens = TOKEN.findall(text)
    position = tokens.index('ROUTED') + 1
    layer = None
    previous = None
    last = None
    while position < len(tokens):
        word = tokens[position]
        if word in (';', '+'):
            break
        if word == 'NEW':
            layer = tokens[position + 1]
            previous = None
            position += 2
            continue
        if layer is None:
            layer = word
            position += 1
            continue
        if word in ('TAPER',):
            position += 1
            continue
        if word in ('TAPERRULE', 'STYLE', 'MASK'):
            position += 2
            continue
        if word == '(':
            end = tokens.index(')', position)
            values = tokens[position + 1:end]
            x = last[0] if values[0] == '*' else int(values[0])
            y = last[1] if values[1] == '*' else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            position = end + 1
            if previous is not None:
                half = widths[layer] * dbu / 2
                start_ext = previous[2] if previous[2] is not None else half
                end_ext = extension if extension is not None else half
                ext = max(start_ext, end_ext)
                shapes.add(layer, (min(previous[0], x) - (ext if previous[1] == y else half),
                                   min(previous[1], y) - (ext if previous[0] == x else half),
                                   max(previous[0], x) + (ext if previous[1] == y else half),
                                   max(previous[1], y) + (ext if previous[0] == x else half)))
            previous = (x, y, extension)
            last = (x, y)
            continue
        if word == 'RECT':
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:position + 6])
            shapes.add(layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            position += 7
            continue
        # A via at the last point
        via = vias.get(word)
        if via is None:
            sys.exit(f'{name}: via {word} is not known')
        for via_layer, rects in via.items():
            for x1, y1, x2, y2 in rects:
                shapes.add(via_layer, (last[0] + x1 * dbu, last[1] + y1 * dbu, last[0] + x2 * dbu, last[1] + y2 * dbu))
        previous = None
        position += 1
        if position < len(tokens) and tokens[position] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
            position += 1


def def_vias(path, dbu):
    """Vias that the DEF defines, as rectangles in microns on their layers."""
    vias = {}
    inside = False
    entry = []
    for line in open(path):
        if line.startswith('VIAS '):
            inside = True
            continue
        if line.startswith('END VIAS'):
            break
        if not inside:
            continue
        entry.append(line)
        if not line.rstrip().endswith(';'):
            continue
        text = ''.join(entry)
        entry = []
        tokens = TOKEN.findall(text)
        name = tokens[1]
        shapes = {}
        if 'RECT' in tokens:
            at = 0
            while 'RECT' in tokens[at:]:
                at = tokens.index('RECT', at)
                layer = tokens[at + 1]
                values = [int(v) for v in tokens[at + 2:at + 10] if v not in '()']
                shapes.setdefault(layer, []).append(tuple(v / dbu for v in values[:4]))
                at += 1
        else:
            # Generated via: cut size, spacing, enclosures, rows and columns
            words = dict()
            for key in ('+ CUTSIZE', '+ LAYERS', '+ CUTSPACING', '+ ENCLOSURE', '+ ROWCOL'):
                pass
            def after(key, count):
                at = tokens.index(key)
                return tokens[at + 1:at + 1 + count]
            bottom, cut, top = after('LAYERS', 3)
            cut_w, cut_h = (int(v) for v in after('CUTSIZE', 2))
            space_x, space_y = (int(v) for v in after('CUTSPACING', 2))
            bx, by, tx, ty = (int(v) for v in after('ENCLOSURE', 4))
            rows, cols = (int(v) for v in after('ROWCOL', 2)) if 'ROWCOL' in tokens else (1, 1)
            width = cols * cut_w + (cols - 1) * space_x
            height = rows * cut_h + (rows - 1) * space_y
            shapes[bottom] = [(-(width / 2 + bx) / dbu, -(height / 2 + by) / dbu,
                               (width / 2 + bx) / dbu, (height / 2 + by) / dbu)]
            shapes[top] = [(-(width / 2 + tx) / dbu, -(height / 2 + ty) / dbu,
                            (width / 2 + tx) / dbu, (height / 2 + ty) / dbu)]
        vias[name] = shapes
    return vias


def pin_boxes(macro, pin, x, y, orient, dbu):
    """A pin's rectangles placed, in database units."""
    return placed_boxes(macro, macro['pins'][pin]['rects'], x, y, orient, dbu)


def placed_boxes(macro, rects, x, y, orient, dbu):
    """(layer, rectangle) pairs of a cell placed, in database units."""
    width, height = macro['size']
    out = []
    for layer, (x1, y1, x2, y2) in rects:
        if orient == 'N':
            box = (x1, y1, x2, y2)
        elif orient == 'FS':
            box = (x1, height - y2, x2, height - y1)
        elif orient == 'S':
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == 'FN':
            box = (width - x2, y1, width - x1, y2)
        else:
            sys.exit(f'orientation {orient} is not read')
        out.append((layer, (x + box[0] * dbu, y + box[1] * dbu, x + box[2] * dbu, y + box[3] * dbu)))
    return out


def reachable(macro, x, y, orient, dbu, shapes, vias, spacing):
    """Whether each signal pin of a cell placed so has a point for an mcon whose met1 pad clears
    the shapes, from which a straight met1 stub along the row, of up to JOG_TRACKS met2 pitches,
    reaches a place for a via1 whose met1 and met2 pads clear them too."""
    mcon_m1 = vias['L1M1_PR']['met1'][0]
    via1_m1 = vias['M1M2_PR']['met1'][0]
    via1_m2 = vias['M1M2_PR']['met2'][0]
    s1 = spacing.get('met1', MIN_SPACING) * dbu
    s2 = spacing.get('met2', MIN_SPACING) * dbu
    half_wire = MET1_WIDTH * dbu / 2

    def clear(layer, via_box, grow, px, py):
        return not shapes.hits(layer, (px + via_box[0] * dbu - grow, py + via_box[1] * dbu - grow,
                                       px + via_box[2] * dbu + grow, py + via_box[3] * dbu + grow))

    def point_ok(px, py):
        if not clear('met1', mcon_m1, s1, px, py):
            return False
        for jog in range(0, JOG_TRACKS + 1):
            for sign in ((1,) if jog == 0 else (1, -1)):
                qx = px + sign * jog * MET2_PITCH * dbu
                if jog and shapes.hits('met1', (min(px, qx) - half_wire - s1, py - half_wire - s1,
                                                max(px, qx) + half_wire + s1, py + half_wire + s1)):
                    continue
                if clear('met1', via1_m1, s1, qx, py) and clear('met2', via1_m2, s2, qx, py):
                    return True
        return False

    # The cell's own met1, of its signal pins and its obstructions, must clear the wires too
    own = [(layer, box) for data in macro['pins'].values() if data['use'] not in ('POWER', 'GROUND')
           for layer, box in data['rects'] if layer == 'met1'] + [('met1', box) for box in macro['obs']]
    for layer, (x1, y1, x2, y2) in placed_boxes(macro, own, x, y, orient, dbu):
        if shapes.hits('met1', (x1 - s1, y1 - s1, x2 + s1, y2 + s1)):
            return False

    for pin, data in macro['pins'].items():
        if data['use'] in ('POWER', 'GROUND') or not data['rects']:
            continue
        found = False
        for layer, (x1, y1, x2, y2) in pin_boxes(macro, pin, x, y, orient, dbu):
            step = 0.05 * dbu
            px = x1 + 0.085 * dbu
            while px <= x2 - 0.085 * dbu + 1 and not found:
                py = y1 + 0.085 * dbu
                while py <= y2 - 0.085 * dbu + 1 and not found:
                    found = point_ok(px, py)
                    py += step
                px += step
            if found:
                break
        if not found:
            return False
    return True


def main():
    if len(sys.argv) != 9:
        sys.exit(__doc__)
    tech_lef, cells_lef, placed, reroute_file, new_file, resize_file, sites_path, sited_path = sys.argv[1:]
    lef_paths = [tech_lef] + cells_lef.split(':')
    macros, vias, widths, spacing = read_lef(lef_paths)
    dbu, rows, keep_out, components, nets = def_sections(placed)
    vias.update({name: shapes for name, shapes in def_vias(placed, dbu).items()})
    reroute = set(open(reroute_file).read().split())
    new_cells = [line.split()[0] for line in open(new_file) if line.strip()]
    resize = {}
    for line in open(resize_file):
        words = line.split()
        if len(words) == 2:
            if words[0] not in new_cells or words[1] not in macros:
                sys.exit(f'{resize_file}: {line.strip()} names no new cell or no known cell')
            resize[words[0]] = words[1]
        elif words:
            sys.exit(f'{resize_file}: unread line "{line.strip()}"')

    shapes = Shapes()
    for name, text in nets.items():
        if name not in reroute:
            net_shapes(name, text, widths, dbu, shapes, vias)

    # Occupied sites in each row, by every placed cell but the new ones
    row_at = {}
    for row in rows:
        row_at.setdefault(row['y'], []).append(row)
    site_w = rows[0]['step']
    row_h = int(round(2.72 * dbu))
    taken = {}
    for name, (master, where) in components.items():
        if where is None or name in new_cells:
            continue
        if master not in macros or macros[master]['size'] is None:
            sys.exit(f'{name}: no size for {master}')
        x, y, orient = where
        width, height = macros[master]['size']
        x2 = x + int(round(width * dbu))
        y2 = y + int(round(height * dbu))
        for ry in range(y - (y - rows[0]['y']) % row_h, y2, row_h):
            taken.setdefault(ry, []).append((x, x2))

    for x1, y1, x2, y2 in keep_out:
        for ry in range(y1 - (y1 - rows[0]['y']) % row_h, y2, row_h):
            taken.setdefault(ry, []).append((x1, x2))

    def free(x, y, width):
        for x1, x2 in taken.get(y, ()):
            if x1 < x + width and x2 > x:
                return False
        return True

    search = SEARCH_MICRONS * dbu
    out = []
    # Pins that each new cell shares a net of at most STAR_PINS pins with: its place weighs the
    # wire to them, so that a clear sits on the way from the old D driver to its register
    centers = {}
    for comp, (master, where) in components.items():
        if where is not None and master in macros and macros[master]['size'] is not None:
            width, height = macros[master]['size']
            centers[comp] = (where[0] + width * dbu / 2, where[1] + height * dbu / 2)
    partners = {name: [] for name in new_cells}
    for text in nets.values():
        members = [match.replace('\\', '') for match in re.findall(r'\(\s*(\S+)\s+\S+\s*\)', text.split('+')[0])]
        if len(members) > STAR_PINS:
            continue
        for member in members:
            if member in partners:
                partners[member].extend(other for other in members if other != member and other in centers)

    for name in new_cells:
        master, where = components[name]
        master = resize.get(name, master)
        macro = macros[master]
        width = int(round(macro['size'][0] * dbu))
        cx, cy, _ = where
        candidates = []
        for y, row_list in row_at.items():
            if abs(y - cy) > search:
                continue
            for row in row_list:
                if row['site'] != 'unithd':
                    continue
                first = max(0, (cx - search - row['x']) // row['step'])
                last = min(row['count'] - width // row['step'], (cx + search - row['x']) // row['step'])
                for index in range(int(first), int(last) + 1):
                    x = row['x'] + index * row['step']
                    mx = x + width / 2
                    my = y + row_h / 2
                    star = sum(abs(mx - centers[other][0]) + abs(my - centers[other][1])
                               for other in partners[name])
                    candidates.append((star + TARGET_WEIGHT * (abs(x - cx) + abs(y - cy)), x, y, row['orient']))
        candidates.sort()
        chosen = None
        tried = 0
        for cost, x, y, orient in candidates:
            if not free(x, y, width):
                continue
            tried += 1
            if reachable(macro, x, y, orient, dbu, shapes, vias, spacing):
                chosen = (x, y, orient)
                break
        if chosen is None:
            sys.exit(f'{name}: no reachable place within {SEARCH_MICRONS} um ({tried} free places tried)')
        x, y, orient = chosen
        taken.setdefault(y, []).append((x, x + width))
        out.append((name, x, y, orient, master))
        print(f'{name}: {abs(x - cx) / dbu:.2f} um, {abs(y - cy) / dbu:.2f} um from its place, '
              f'{tried} free places tried')
    with open(sites_path, 'w') as result:
        for name, x, y, orient, master in out:
            width, height = macros[master]['size']
            result.write(f'{name} {x} {y} {orient} {master} {int(round(width * dbu))} {int(round(height * dbu))}\n')
    write_sited(placed, {name: (x, y, orient, master) for name, x, y, orient, master in out}, sited_path)


def write_sited(placed, places, out_path):
    """PLACED.def with the new cells' places and cells."""
    done = set()
    with open(placed) as lines, open(out_path, 'w') as result:
        inside = False
        for line in lines:
            if line.startswith('COMPONENTS '):
                inside = True
            elif line.startswith('END COMPONENTS'):
                inside = False
            words = line.split()
            if inside and words[:1] == ['-'] and words[1].replace('\\', '') in places:
                name = words[1].replace('\\', '')
                x, y, orient, master = places[name]
                if '+ PLACED' not in line or not line.rstrip().endswith(';'):
                    sys.exit(f'{placed}: unread component line "{line.strip()}"')
                line = f'    - {words[1]} {master} + PLACED ( {x} {y} ) {orient} ;\n'
                done.add(name)
            result.write(line)
    if done != set(places):
        sys.exit(f'{placed}: {len(set(places) - done)} new cells not found')


if __name__ == '__main__':
    main()
