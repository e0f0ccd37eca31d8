#!/usr/bin/env python3
"""Count the hold buffers of a layout netlist by the kind of pin that they pad."""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, from a flat structural netlist."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            sys.exit(f"unparsed netlist statement: {statement[:120]}")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                for bit, part in enumerate(reversed(net.strip("{}").split(","))):
                    connections[f"{pin}[{bit}]"] = part.strip()
            elif net:
                connections[pin] = net.strip()
        instances[name.strip()] = (master, connections)
    if not instances:
        sys.exit(f"{path}: no instances")
    ports = set()
    for statement in text[:text.index(");", text.index("module ")) + 2].split(","):
        ports.add(statement.split("(")[-1].strip().strip(");").strip())
    for statement in body.split(";"):
        words = statement.split()
        if words and words[0] in ("input", "output", "inout"):
            bus = re.match(r"\[(\d+):(\d+)\]", words[1])
            if bus:
                low, high = sorted(int(value) for value in bus.groups())
                ports.update(f"{words[-1]}[{bit}]" for bit in range(low, high + 1))
            ports.add(words[-1])
    return instances, ports


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", help="scan chain record, to count links between clock nets")
    parser.add_argument("--def", dest="layout", help="layout DEF, to measure each scan port's distance to its chain end")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold repair's buffers")
    parser.add_argument("--max", type=int, help="fail above this many hold buffers")
    args = parser.parse_args()

    instances, ports = read_netlist(args.netlist)
    sizes = read_sizes(args.lef)
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                loads.setdefault(net, []).append((name, pin))

    # CAUSE OF EACH HOLD BUFFER
    # A chain of hold buffers is followed to the pins that it finally feeds
    def is_hold(name):
        return name.startswith(args.prefix)

    def ends(name, seen):
        found = set()
        output = instances[name][1].get("Y")
        if output in ports:
            found.add("port")
        for load, pin in loads.get(output, []):
            if load in seen:
                continue
            seen.add(load)
            if is_hold(load):
                found |= ends(load, seen)
            elif instances[load][0].startswith("fakeram"):
                found.add("sram")
            elif pin == "SI":
                found.add("scan")
            else:
                found.add("functional")
        return found

    causes = {"scan": [0, 0.0], "sram": [0, 0.0], "functional": [0, 0.0], "port": [0, 0.0], "no load": [0, 0.0]}
    masters = {}
    for name, (master, pins) in instances.items():
        if not is_hold(name):
            continue
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        found = ends(name, {name})
        cause = next((kind for kind in ("sram", "functional", "port", "scan") if kind in found), "no load")
        causes[cause][0] += 1
        causes[cause][1] += sizes[master]
        masters[master] = masters.get(master, 0) + 1

    cells = sum(1 for master, _ in instances.values() if not master.startswith(("TAPCELL", "FILLER", "DECAP", "fakeram")))
    holds = sum(count for count, _ in causes.values())
    print(f"cells {cells}, hold buffers {holds} ({100.0 * holds / cells:.1f} %)")
    print(f"{'cause':<12} {'buffers':>8} {'area_um2':>10}")
    for cause, (count, area) in causes.items():
        print(f"{cause:<12} {count:>8} {area:>10.1f}")
    print("masters " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    if args.max is not None:
        if holds > args.max:
            print(f"FAIL hold buffers: {holds}, over the goal of {args.max}")
            sys.exit(1)
        print(f"hold buffers {holds}, within the goal of {args.max}")

    # SCAN LINKS BETWEEN CLOCK NETS
    if args.chains:
        record = json.load(open(args.chains))
        links = crossing = 0
        for chain in record["chains"]:
            names = [flop["name"].replace("\\", "") for flop in chain["flops"]]
            for first, second in zip(names, names[1:]):
                for name in (first, second):
                    key = name if name in instances else "\\" + name
                    if key not in instances:
                        sys.exit(f"chain flop {name} is not in the netlist")
                nets = [instances[n if n in instances else "\\" + n][1].get("CLK") for n in (first, second)]
                links += 1
                crossing += nets[0] != nets[1]
        print(f"scan links {links}, between different clock nets {crossing}")

    # SCAN PORTS TO CHAIN ENDS
    # Manhattan distance from each port to the flop at its end of the chain, in um
    if args.layout:
        if not args.chains:
            sys.exit("--def needs --chains")
        text = open(args.layout).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        places = {}
        for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
            places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
        pins = {}
        section = text[text.index("\nPINS "):text.index("END PINS")]
        for match in re.finditer(r"- (\S+) \+ NET.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.S):
            pins[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
        print(f"{'chain':<6} {'scan_in_x':>9} {'scan_out_x':>10} {'in_to_first':>11} {'last_to_out':>11}")
        for chain in record["chains"]:
            names = [flop["name"].replace("\\", "") for flop in chain["flops"]]
            ends = []
            for port, flop in ((chain["scan_in"], names[0]), (chain["scan_out"], names[-1])):
                if port not in pins or flop not in places:
                    sys.exit(f"no place for {port} or {flop} in {args.layout}")
                ends.append((pins[port][0], abs(pins[port][0] - places[flop][0]) + abs(pins[port][1] - places[flop][1])))
            print(f"{chain['scan_in'][8:-1]:<6} {ends[0][0]:>9.1f} {ends[1][0]:>10.1f} {ends[0][1]:>11.1f} {ends[1][1]:>11.1f}")


if __name__ == "__main__":
    main()
