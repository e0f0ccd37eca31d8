#!/usr/bin/env python3
"""Drop figures of the grid analysis's voltage files: worst node, high percentiles, macro pins, map.

Each argument is NET=FILE, the CSV that the drop analysis writes for that net (one row an instance
pin: instance, terminal, layer, x, y, voltage). The drop is the supply less the voltage for a power
net and the voltage for a ground net."""

import argparse
import csv
import sys


def fail(message):
    sys.exit(f"ir_nodes: {message}")


def read(net, path, supply, ground):
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path}: no nodes")
    nodes = []
    for number, row in enumerate(rows, 2):
        try:
            volts = float(row["Voltage"])
            x, y = float(row["X location"]), float(row["Y location"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path}:{number}: unparsed row {row}")
        drop = volts if net in ground else supply - volts
        nodes.append((drop * 1000.0, row["Instance"].replace("\\", ""), x, y))
    return nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="NET=FILE")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", nargs="*", default=["VSS"])
    parser.add_argument("--macro", default=".u_ram", help="name ending of the macro instances")
    parser.add_argument("--map", type=float, default=0.0, help="print the worst drop in bins of this size (um)")
    parser.add_argument("--prefix", default="", help="written before each figure's name")
    args = parser.parse_args()
    for item in args.files:
        net, _, path = item.partition("=")
        if not path:
            fail(f"{item}: expected NET=FILE")
        nodes = sorted(read(net, path, args.supply, args.ground), reverse=True)
        count = len(nodes)
        macros = [node for node in nodes if node[1].endswith(args.macro)]
        worst = nodes[0]
        print(f"{args.prefix}{net}_nodes {count}")
        print(f"{args.prefix}{net}_worst_mv {worst[0]:.2f} {worst[1]} {worst[2]:.1f} {worst[3]:.1f}")
        print(f"{args.prefix}{net}_p999_mv {nodes[int(count * 0.001)][0]:.2f}")
        print(f"{args.prefix}{net}_p99_mv {nodes[int(count * 0.01)][0]:.2f}")
        print(f"{args.prefix}{net}_mean_mv {sum(node[0] for node in nodes) / count:.2f}")
        if macros:
            print(f"{args.prefix}{net}_macro_worst_mv {macros[0][0]:.2f} {macros[0][1]}")
            print(f"{args.prefix}{net}_macro_mean_mv {sum(node[0] for node in macros) / len(macros):.2f}")
        if args.map:
            bins = {}
            for drop, _, x, y in nodes:
                key = (int(x // args.map), int(y // args.map))
                bins[key] = max(bins.get(key, 0.0), drop)
            print(f"{net} worst drop (mV) in {args.map:g} um bins, north at the top:")
            for row in range(max(key[1] for key in bins), -1, -1):
                print(" ".join(f"{round(bins[(column, row)]):3d}" if (column, row) in bins else " --"
                               for column in range(max(key[0] for key in bins) + 1)))


if __name__ == "__main__":
    main()
