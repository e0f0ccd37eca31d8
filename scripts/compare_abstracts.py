#!/usr/bin/env python3
"""Compare two abstracts (LEF) of the same block: size, pin names, and each pin's layers and shapes."""

import re
import sys


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"{path}: pin {match.group(1)} has a shape before its layer")
                shapes.append((layer, tuple(words[1:])))
        if not shapes:
            sys.exit(f"{path}: pin {match.group(1)} has no shape")
        pins[match.group(1)] = sorted(shapes)
    if not pins:
        sys.exit(f"{path}: no pins")
    return size.groups(), pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_abstracts.py FIRST.lef SECOND.lef")
    (size_a, pins_a), (size_b, pins_b) = (read_abstract(path) for path in sys.argv[1:])
    faults = []
    if size_a != size_b:
        faults.append(f"size {' x '.join(size_a)} against {' x '.join(size_b)} um")
    for name in sorted(set(pins_a) ^ set(pins_b)):
        faults.append(f"pin {name} is in one abstract only")
    for name in sorted(set(pins_a) & set(pins_b)):
        if pins_a[name] != pins_b[name]:
            faults.append(f"pin {name} differs in its layers or shapes")
    print(f"size {' x '.join(size_a)} and {' x '.join(size_b)} um, pins {len(pins_a)} and {len(pins_b)}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"ABSTRACTS DIFFER: {len(faults)} faults")
    print("ABSTRACTS EQUAL in size, pin names, layers and shapes")


if __name__ == "__main__":
    main()
