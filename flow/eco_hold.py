#!/usr/bin/env python3
"""Held wiring for the capture cancel ECO's routing.

usage: eco_hold.py hold TECH.lef SITED.def REROUTE.txt SCRATCH.def
       eco_hold.py check TECH.lef DRC.rpt REROUTE.txt SITES.txt SITED.def ROUTED.def
       eco_hold.py wires ROUTED.def REROUTE.txt WIRES.txt

The router moves the wires of nets that it was not asked to route when it clears its own
violations, so the ECO routes in a scratch layout in which every other net is special wiring.

hold writes that layout from SITED.def (the ECO's cells on their sites, flow/eco_sites.py): each
routed net that REROUTE.txt does not list becomes a special net whose wires and patches are
rectangles and whose vias are one-point paths, on the widths of its layer or of its non-default
rule. The nets that REROUTE.txt lists stay ordinary nets, with the wires that they kept.

check reads the router's violation report of the scratch layout (ROUTED.def). A violation among
held nets alone comes from their special form (the router reads a wire and a patch of one special
net under other rules than the same metal of an ordinary net), and the held nets keep their wiring
as it was, so it is counted and left. So is one between a held net and wires that a net of
REROUTE.txt kept from SITED.def, which met as in the start layout. A violation that touches new
wiring of a net of REROUTE.txt, or lies at a new cell (SITES.txt, flow/eco_sites.py), fails
(exit 1).

wires writes the wiring of each net of REROUTE.txt from the routed scratch layout as lines that
flow/eco_finish.tcl replays with odb's wire encoder: 'net NAME', 'path LAYER', 'point X Y',
'via NAME' and 'rect DX1 DY1 DX2 DY2', in database units.
"""

import re
import sys

GRID = 5
# How far a via's pads reach from its point, and how far a spacing rule reaches from a
# violation's box, in microns, for telling new wiring from kept wiring at a violation
VIA_REACH = 0.2
SPACING_REACH = 0.3
TOKEN = re.compile(r'\(|\)|[^\s()]+')


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == 'LAYER':
            layer = words[1]
        elif len(words) >= 2 and words[0] == 'END' and words[1] == layer:
            layer = None
        elif layer and len(words) >= 2 and words[0] == 'WIDTH':
            widths.setdefault(layer, float(words[1].rstrip(';')))
    return widths


def split_sections(path):
    """The DEF as head (up to NETS), NETS entries (name -> text) in order, and tail."""
    head, tail, nets, order = [], [], {}, []
    section = 'head'
    entry = []
    with open(path) as lines:
        for line in lines:
            if section == 'head':
                head.append(line)
                if line.startswith('NETS '):
                    section = 'nets'
                continue
            if section == 'nets':
                if line.startswith('END NETS'):
                    tail.append(line)
                    section = 'tail'
                    continue
                entry.append(line)
                if line.rstrip().endswith(';'):
                    name = entry[0].split()[1]
                    nets[name] = ''.join(entry)
                    order.append(name)
                    entry = []
                continue
            tail.append(line)
    if section != 'tail':
        sys.exit(f'{path}: no complete NETS section')
    return head, nets, order, tail


def nondefault_widths(head, dbu):
    rules = {}
    rule = None
    inside = False
    for line in head:
        if line.startswith('NONDEFAULTRULES'):
            inside = True
            continue
        if line.startswith('END NONDEFAULTRULES'):
            break
        if not inside:
            continue
        words = line.split()
        if words[:1] == ['-']:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ['+', 'LAYER'] and 'WIDTH' in words:
            rules[rule][words[2]] = int(words[words.index('WIDTH') + 1]) / dbu
    return rules


def read_wiring(name, text):
    """The routing of a NETS entry as a list of paths: (layer, [items]), each item
    ('point', x, y), ('via', name), ('rect', dx1, dy1, dx2, dy2) or ('taper',)."""
    tokens = TOKEN.findall(text)
    if 'ROUTED' not in tokens:
        return None
    paths = []
    items = None
    last = None
    position = tokens.index('ROUTED') + 1
    while position < len(tokens):
        word = tokens[position]
        if word in (';', '+'):
            break
        if word == 'NEW' or items is None:
            layer = tokens[position + 1] if word == 'NEW' else word
            items = []
            paths.append((layer, items))
            position += 2 if word == 'NEW' else 1
            continue
        if word == '(':
            end = tokens.index(')', position)
            values = tokens[position + 1:end]
            if len(values) != 2:
                sys.exit(f'{name}: a point with an extension is not read: ( {" ".join(values)} )')
            x = last[0] if values[0] == '*' else int(values[0])
            y = last[1] if values[1] == '*' else int(values[1])
            items.append(('point', x, y))
            last = (x, y)
            position = end + 1
            continue
        if word == 'RECT':
            if tokens[position + 1] != '(' or tokens[position + 6] != ')':
                sys.exit(f'{name}: unread RECT')
            items.append(('rect',) + tuple(int(value) for value in tokens[position + 2:position + 6]))
            position += 7
            continue
        if word == 'TAPER':
            # The rest of the path has the layer's default width, not the net's rule
            items.append(('taper',))
            position += 1
            continue
        if word in ('TAPERRULE', 'STYLE', 'MASK', 'VIRTUAL', 'SHAPE'):
            sys.exit(f'{name}: {word} in the wiring is not read')
        if not re.match(r'^[A-Za-z_]', word):
            sys.exit(f'{name}: unread wiring at "{" ".join(tokens[position:position + 6])}"')
        if position + 1 < len(tokens) and tokens[position + 1] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
            sys.exit(f'{name}: rotated via {word}')
        items.append(('via', word))
        position += 1
    return paths


def net_geometry(name, text, widths, rules, dbu):
    """The wires and patches of a routed NETS entry as (layer, box) rectangles, and its vias as
    (layer, width, x, y, via name), or None if it has no wiring."""
    paths = read_wiring(name, text)
    if paths is None:
        return None
    tokens = TOKEN.findall(text)
    rule = tokens[tokens.index('NONDEFAULTRULE') + 1] if 'NONDEFAULTRULE' in tokens else None

    def width_of(layer_name, tapered):
        if rule and not tapered and layer_name in rules.get(rule, {}):
            return rules[rule][layer_name]
        if layer_name not in widths:
            sys.exit(f'{name}: no width for layer {layer_name}')
        return widths[layer_name]

    rects = []
    vias = []
    for layer, items in paths:
        previous = None
        after_via = False
        tapered = False
        for item in items:
            if item[0] == 'taper':
                tapered = True
            elif item[0] == 'point':
                if after_via:
                    sys.exit(f'{name}: a path goes on after a via, which is not read')
                x, y = item[1], item[2]
                if previous is not None:
                    half = width_of(layer, tapered) * dbu / 2
                    x1, y1 = previous
                    if x1 == x:
                        box = (x - half, min(y1, y) - half, x + half, max(y1, y) + half)
                    elif y1 == y:
                        box = (min(x1, x) - half, y - half, max(x1, x) + half, y + half)
                    else:
                        sys.exit(f'{name}: diagonal wire')
                    rects.append((layer, box))
                previous = (x, y)
            elif item[0] == 'rect':
                dx1, dy1, dx2, dy2 = item[1:]
                rects.append((layer, (previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2)))
            else:
                vias.append((layer, int(round(width_of(layer, tapered) * dbu)), previous[0], previous[1], item[1]))
                after_via = True
    return rects, vias


def special_entry(name, text, widths, rules, dbu):
    """A routed NETS entry as a SPECIALNETS entry of rectangles and one-point via paths."""
    geometry = net_geometry(name, text, widths, rules, dbu)
    if geometry is None:
        return None
    rects, vias = geometry
    tokens = TOKEN.findall(text)
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] != '+':
        connections.append(tokens[index])
        index += 1
    use = tokens[tokens.index('USE') + 1] if 'USE' in tokens else None
    lines = [f'    - {name} ' + ' '.join(connections) + '\n']
    for layer, box in rects:
        x1, y1, x2, y2 = (int(round(value)) for value in box)
        # The database keeps a special rectangle as a wire, so one side must be even. An
        # obstacle one manufacturing grid step wider is harmless.
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            x2 += GRID
        lines.append(f'      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n')
    # Special nets take vias only on a path, so each via is a path of one point
    if vias:
        lines.append('      + ROUTED ' + '\n        NEW '.join(f'{layer} {width} ( {x} {y} ) {via}'
                                                           for layer, width, x, y, via in vias) + '\n')
    if use:
        lines.append(f'      + USE {use}\n')
    lines.append('      ;\n')
    return ''.join(lines)


def read_names(path):
    names = set(open(path).read().split())
    if not names:
        sys.exit(f'{path}: no nets')
    return names


def hold(tech_lef, sited, reroute_file, scratch):
    reroute = read_names(reroute_file)
    widths = layer_widths(tech_lef)
    head, nets, order, tail = split_sections(sited)
    dbu = None
    for line in head:
        if line.startswith('UNITS DISTANCE MICRONS'):
            dbu = int(line.split()[3])
    if dbu is None:
        sys.exit(f'{sited}: no UNITS')
    rules = nondefault_widths(head, dbu)
    missing = reroute - set(nets)
    if missing:
        sys.exit(f'{len(missing)} nets to route are not in {sited}, first {sorted(missing)[0]}')
    held = {}
    for name in order:
        if name in reroute:
            continue
        entry = special_entry(name, nets[name], widths, rules, dbu)
        if entry is not None:
            held[name] = entry

    out = []
    special_count = None
    for line in head:
        if line.startswith('SPECIALNETS '):
            special_count = int(line.split()[1])
            line = f'SPECIALNETS {special_count + len(held)} ;\n'
        if line.startswith('END SPECIALNETS'):
            out.extend(held[name] for name in order if name in held)
        if line.startswith('NETS '):
            line = f'NETS {len(order) - len(held)} ;\n'
        out.append(line)
    if special_count is None:
        sys.exit(f'{sited}: no SPECIALNETS section')
    out.extend(nets[name] for name in order if name not in held)
    out.extend(tail)
    with open(scratch, 'w') as result:
        result.writelines(out)
    print(f'{len(held)} nets held as special wiring, {len(reroute)} to route, '
          f'{len(order) - len(held) - len(reroute)} without wiring')


def check(tech_lef, report, reroute_file, sites_file, sited, routed):
    reroute = read_names(reroute_file)
    widths = layer_widths(tech_lef)
    head, before, _, _ = split_sections(sited)
    _, after, _, _ = split_sections(routed)
    dbu = None
    for line in head:
        if line.startswith('UNITS DISTANCE MICRONS'):
            dbu = int(line.split()[3])
    rules = nondefault_widths(head, dbu)

    def shapes(nets, name):
        geometry = net_geometry(name, nets[name], widths, rules, dbu) if name in nets else None
        if geometry is None:
            return set()
        rects, vias = geometry
        reach = VIA_REACH * dbu
        return ({(layer, box) for layer, box in rects}
                | {(via, (x - reach, y - reach, x + reach, y + reach)) for _, _, x, y, via in vias})

    cells = []
    for line in open(sites_file):
        words = line.split()
        if len(words) != 7:
            sys.exit(f'{sites_file}: unread line "{line.strip()}"')
        x, y, width, height = int(words[1]), int(words[2]), int(words[5]), int(words[6])
        cells.append((x, y, x + width, y + height))

    text = open(report).read()
    held_only = 0
    kept_only = 0
    on_routed = []
    for block in text.split('violation type:')[1:]:
        kind = block.strip().split('\n')[0].strip()
        nets = re.findall(r'net:(\S+)', block)
        box = re.search(r'bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)', block)
        if not box or not nets:
            sys.exit(f'{report}: unread violation "{block.strip()[:80]}"')
        routed_nets = sorted(set(net for net in nets if net in reroute))
        if not routed_nets:
            held_only += 1
            continue
        # A routed net that kept its wires where it meets a held net meets it as in the start
        # layout, whose wiring was clean: the violation then comes from the held net's special
        # form too. Any shape of the routed net there that is new fails, and so does any
        # violation at a new cell, whose pins are new metal.
        x1, y1, x2, y2 = (float(value) * dbu for value in box.groups())
        margin = SPACING_REACH * dbu
        area = (x1 - margin, y1 - margin, x2 + margin, y2 + margin)
        new_here = [cell for cell in cells
                    if cell[0] <= area[2] and cell[2] >= area[0] and cell[1] <= area[3] and cell[3] >= area[1]]
        for net in routed_nets:
            old = shapes(before, net)
            for shape in shapes(after, net) - old:
                bx1, by1, bx2, by2 = shape[1]
                if bx1 <= area[2] and bx2 >= area[0] and by1 <= area[3] and by2 >= area[1]:
                    new_here.append(net)
                    break
        if len(set(nets)) > len(routed_nets) and not new_here:
            kept_only += 1
            continue
        on_routed.append(f'{kind}: {" ".join(sorted(set(nets)))} at ({box.group(1)}, {box.group(2)})')
    print(f'{len(on_routed)} violations on new wiring of the routed nets, {kept_only} between held nets '
          f'and wires that routed nets kept, {held_only} among held nets alone')
    for line in on_routed:
        print(f'  {line}')
    if on_routed:
        sys.exit(1)


def wires(routed, reroute_file, out_path):
    reroute = read_names(reroute_file)
    _, nets, order, _ = split_sections(routed)
    lines = []
    for name in order:
        if name not in reroute:
            continue
        paths = read_wiring(name, nets[name])
        if not paths:
            sys.exit(f'{name}: not routed in {routed}')
        lines.append(f'net {name}')
        for layer, items in paths:
            lines.append(f'path {layer}')
            for item in items:
                if item[0] == 'taper':
                    sys.exit(f'{name}: a tapered path is not replayed')
                lines.append(' '.join(str(value) for value in item))
    missing = reroute - set(order)
    if missing:
        sys.exit(f'{len(missing)} nets to route are not in {routed}, first {sorted(missing)[0]}')
    with open(out_path, 'w') as result:
        result.write('\n'.join(lines) + '\n')
    print(f'wiring of {len(reroute)} nets written to {out_path}')


def main():
    if len(sys.argv) == 6 and sys.argv[1] == 'hold':
        hold(*sys.argv[2:])
    elif len(sys.argv) == 8 and sys.argv[1] == 'check':
        check(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == 'wires':
        wires(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == '__main__':
    main()
