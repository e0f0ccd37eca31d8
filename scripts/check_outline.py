#!/usr/bin/env python3
import argparse
import re
import sys

# Physical-only cells that do not count as used area
UNCOUNTED = re.compile(r"^(FILLER|FILL|DECAP)")


def read_lef(paths):
    sizes = {}
    grid = None
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif words[0] == "MACRO" or words[0] == "SITE" and macro is None:
                macro = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, grid


def read_def(path):
    design = {"rows": [], "components": []}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
                design["die_points"] = len(xs)
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        else:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parts = statement.split()
                if parts[0] == "-":
                    design["components"].append((parts[1], parts[2]))
                statement = ""
    return design


def core_box(design, sizes):
    boxes = []
    for row in design["rows"]:
        site, x, y = row[2], int(row[3]), int(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x = int(row[11]) if len(row) > 11 else 0
        width, height = sizes[site]
        dbu = design["dbu"]
        boxes.append((x, y, x + max(count_x * step_x, round(width * dbu)), y + count_y * round(height * dbu)))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def measure(path, sizes, grid, aspect):
    design = read_def(path)
    dbu = design["dbu"]
    failures = []
    if design.get("die_points") != 2:
        failures.append("die area is not given as a rectangle")
    if not design["rows"]:
        failures.append("no rows")
        return design, None, failures
    for row in design["rows"]:
        if row[2] not in sizes:
            failures.append(f"no LEF size for site {row[2]}")
            return design, None, failures

    # OUTLINE
    die = design["die"]
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    step = round(grid * dbu)
    off_grid = [value for value in die if value % step]
    if off_grid:
        failures.append(f"die corner off the {grid} um grid: {off_grid}")
    wanted = round(aspect * width / grid) * grid
    print(f"{path}: die {width:.3f} x {height:.3f} um, height / width {height / width:.5f}, "
          f"wanted height {wanted:.3f} um")
    if abs(height - wanted) > grid * 1.001:
        failures.append(f"die height {height:.3f} um is not {aspect} x {width:.3f} um on the {grid} um grid")

    # UTILIZATION
    core = core_box(design, sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    counted = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    missing = set()
    for name, master in design["components"]:
        if UNCOUNTED.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("TAPCELL"):
            counted["taps"] += area
        elif master.startswith("fakeram"):
            counted["macros"] += area
        else:
            counted["cells"] += area
    if missing:
        failures.append(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[:3]}")
    utilization = sum(counted.values()) / core_area
    design["counted"], design["core_area"] = counted, core_area
    print(f"{path}: core {(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um, "
          f"cells {counted['cells']:.1f} um2, taps {counted['taps']:.1f} um2, macros {counted['macros']:.1f} um2, "
          f"utilization {100 * utilization:.2f} %")
    return design, utilization, failures


def netlist_cell_area(path, sizes):
    """Standard-cell area of a synthesized netlist, taps and macros aside."""
    area, missing = 0.0, set()
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", open(path).read(), re.M):
        if UNCOUNTED.match(master) or master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    return area, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout to judge")
    parser.add_argument("--start-def", help="first floorplan, held to the starting utilization")
    parser.add_argument("--start-netlist", help="synthesized netlist whose cells, with the first floorplan's "
                        "taps and macros, give the starting utilization (the scan swap comes after it)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--aspect", type=float, default=1.2)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--tolerance", type=float, default=0.01, help="of the starting utilization, absolute")
    args = parser.parse_args()

    sizes, grid = read_lef(args.lef)
    if grid is None:
        print("FAIL no MANUFACTURINGGRID in the LEF files")
        return 1
    failures = []

    design, utilization, found = measure(args.def_file, sizes, grid, args.aspect)
    failures += found
    if args.start_def:
        start, start_utilization, found = measure(args.start_def, sizes, grid, args.aspect)
        failures += found
        if args.start_netlist and start_utilization is not None:
            cells, missing = netlist_cell_area(args.start_netlist, sizes)
            if missing:
                failures.append(f"no LEF size for {len(missing)} netlist masters, such as {sorted(missing)[:3]}")
            counted = start["counted"]
            start_utilization = (cells + counted["taps"] + counted["macros"]) / start["core_area"]
            print(f"{args.start_netlist}: cells {cells:.1f} um2, starting utilization {100 * start_utilization:.2f} %")
        if start["die"] != design["die"]:
            failures.append(f"die {design['die']} differs from the first floorplan's {start['die']}")
        if start_utilization is not None and abs(start_utilization - args.utilization) > args.tolerance:
            failures.append(f"starting utilization {100 * start_utilization:.2f} % is not "
                            f"{100 * args.utilization:.0f} +- {100 * args.tolerance:.0f} %")

    for failure in failures:
        print("FAIL " + failure)
    print("OUTLINE FAIL" if failures else "OUTLINE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
