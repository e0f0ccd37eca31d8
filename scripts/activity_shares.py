#!/usr/bin/env python3
"""Enabled shares of the SRAM macros and clock gates, from the activity probe's lines in a bench log."""

import argparse
import re
import sys
from collections import defaultdict

from power_groups import (CLOCK_GATE, MACRO, REGISTER, attribute_units, connectivity, read_netlist,
                          read_power, trace_clock_tree)

LINE = re.compile(r"^ACTIVITY (\S+(?: \S+)*?) cycles (\d+) enabled (\d+) window_cycles (\d+) "
                  r"window_enabled (\d+) unknown (\d+) window (\S+) (\S+)\s*$")
SELECT_LINE = re.compile(r"^SELECT (\S+) macros (\d+) cycles (\d+) idle (\d+) single (\d+) whole (\d+) faults (\d+)\s*$")
BANDS = ((0.0, 0.0, "0 %"), (0.0, 0.01, "up to 1 %"), (0.01, 0.10, "1 to 10 %"), (0.10, 0.50, "10 to 50 %"),
         (0.50, 0.90, "50 to 90 %"), (0.90, 0.999999, "90 to 100 %"), (0.999999, 1.0, "100 %"))


def fail(message):
    sys.exit(f"activity_shares: {message}")


def read_log(path, top):
    """Counts by instance name, with the bench's prefix and the probe's own name removed."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        fail(f"{path}: the bench did not pass")
    counts, window = {}, None
    for number, line in enumerate(lines, 1):
        if not line.startswith("ACTIVITY"):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed probe line: {line[:120]}")
        path_name = match.group(1).replace("\\", "").replace(" ", "")
        if not path_name.startswith(top + ".") or not path_name.endswith(".u_activity"):
            fail(f"{path}:{number}: probe outside {top}: {path_name}")
        name = path_name[len(top) + 1:-len(".u_activity")]
        values = [int(match.group(i)) for i in range(2, 7)]
        if values[0] == 0 or values[2] == 0:
            fail(f"{path}:{number}: {name} saw no clock edge in the run or in the window")
        if name in counts:
            fail(f"{path}:{number}: {name} reported twice")
        counts[name] = values
        window = (match.group(7), match.group(8))
    if not counts:
        fail(f"{path}: no probe lines")
    return counts, window


def read_select(path, top, macro_count):
    """The select probe's counts of every wrapper: macros, cycles, idle, single, whole, faults."""
    wrappers = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.startswith("SELECT"):
            continue
        match = SELECT_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed select line: {line[:120]}")
        name = match.group(1).replace("\\", "")
        if not name.startswith(top + "."):
            fail(f"{path}:{number}: select probe outside {top}: {name}")
        name = name[len(top) + 1:]
        if name in wrappers:
            fail(f"{path}:{number}: {name} reported twice")
        wrappers[name] = [int(match.group(i)) for i in range(2, 8)]
    if not wrappers:
        fail(f"{path}: no select lines")
    if sum(values[0] for values in wrappers.values()) != macro_count:
        fail(f"the select probes found {sum(values[0] for values in wrappers.values())} macros, the log has {macro_count}")
    return wrappers


def share(enabled, cycles):
    return enabled / cycles if cycles else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="bench log with the probe's lines")
    parser.add_argument("--top", default="kde_engine_tb.dut", help="hierarchy of the design in the bench")
    parser.add_argument("--netlist", help="final netlist, for the registers behind each clock gate")
    parser.add_argument("--tsv", help="per-instance power table of the same netlist")
    parser.add_argument("--title", default="")
    parser.add_argument("--list", help="file for the table of every clock gate")
    parser.add_argument("--largest", type=int, default=25, help="clock gates listed by driven registers")
    parser.add_argument("--gated", action="store_true",
                        help="fail unless every macro sees a clock edge only with ce_in high")
    parser.add_argument("--macros", type=int, default=10, help="SRAM macros of the design")
    parser.add_argument("--select", action="store_true",
                        help="fail unless every access enabled the macros that the select probe expects")
    args = parser.parse_args()

    counts, window = read_log(args.log, args.top)
    if args.title:
        print(args.title)
        print()

    # SRAM MACROS
    macros = sorted(name for name in counts if name.endswith("u_ram"))
    if len(macros) != args.macros:
        fail(f"{len(macros)} SRAM macros in the log, the design has {args.macros}")
    width = max([36] + [len(name) + 2 for name in macros])
    print(f"SRAM ce_in share (clock edges with ce_in high); window {window[0]} to {window[1]} ns")
    print(f"{'macro':<{width}}{'cycles':>8}{'ce_in':>8}{'share':>8}{'window':>9}{'ce_in':>8}{'share':>8}{'unknown':>9}")
    for name in macros:
        cycles, enabled, window_cycles, window_enabled, unknown = counts[name]
        print(f"{name:<{width}}{cycles:>8}{enabled:>8}{100 * share(enabled, cycles):>7.1f}%{window_cycles:>9}"
              f"{window_enabled:>8}{100 * share(window_enabled, window_cycles):>7.1f}%{unknown:>9}")
    if args.gated:
        open_edges = {name: counts[name][0] - counts[name][1] for name in macros}
        faults = [name for name in macros if open_edges[name] or counts[name][4]]
        for name in faults:
            print(f"FAIL {name}: {open_edges[name]} clock edges with ce_in low, {counts[name][4]} with ce_in unknown")
        if faults:
            fail(f"SRAM GATING FAIL: {len(faults)} of {len(macros)} macros are clocked with ce_in low")
        print("SRAM GATING PASS: every macro is clocked only with ce_in high")

    # MACRO SELECT
    # A wrapper of two macros is a count bank, whose accesses each enable one; a wrapper of four is a
    # lookup copy, whose reads each enable one quarter and whose line writes all four.
    if args.select:
        wrappers = read_select(args.log, args.top, len(macros))
        print()
        print("Macros enabled by each access (cycles of the wrapper's clock)")
        print(f"{'wrapper':<{width}}{'macros':>7}{'cycles':>8}{'idle':>8}{'one':>8}{'all':>8}{'faults':>8}")
        faults = []
        for name, (count, cycles, idle, single, whole, wrong) in sorted(wrappers.items()):
            print(f"{name:<{width}}{count:>7}{cycles:>8}{idle:>8}{single:>8}{whole:>8}{wrong:>8}")
            if wrong or idle + single + whole != cycles or not single or (count == 4) != bool(whole) \
                    or count not in (2, 4):
                faults.append(name)
        for name in faults:
            count, cycles, idle, single, whole, wrong = wrappers[name]
            print(f"FAIL {name}: {wrong} cycles enabled other macros than the access needs ({single} accesses of "
                  f"one macro, {whole} of all, {idle} idle cycles in {cycles})")
        if faults:
            fail(f"MACRO SELECT FAIL: {len(faults)} of {len(wrappers)} wrappers")
        banks = [values for values in wrappers.values() if values[0] == 2]
        copies = [values for values in wrappers.values() if values[0] == 4]
        print(f"MACRO SELECT PASS: {len(banks)} count banks enabled one macro in each of "
              f"{sum(values[3] for values in banks)} accesses; {len(copies)} lookup copies one quarter in each of "
              f"{sum(values[3] for values in copies)} reads and all four in each of {sum(values[4] for values in copies)} "
              f"line writes")
    gates = {name: values for name, values in counts.items() if name not in macros}
    if not args.netlist:
        if gates:
            fail(f"{len(gates)} clock gates in the log; give --netlist to report them")
        return

    # CLOCK GATES
    instances, aliases = read_netlist(args.netlist)
    root, drivers, loads = connectivity(instances, aliases)
    level, clock_of = trace_clock_tree(instances, root, loads)
    unit, _ = attribute_units(instances, root, drivers, loads, level)
    netlist_gates = sorted(name for name, (cell, _) in instances.items() if CLOCK_GATE.match(cell))
    missing = [name for name in netlist_gates if name not in gates]
    if missing:
        fail(f"{len(missing)} clock gates of the netlist have no probe line, such as {missing[0]}")
    unknown_names = [name for name in gates if name not in instances]
    if unknown_names:
        fail(f"{len(unknown_names)} probe lines name no netlist instance, such as {unknown_names[0]}")
    power = read_power(args.tsv) if args.tsv else {}

    def behind(name):
        """Registers and macros clocked through a gate, and the power of the gate with its buffers (mW)."""
        registers, macro_count, milliwatts = 0, 0, power[name][4] * 1e3 if power else 0.0
        pending = [name]
        while pending:
            cell, pins = instances[pending.pop()]
            for out in pins.get("GCLK" if CLOCK_GATE.match(cell) else "Y", ()):
                for load, pin in loads.get(root(out), ()):
                    load_cell = instances[load][0]
                    if load in level and not CLOCK_GATE.match(load_cell):
                        pending.append(load)
                        milliwatts += power[load][4] * 1e3 if power else 0.0
                    elif REGISTER.match(load_cell) and pin == "CLK":
                        registers += 1
                    elif MACRO.match(load_cell):
                        macro_count += 1
        return registers, macro_count, milliwatts

    rows = []
    for name in netlist_gates:
        cycles, enabled, window_cycles, window_enabled, unknown = gates[name]
        registers, macro_count, milliwatts = behind(name)
        rows.append((name, instances[name][0], clock_of[name], unit[name], registers, macro_count, milliwatts,
                     share(enabled, cycles), share(window_enabled, window_cycles), unknown))

    print()
    print(f"Clock gates by enabled share in the window ({len(rows)} gates; share of the gate's own clock edges "
          f"with ENA | SE latched high)")
    print(f"{'band':<14}{'gates':>7}{'registers':>11}{'per gate':>10}{'run share':>11}{'mW':>9}  (run share weighted by registers; mW: gates and their buffers)")
    for low, high, label in BANDS:
        members = [row for row in rows if (row[8] == 0.0 if high == 0.0 else low < row[8] <= high)]
        registers = sum(row[4] for row in members)
        whole = sum(row[4] * row[7] for row in members) / registers if registers else 0.0
        average = registers / len(members) if members else 0.0
        print(f"{label:<14}{len(members):>7}{registers:>11}{average:>10.1f}{100 * whole:>10.1f}%"
              f"{sum(row[6] for row in members):>9.3f}")
    registers = sum(row[4] for row in rows)
    weighted = sum(row[4] * row[8] for row in rows) / registers if registers else 0.0
    print(f"{'all':<14}{len(rows):>7}{registers:>11}{registers / len(rows):>10.1f}"
          f"{'':>11}{sum(row[6] for row in rows):>9.3f}")
    print(f"register-weighted enabled share in the window: {100 * weighted:.1f} %")
    if any(row[9] for row in rows):
        print(f"gates with an unknown enable at some edge: {sum(1 for row in rows if row[9])}")

    print()
    print("Clock gates by unit (window)")
    print(f"{'unit':<48}{'gates':>7}{'registers':>11}{'weighted share':>16}{'mW':>9}")
    by_unit = defaultdict(list)
    for row in rows:
        by_unit[row[3]].append(row)
    for label, members in sorted(by_unit.items(), key=lambda item: -sum(row[4] for row in item[1])):
        count = sum(row[4] for row in members)
        weighted = sum(row[4] * row[8] for row in members) / count if count else 0.0
        print(f"{label:<48}{len(members):>7}{count:>11}{100 * weighted:>15.1f}%"
              f"{sum(row[6] for row in members):>9.3f}")

    print()
    largest = sorted(rows, key=lambda row: (-row[4], row[0]))[:args.largest]
    width = max(len(row[0]) for row in largest) + 2
    print(f"The {args.largest} clock gates with the most registers behind them (mW: the gate and its buffers)")
    print(f"{'gate':<{width}}{'cell':<20}{'unit':<46}{'regs':>6}{'run':>8}{'window':>8}{'mW':>8}")
    for row in largest:
        print(f"{row[0]:<{width}}{row[1]:<20}{row[3]:<46}{row[4]:>6}{100 * row[7]:>7.1f}%{100 * row[8]:>7.1f}%"
              f"{row[6]:>8.4f}")

    if args.list:
        with open(args.list, "w") as table:
            table.write("gate\tcell\tclock\tunit\tregisters\tmacros\tgate_tree_mw\trun_share\twindow_share\t"
                        "unknown_edges\n")
            for row in rows:
                table.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.5f}"
                                      for value in row) + "\n")
        print(f"\nevery gate: {args.list}")


if __name__ == "__main__":
    main()
