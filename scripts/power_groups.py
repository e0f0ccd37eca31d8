#!/usr/bin/env python3
"""Power of a layout by group, by unit and by clock-tree level, from a per-instance power table."""

import argparse
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fakeram7?_")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKINV|INV)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PORTS = ("clk_core", "clk_fab")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
NET = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)$")

# Top-level units of kde_engine, by the first levels of an instance name
UNITS = (
    (re.compile(r"^g_set\[(\d)\]\.g_bank\["), "count banks, set {0} (g_set[{0}].g_bank)"),
    (re.compile(r"^g_copy\[(\d)\]\."), "lookup copy {0} (g_copy[{0}].u_copy)"),
    (re.compile(r"^g_pixel\[\d\]\.(g_detector\[\d\]\.)?u_acc_"), "accumulate normalizers, quantizers (g_pixel)"),
    (re.compile(r"^g_pixel\[\d\]\.(g_detector\[\d\]\.)?u_lkp_"), "lookup normalizers, quantizers (g_pixel)"),
    (re.compile(r"^(u_\w+)\."), "{0}"),
)
UNIT_TOP = "kde_engine registers (acc_*_r*, lkp_*_r*)"
UNIT_NONE = "unattributed"
UNIT_TREE = "clock tree above the gates"


def fail(message):
    sys.exit(f"power_groups: {message}")


def read_power(path):
    """Rows as {instance: (cell, internal, switching, leakage, total)} in watts."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path}: missing column {', '.join(missing)}")
    index = [header.index(column) for column in COLUMNS]
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}: {line[:100]}")
        instance, cell = fields[index[0]].lstrip("\\"), fields[index[1]]
        try:
            values = tuple(float(fields[i]) for i in index[2:])
        except ValueError:
            fail(f"{path}:{number}: not a number: {line[:100]}")
        if not instance or not cell:
            fail(f"{path}:{number}: empty instance or cell: {line[:100]}")
        if instance in rows:
            fail(f"{path}:{number}: instance {instance} listed twice")
        rows[instance] = (cell,) + values
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_netlist(path):
    """Instances as {name: (cell, {pin: [nets]})} and the nets of each assign, from a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    aliases = []
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if tokens[0] == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                fail(f"{path}: unparsed assign: {statement.strip()[:120]}")
            aliases.append((tokens[1], tokens[3]))
            continue
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            fail(f"{path}: unparsed statement: {statement.strip()[:120]}")
        cell, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"{path}: unparsed connection of {name}: {' '.join(tokens[position:position + 6])}")
            pin = tokens[position + 1]
            close = tokens.index(")", position + 3)
            nets = [token for token in tokens[position + 3:close] if token not in ("{", "}", ",")]
            if not all(NET.match(net) for net in nets):
                fail(f"{path}: unparsed connection of {name}: .{pin}({' '.join(tokens[position + 3:close])})")
            pins[pin] = [re.sub(r"\s+", "", net.lstrip("\\")) for net in nets]
            position = close + 1
        if name in instances:
            fail(f"{path}: instance {name} declared twice")
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances, aliases


def connectivity(instances, aliases):
    """Driver and loads of every net, with the nets of an assign merged."""
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)
    drivers, loads = {}, defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if net[0].isdigit():
                    continue
                net = root(net)
                if pin in OUTPUTS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return root, drivers, loads


def trace_clock_tree(instances, root, loads):
    """Clock-tree cells reached from the clock ports, with their level and clock."""
    level, clock_of = {}, {}
    for port in CLOCK_PORTS:
        pending = [(root(port), False)]
        while pending:
            net, gated = pending.pop()
            for name, pin in loads.get(net, ()):
                cell, pins = instances[name]
                if name in level:
                    continue
                if CLOCK_GATE.match(cell) and pin == "CLK":
                    level[name] = "gate"
                    output = "GCLK"
                elif BUFFER.match(cell) and pin == "A":
                    level[name] = "below" if gated else "above"
                    output = "Y"
                else:
                    continue
                clock_of[name] = port
                for out in pins.get(output, ()):
                    pending.append((root(out), gated or level[name] == "gate"))
    if not level:
        fail("no clock-tree cell found from " + " and ".join(CLOCK_PORTS))

    # A buffer whose clock reaches macro pins alone is the SRAM branch
    def leaves(name, seen):
        cell, pins = instances[name]
        found = set()
        for out in pins.get("GCLK" if CLOCK_GATE.match(cell) else "Y", ()):
            for load, pin in loads.get(root(out), ()):
                if load in level and load not in seen:
                    seen.add(load)
                    found |= leaves(load, seen)
                elif load not in level:
                    found.add("macro" if MACRO.match(instances[load][0]) else "other")
        return found

    for name in [name for name, kind in level.items() if kind != "gate"]:
        if leaves(name, {name}) == {"macro"}:
            level[name] = "sram"
    return level, clock_of


def unit_by_name(name):
    for pattern, label in UNITS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    if re.match(r"^(acc|lkp)_\w+_r\d", name):
        return UNIT_TOP
    return None


def attribute_units(instances, root, drivers, loads, level):
    """Unit of every instance: by its name, else by the units of the cells it drives, else of its drivers."""
    unit = {}
    for name in instances:
        if level.get(name) in ("above", "sram"):
            unit[name] = UNIT_TREE
        else:
            unit[name] = unit_by_name(name)
    named = {name for name, label in unit.items() if label}

    def neighbours(name, forward):
        cell, pins = instances[name]
        found = []
        for pin, nets in pins.items():
            if (pin in OUTPUTS) != forward:
                continue
            for net in nets:
                net = root(net)
                if forward:
                    found.extend(load for load, _ in loads.get(net, ()))
                elif net in drivers:
                    found.append(drivers[net])
        return found

    # Sinks first, because flow-inserted cells (buffers, clones, gates) serve the unit they feed
    for forward in (True, False):
        for _ in range(50):
            votes = {}
            for name in instances:
                if unit[name] is None:
                    labels = Counter(unit[other] for other in neighbours(name, forward)
                                     if unit.get(other) not in (None, UNIT_TREE))
                    if labels:
                        votes[name] = sorted(labels.items(), key=lambda item: (-item[1], item[0]))[0][0]
            if not votes:
                break
            unit.update(votes)
    for name in instances:
        if unit[name] is None:
            unit[name] = UNIT_NONE
    return unit, named


def group_of(cell, name, level):
    if MACRO.match(cell):
        return "SRAM macros"
    if name in level:
        return "clock tree"
    if REGISTER.match(cell):
        return "registers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tsv", required=True, help="per-instance power table of the power check")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist of the same layout")
    parser.add_argument("--title", default="", help="line printed above the tables")
    parser.add_argument("--macro-mw", type=float, default=3.0,
                        help="power that the sign-off configuration adds to each SRAM macro (mW)")
    args = parser.parse_args()

    rows = read_power(args.tsv)
    instances, aliases = read_netlist(args.netlist)
    missing = [name for name, (cell, _) in instances.items() if name not in rows and not PHYSICAL.match(cell)]
    if missing:
        fail(f"{len(missing)} netlist instances are not in {args.tsv}, such as {', '.join(sorted(missing)[:5])}")
    extra = [name for name, row in rows.items() if name not in instances and not PHYSICAL.match(row[0])]
    if extra:
        fail(f"{len(extra)} instances of {args.tsv} are not in the netlist, such as {', '.join(sorted(extra)[:5])}")
    mismatched = [name for name, (cell, _) in instances.items() if name in rows and rows[name][0] != cell]
    if mismatched:
        name = mismatched[0]
        fail(f"{len(mismatched)} instances have another cell in the table, such as {name}: "
             f"{instances[name][0]} against {rows[name][0]}")

    root, drivers, loads = connectivity(instances, aliases)
    level, clock_of = trace_clock_tree(instances, root, loads)
    macros = [name for name, (cell, _) in instances.items() if MACRO.match(cell)]
    for name in macros:
        net = root(instances[name][1]["clk"][0])
        if drivers.get(net) not in level:
            fail(f"clock pin of {name} is not driven by the clock tree")
    unit, named = attribute_units(instances, root, drivers, loads, level)

    if args.title:
        print(args.title)
        print()

    # GROUPS
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, _) in instances.items():
        entry = groups[group_of(cell, name, level)]
        entry[0] += 1
        for i in range(4):
            entry[i + 1] += rows[name][i + 1] * 1e3
    physical = sum(1 for row in rows.values() if PHYSICAL.match(row[0]))
    total = sum(entry[4] for entry in groups.values())
    allowance = args.macro_mw * len(macros)
    print("Power by group (mW)")
    print(f"{'group':<24}{'cells':>7}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}{'share':>8}")
    for group in ("SRAM macros", "clock tree", "registers", "logic"):
        count, internal, switching, leakage, power = groups[group]
        print(f"{group:<24}{count:>7}{internal:>10.3f}{switching:>11.3f}{leakage:>9.3f}{power:>9.3f}"
              f"{100 * power / total:>7.1f}%")
    sums = [sum(entry[i] for entry in groups.values()) for i in range(5)]
    print(f"{'sum of the table':<24}{sums[0]:>7}{sums[1]:>10.3f}{sums[2]:>11.3f}{sums[3]:>9.3f}{sums[4]:>9.3f}")
    print(f"{'SRAM allowance':<24}{len(macros):>7}{'':>30}{allowance:>9.3f}   ({args.macro_mw:g} mW per macro)")
    print(f"{'power with allowance':<24}{'':>37}{total + allowance:>9.3f}")
    print(f"fillers and taps: {physical} rows, not counted")
    print()

    # UNITS
    columns = ("SRAM macros", "clock tree", "registers", "logic")
    table = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, _) in instances.items():
        entry = table[unit[name]]
        entry[0] += 1
        entry[1] += name in named
        entry[2 + columns.index(group_of(cell, name, level))] += rows[name][4] * 1e3
    print("Power by unit (mW); cells without a unit in their name take the unit of the cells they drive")
    print(f"{'unit':<48}{'cells':>7}{'named':>7}{'SRAM':>8}{'clock':>8}{'regs':>8}{'logic':>8}"
          f"{'total':>9}{'share':>8}")
    for label, entry in sorted(table.items(), key=lambda item: -sum(item[1][2:])):
        power = sum(entry[2:])
        print(f"{label:<48}{entry[0]:>7}{entry[1]:>7}{entry[2]:>8.3f}{entry[3]:>8.3f}{entry[4]:>8.3f}"
              f"{entry[5]:>8.3f}{power:>9.3f}{100 * power / total:>7.1f}%")
    print()

    # CLOCK TREE BY LEVEL
    names = {"above": "buffers above the gates", "gate": "clock gates", "below": "buffers below the gates",
             "sram": "SRAM branches"}
    print("Clock tree by level (mW)")
    print(f"{'level':<26}{'clock':<10}{'cells':>7}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}"
          f"  cells by master")
    for kind in ("above", "gate", "below", "sram"):
        for port in CLOCK_PORTS:
            members = [name for name in level if level[name] == kind and clock_of[name] == port]
            if not members:
                continue
            sums = [sum(rows[name][i] for name in members) * 1e3 for i in range(1, 5)]
            masters = Counter(instances[name][0].replace("_ASAP7_75t", "") for name in members)
            listing = ", ".join(f"{cell} {count}" for cell, count in masters.most_common(4))
            print(f"{names[kind]:<26}{port:<10}{len(members):>7}{sums[0]:>10.3f}{sums[1]:>11.3f}{sums[2]:>9.3f}"
                  f"{sums[3]:>9.3f}  {listing}")
    tree = [rows[name][4] * 1e3 for name in level]
    print(f"{'clock tree':<36}{len(tree):>7}{'':>30}{sum(tree):>9.3f}")
    for name in sorted(macros):
        driver = drivers[root(instances[name][1]["clk"][0])]
        print(f"  {name:<40} clk from {driver} ({instances[driver][0]}, {level[driver]}), "
              f"{rows[driver][4] * 1e3:.4f} mW")


if __name__ == "__main__":
    main()
