#!/usr/bin/env python3
"""Registers that an RTL patch changes, from the synthesized netlists before and after it.

usage: eco_changes.py BEFORE.v AFTER.v CHANGES.tsv

Registers pair by name. A register of AFTER that BEFORE lacks is new, and one that AFTER lacks
fails the run, since the ECO script only adds. A register is changed when the fan-out of a new
register reaches its D pin in AFTER. The patch clears each changed register on the new
register's term, which the ECO script builds as an AND in front of D, and the equivalence proof
of the ECO's netlist against AFTER checks that this is the whole change.
"""

import re
import sys

OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'COUT', 'SUM', 'GCLK', 'HI', 'LO'}
CELL = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', re.S)


def read_netlist(path):
    text = open(path).read()
    if 'assign' in re.findall(r'^\s*(assign)\b', text, re.M):
        sys.exit(f'{path}: assign statements are not read')
    cells = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        cells[name.lstrip('\\')] = (master, dict(PIN.findall(body)))
    if not cells:
        sys.exit(f'{path}: no cells read')
    return cells


def is_register(master):
    return re.search(r'__(s?dfr|s?dfs|s?dfx|s?dfb|s?edf)', master) is not None


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith('sky130_sram') and pin.startswith('dout'))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before = read_netlist(sys.argv[1])
    after = read_netlist(sys.argv[2])

    registers_before = {name for name, (master, _) in before.items() if is_register(master)}
    registers_after = {name for name, (master, _) in after.items() if is_register(master)}
    removed = sorted(registers_before - registers_after)
    new = sorted(registers_after - registers_before)
    if removed:
        sys.exit(f'{len(removed)} registers removed by the patch, first {removed[0]}')
    if not new:
        sys.exit('the patch adds no register, so no change can be traced from one')

    loads = {}
    for name, (master, pins) in after.items():
        for pin, net in pins.items():
            if not is_output(master, pin):
                loads.setdefault(net, []).append((name, pin))

    # Fan-out of each new register up to the next registers' D pins
    changed = set()
    seen = set()
    stack = [after[name][1]['Q'] for name in new]
    while stack:
        net = stack.pop()
        for name, pin in loads.get(net, []):
            master, pins = after[name]
            if is_register(master):
                if pin != 'D':
                    sys.exit(f'new logic reaches {name}/{pin}, which the ECO script cannot change')
                changed.add(name)
                continue
            if name in seen:
                continue
            seen.add(name)
            stack.extend(out for out_pin, out in pins.items() if is_output(master, out_pin))
    changed -= set(new)

    with open(sys.argv[3], 'w') as table:
        table.write('# written by scripts/eco_changes.py\n')
        table.write(f'# {sys.argv[1]} against {sys.argv[2]}: {len(registers_before)} and '
                    f'{len(registers_after)} registers, {len(seen)} gates in the new fan-out\n')
        for name in new:
            table.write(f'new\t{name}\n')
        for name in sorted(changed):
            table.write(f'cleared\t{name}\n')
    print(f'{len(new)} new registers, {len(changed)} changed, {len(seen)} gates in the new fan-out')


if __name__ == '__main__':
    main()
