#!/usr/bin/env python3
"""Difference of two flat netlists by instance: added, removed and resized cells, and reconnected pins."""
import argparse
import collections
import re

CELL = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
SKIP = {'module', 'input', 'output', 'wire', 'assign', 'inout'}


def read(path):
    text = open(path).read()
    cells = {}
    for master, name, connections in CELL.findall(text):
        if master in SKIP:
            continue
        cells[name.lstrip('\\')] = (master, dict(PIN.findall(connections)))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--ignore', default=r'^(FILLER|TAPCELL)', help='masters left out of the comparison')
    args = parser.parse_args()

    ignore = re.compile(args.ignore)
    before = {name: cell for name, cell in read(args.before).items() if not ignore.match(cell[0])}
    after = {name: cell for name, cell in read(args.after).items() if not ignore.match(cell[0])}
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    reconnected = []
    for name in sorted(set(before) & set(after)):
        old_pins, new_pins = before[name][1], after[name][1]
        for pin in sorted(set(old_pins) | set(new_pins)):
            if old_pins.get(pin) != new_pins.get(pin):
                reconnected.append((name, pin, old_pins.get(pin, '-'), new_pins.get(pin, '-')))

    print(f'cells before {len(before)}, after {len(after)} (fill and tap cells left out)')
    print(f'added {len(added)}, removed {len(removed)}, resized {len(resized)}, pins reconnected {len(reconnected)}')
    print('added by cell:')
    for master, count in sorted(collections.Counter(after[name][0] for name in added).items()):
        print(f'  {master:28s} {count}')
    for name in removed:
        print(f'removed {name} {before[name][0]}')
    for name in resized:
        print(f'resized {name} {before[name][0]} -> {after[name][0]}')
    print('pins of released cells reconnected:')
    for name, pin, old, new in reconnected:
        print(f'  {name}/{pin}: {old} -> {new}')


if __name__ == '__main__':
    main()
