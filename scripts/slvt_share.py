#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Every standard-cell instance counts once, whatever its size. Physical-only cells and macros are
# left out. The threshold voltage is the suffix of the ASAP7 cell name.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
MACRO = re.compile(r"^fakeram")
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "logic", "parameter", "localparam", "defparam", "specify", "endspecify", "timeunit"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S")


def read_modules(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    modules = {}
    current = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            current = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            current = modules.setdefault(tokens[1], [])
            continue
        if current is None or tokens[0] in KEYWORDS:
            continue
        # An instance: type, optional parameters, name, connections
        position = 1
        if position < len(tokens) and tokens[position] == "#":
            depth = 0
            while position < len(tokens):
                position += 1
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            current.append((tokens[0], tokens[position]))
    return modules


def count_cells(modules, top, counts, unknown):
    for cell, _name in modules[top]:
        if cell in modules:
            count_cells(modules, cell, counts, unknown)
        elif PHYSICAL.match(cell):
            counts["physical"] += 1
        elif MACRO.match(cell):
            counts["macro"] += 1
        else:
            flavour = next((name for suffix, name in FLAVOURS.items() if cell.endswith(suffix)), None)
            if flavour is None:
                unknown[cell] += 1
            else:
                counts[flavour] += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="kde_engine")
    parser.add_argument("--max-share", type=float, default=0.35)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        print(f"FAIL no module {args.top} in {args.netlist}")
        return 1
    counts = collections.Counter()
    unknown = collections.Counter()
    count_cells(modules, args.top, counts, unknown)

    cells = sum(counts[name] for name in FLAVOURS.values())
    print(f"{args.netlist}: standard cells {cells} (LVT {counts['LVT']}, SLVT {counts['SLVT']}, "
          f"RVT {counts['RVT']}, SRAM {counts['SRAM']}); left out: {counts['macro']} macros, "
          f"{counts['physical']} tap, fill and decap cells")
    failures = []
    if unknown:
        failures.append(f"{sum(unknown.values())} instances of cells with no threshold suffix, "
                        f"such as {sorted(unknown)[:3]}")
    if not cells:
        failures.append("no standard cells found")
    else:
        share = counts["SLVT"] / cells
        print(f"SLVT share {100 * share:.1f} % (limit {100 * args.max_share:.0f} %)")
        if share > args.max_share:
            failures.append(f"SLVT share {100 * share:.1f} % is over {100 * args.max_share:.0f} %")
    for failure in failures:
        print("FAIL " + failure)
    print("SLVT FAIL" if failures else "SLVT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
