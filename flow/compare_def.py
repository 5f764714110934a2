#!/usr/bin/env python3
"""Compare the DEF of a database after threshold-voltage swaps with the DEF
of the routed database that the swaps started from.

Only the masters of the instances listed in the swap file may differ, each to
a threshold-voltage variant of the same cell (the L, R and SL libraries share
outlines and pins). Every other line must be the same: header, rows, tracks,
vias, rules, placement, pins, blockages, special nets and nets with all their
wires. A difference, a listed swap not found, or a file that cannot be read
fails.

usage: compare_def.py BEFORE.def AFTER.def SWAPS.txt
SWAPS.txt: one line a swap, 'instance old_master new_master', the instance
named as the database and DEF name it (brackets escaped).
"""
import re
import sys

VARIANT = re.compile(r'_ASAP7_75t_(L|R|SL)$')


def fail(message):
    print(f'compare_def: FAIL  {message}')
    sys.exit(1)


def sections(path):
    """The file as a list of (name, lines); name is the keyword that opens a
    section (COMPONENTS, NETS and so on) or '' for lines between sections."""
    try:
        with open(path) as handle:
            lines = handle.read().split('\n')
    except OSError as error:
        fail(f'{path}: {error}')
    if not any(line.startswith('END DESIGN') for line in lines):
        fail(f'{path}: no END DESIGN, the file is cut short')
    parts = []
    name, body = '', []
    for line in lines:
        match = re.match(r'^([A-Z]+) \d+ ;$', line)
        if match and name == '':
            parts.append((name, body))
            name, body = match.group(1), [line]
            continue
        body.append(line)
        if name and line == f'END {name}':
            parts.append((name, body))
            name, body = '', []
    if name:
        fail(f'{path}: section {name} has no END line')
    parts.append((name, body))
    return parts


def statements(lines):
    """The statements of a section, each from '- ' to its ';'."""
    result, current = [], []
    for line in lines[1:-1]:
        if line.strip().startswith('- ') and current:
            fail(f'statement without its ";": {current[0].strip()}')
        current.append(line)
        if line.rstrip().endswith(';'):
            result.append(current)
            current = []
    if current:
        fail(f'statement without its ";": {current[0].strip()}')
    return result


def read_swaps(path):
    swaps = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 3:
                    fail(f'{path} line {number} not understood: {line.strip()}')
                name, old, new = fields
                if name in swaps:
                    fail(f'{path}: {name} listed twice')
                swaps[name] = (old, new)
    except OSError as error:
        fail(f'{path}: {error}')
    return swaps


def compare_components(before, after, swaps):
    old_list, new_list = statements(before), statements(after)
    if len(old_list) != len(new_list):
        fail(f'components: {len(old_list)} before, {len(new_list)} after')
    wanted = swaps
    found = set()
    for old, new in zip(old_list, new_list):
        if old == new:
            continue
        old_fields, new_fields = old[0].split(), new[0].split()
        if len(old_fields) < 3 or len(new_fields) < 3 or old_fields[0] != '-' or new_fields[0] != '-':
            fail(f'component statement not understood: {old[0].strip()} / {new[0].strip()}')
        name = old_fields[1]
        if new_fields[1] != name:
            fail(f'components out of order: {name} before, {new_fields[1]} after')
        if name not in wanted:
            fail(f'{name} changed but is not listed: {old[0].strip()} / {new[0].strip()}')
        old_master, new_master = wanted[name]
        if (old_fields[2], new_fields[2]) != (old_master, new_master):
            fail(f'{name} went from {old_fields[2]} to {new_fields[2]}, the list says {old_master} to {new_master}')
        if not VARIANT.search(old_master) or VARIANT.sub('', old_master) != VARIANT.sub('', new_master):
            fail(f'{name}: {new_master} is not a threshold-voltage variant of {old_master}')
        restored = [new[0].replace(f' {new_master} ', f' {old_master} ', 1)] + new[1:]
        if restored != old:
            fail(f'{name} changed more than its master: {old[0].strip()} / {new[0].strip()}')
        found.add(name)
    missing = sorted(set(wanted) - found)
    if missing:
        fail(f'{len(missing)} listed swaps not in the new file, first {missing[0]}')
    return len(found)


def main():
    if len(sys.argv) != 4:
        fail('usage: compare_def.py BEFORE.def AFTER.def SWAPS.txt')
    before, after = sections(sys.argv[1]), sections(sys.argv[2])
    swaps = read_swaps(sys.argv[3])
    if [name for name, _ in before] != [name for name, _ in after]:
        fail(f'sections differ: {[n for n, _ in before if n]} against {[n for n, _ in after if n]}')
    if 'COMPONENTS' not in [name for name, _ in before] or 'NETS' not in [name for name, _ in before]:
        fail('no COMPONENTS or no NETS section')
    swapped = 0
    for (name, old), (_, new) in zip(before, after):
        if name == 'COMPONENTS':
            swapped = compare_components(old, new, swaps)
        elif old != new:
            differ = 0
            first = ''
            if name in ('NETS', 'SPECIALNETS'):
                old_nets, new_nets = statements(old), statements(new)
                if len(old_nets) != len(new_nets):
                    fail(f'{name}: {len(old_nets)} before, {len(new_nets)} after')
                for a, b in zip(old_nets, new_nets):
                    if a != b:
                        differ += 1
                        first = first or a[0].strip()
                fail(f'{name}: {differ} differ, first {first}')
            line = next(i for i, (a, b) in enumerate(zip(old + [''], new + [''])) if a != b)
            fail(f'section {name or "(header)"} differs at its line {line + 1}')
    print(f'compare_def: PASS  {swapped} masters swapped as listed; placement, pins, special nets and '
          f'all {len(statements(dict(before)["NETS"]))} nets unchanged')


if __name__ == '__main__':
    main()
