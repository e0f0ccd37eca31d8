#!/usr/bin/env python3

import argparse
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*(;\s*#.*)?$", line)
            if match:
                settings.setdefault(match.group(1), match.group(2).strip("{}"))
    return settings


def read_reference_pins(path):
    """Pin shapes of an earlier release as its floorplan copy lists them."""
    text = open(path).read()
    die = [int(value) for value in re.search(r"set release_die \{([^}]*)\}", text).group(1).split()]
    pins = []
    for name, layer, x1, y1, x2, y2 in re.findall(r"\{(\S+)\} \w+ (M\d) (-?\d+) (-?\d+) (-?\d+) (-?\d+)", text):
        x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
        pins.append((name, layer, (x1 + x2) / 2, (y1 + y2) / 2))
    return die, pins


def edge_order(die, pins):
    """Names and layers along each edge, west and east from south to north, south and north from west to east."""
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, layer, x, y in pins:
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((y if edge in ("west", "east") else x, name, layer))
    return {edge: [(name, layer) for _, name, layer in sorted(entries)] for edge, entries in edges.items()}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "blockages": [], "rows": []}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


def parse_statement(design, section, text):
    words = text.split()
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        component = {"name": words[1].replace("\\", ""), "master": words[2]}
        if match:
            component.update(status=match.group(1), x=float(match.group(2)), y=float(match.group(3)),
                             orient=match.group(4))
        design["components"].append(component)
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", text)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        design["pins"].append({"name": words[1], "layer": layer.group(1) if layer else None,
                               "x": float(place.group(2)) if place else None,
                               "y": float(place.group(3)) if place else None})
    elif section == "BLOCKAGES" and "PLACEMENT" in words:
        numbers = [float(value) for value in re.findall(r"-?\d+", text.split("RECT", 1)[1])]
        design["blockages"].append(numbers[:4])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="settings files, the first one's values first")
    parser.add_argument("--pin-reference", help="an earlier release's floorplan copy, whose pin edges, layers and order must hold")
    parser.add_argument("--split-columns", action="store_true",
                        help="every macro column spans the core with one gap in its middle")
    parser.add_argument("--column-gaps", type=int, default=0,
                        help="every macro column spans the core with this many gaps wider than two rows")
    parser.add_argument("--pairs", action="store_true",
                        help="macros closer than two rows are the two halves of one memory")
    parser.add_argument("--edge-tolerance", type=float, default=1e-3,
                        help="how far (um) the end macros of a column may stand inside the core's edges")
    parser.add_argument("--macros", type=int, default=10, help="number of macros")
    parser.add_argument("--copy-orient", nargs="+", default=["N"],
                        help="orientation of each lookup copy's macros, by copy index (the last one for the rest)")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    if args.split_columns:
        args.column_gaps = 1

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    failures = []

    def fail(text):
        failures.append(text)
        print("FAIL " + text)

    # OUTLINE AND UTILIZATION
    die = [value / dbu for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["aspect_ratio"])
    if abs(height / width - aspect) > 0.005 * aspect:
        fail(f"outline {width:.3f} x {height:.3f} um is not {aspect} times as high as wide")
    if "die_size" in settings:
        wanted = [float(value) for value in settings["die_size"].split()]
        if abs(width - wanted[0]) > 1e-3 or abs(height - wanted[1]) > 1e-3:
            fail(f"outline {width:.3f} x {height:.3f} um is not the derivative's {wanted[0]:.3f} x {wanted[1]:.3f} um")
    elif args.pin_reference:
        reference_die = [value / dbu for value in read_reference_pins(args.pin_reference)[0]]
        if any(abs(a - b) > 1e-3 for a, b in zip(die, reference_die)):
            fail(f"outline {width:.3f} x {height:.3f} um is not the reference's "
                 f"{reference_die[2] - reference_die[0]:.3f} x {reference_die[3] - reference_die[1]:.3f} um")
    rows = []
    for row in design["rows"]:
        site = row[2]
        x, y, count, step = float(row[3]), float(row[4]), int(row[7]), float(row[11])
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
    row_height = sizes[site][1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    missing = set()
    for component in design["components"]:
        # fill cells of a routed layout take up what the cells leave
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        if component["master"] in sizes:
            w, h = sizes[component["master"]]
            cell_area += w * h
        else:
            missing.add(component["master"])
    if missing:
        fail(f"no LEF size for {sorted(missing)[:5]}")
    utilization = cell_area / core_area
    target = float(settings["utilization"])
    print(f"outline {width:.3f} x {height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"utilization {100 * utilization:.1f}% (start {100 * target:.1f}%)")
    if not target <= utilization <= target + 0.15:
        fail(f"placed utilization {100 * utilization:.1f}% is outside {100 * target:.1f}% to {100 * target + 15:.1f}%")

    # MACROS
    halo = float(settings["macro_halo"])
    bank_master = settings["count_bank_master"]
    copy_master = settings["lookup_copy_master"]
    macros = [c for c in design["components"] if c["master"] in (bank_master, copy_master)]
    if len(macros) != args.macros:
        fail(f"{len(macros)} macros instead of {args.macros}")
    cells = [c for c in design["components"] if c not in macros and "x" in c]
    for macro in macros:
        w, h = sizes[macro["master"]]
        box = (macro["x"] / dbu, macro["y"] / dbu, macro["x"] / dbu + w, macro["y"] / dbu + h)
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if macro["orient"] not in ORIENTATIONS:
            fail(f"macro {macro['name']} is turned ({macro['orient']})")
        first_index = int(re.search(r"\d+", macro["name"]).group())
        if macro["master"] == bank_master:
            wanted = "FN" if first_index == 0 else "N"
        else:
            wanted = args.copy_orient[min(first_index, len(args.copy_orient) - 1)]
        if macro["orient"] != wanted:
            fail(f"macro {macro['name']} is {ORIENTATIONS.get(macro['orient'], macro['orient'])}, "
                 f"not {ORIENTATIONS[wanted]}")
        covered = any(b[0] / dbu <= keep_out[0] + 1e-3 and b[1] / dbu <= keep_out[1] + 1e-3 and
                      b[2] / dbu >= keep_out[2] - 1e-3 and b[3] / dbu >= keep_out[3] - 1e-3
                      for b in design["blockages"])
        if not covered:
            fail(f"macro {macro['name']} has no placement blockage of {halo} um around it")
        for cell in cells:
            if cell["master"] not in sizes or cell["master"].startswith(settings["tap_cell"]):
                continue
            cw, ch = sizes[cell["master"]]
            cell_box = (cell["x"] / dbu, cell["y"] / dbu, cell["x"] / dbu + cw, cell["y"] / dbu + ch)
            if overlaps(cell_box, keep_out):
                fail(f"cell {cell['name']} lies in the keep-out of {macro['name']}")
                break

    # MACRO COLUMNS
    # Macros of one column never abut. With split columns, each column reaches both core edges and
    # has one gap wider than two rows, the other macros standing one row apart.
    columns = {}
    for macro in macros:
        w, h = sizes[macro["master"]]
        columns.setdefault(round(macro["x"] / dbu, 3), []).append((macro["y"] / dbu, macro["y"] / dbu + h, macro["name"]))
    for x, stack in sorted(columns.items()):
        stack.sort()
        gaps = [(upper[0] - lower[1], lower[2], upper[2]) for lower, upper in zip(stack, stack[1:])]
        for gap, lower, upper in gaps:
            if gap < row_height - 1e-3:
                fail(f"macros {lower} and {upper} stand {gap:.3f} um apart, less than a row")
        if args.pairs:
            for gap, lower, upper in gaps:
                if gap <= 2 * row_height + 1e-3 and re.sub(r"\d+(?=\D*$)", "", lower) != re.sub(r"\d+(?=\D*$)", "", upper):
                    fail(f"macros {lower} and {upper} stand {gap:.3f} um apart but are not halves of one memory")
        if args.column_gaps:
            if not (0 <= stack[0][0] - core[1] <= args.edge_tolerance and 0 <= core[3] - stack[-1][1] <= args.edge_tolerance):
                fail(f"the macro column at x {x:.3f} um spans {stack[0][0]:.3f} to {stack[-1][1]:.3f} um, "
                     f"not the core's {core[1]:.3f} to {core[3]:.3f} um")
            wide = [gap for gap, _, _ in gaps if gap > 2 * row_height + 1e-3]
            if len(wide) != args.column_gaps:
                fail(f"the macro column at x {x:.3f} um has {len(wide)} gaps wider than two rows, not {args.column_gaps}")
            print(f"macro column at x {x:.3f} um: {len(stack)} macros, gaps "
                  + ", ".join(f"{gap:.3f}" for gap, _, _ in gaps) + " um")

    # PINS
    sides = {"acc_": ("west", settings["west_layers"]), "lkp_": ("west", settings["west_layers"]),
             "flg_": ("east", settings["east_layers"])}
    middle = (die[1] + die[3]) / 2
    for pin in design["pins"]:
        name = pin["name"]
        if name in ("VDD", "VSS"):
            if pin["layer"] != "M9":
                fail(f"supply pin {name} is on {pin['layer']}, not on M9")
            continue
        side, layers = next((sides[p] for p in sides if name.startswith(p)), ("south", settings["south_layers"]))
        if pin["x"] is None:
            fail(f"pin {name} is not placed")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        edge = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5, "south": abs(y - die[1]) < 0.5}
        if not edge[side]:
            fail(f"pin {name} at ({x:.2f}, {y:.2f}) is not on the {side} edge")
        if pin["layer"] not in layers.split():
            fail(f"pin {name} is on {pin['layer']}, not on {layers}")
        if name.startswith("acc_") and y < middle or name.startswith("lkp_") and y > middle:
            fail(f"pin {name} is in the wrong half of the west edge")

    # PIN ORDER AND CORNERS
    signal_pins = [(pin["name"], pin["layer"], pin["x"] / dbu, pin["y"] / dbu) for pin in design["pins"]
                   if pin["x"] is not None and pin["name"] not in ("VDD", "VSS")]
    if args.pin_reference:
        reference_die, reference_pins = read_reference_pins(args.pin_reference)
        reference = edge_order(reference_die, reference_pins)
        placed_order = edge_order(die, signal_pins)
        for edge in reference:
            if placed_order[edge] != reference[edge]:
                first = next((index for index, (a, b) in enumerate(zip(placed_order[edge], reference[edge])) if a != b),
                             min(len(placed_order[edge]), len(reference[edge])))
                fail(f"pins on the {edge} edge differ from the reference at position {first} "
                     f"({len(placed_order[edge])} pins against {len(reference[edge])})")
        print("pin edges, layers and order: " + ", ".join(f"{edge} {len(placed_order[edge])}" for edge in placed_order))
    if "pin_corner_margin" in settings:
        margin = float(settings["pin_corner_margin"])
        for name, layer, x, y in signal_pins:
            along = min(y - die[1], die[3] - y) if min(x - die[0], die[2] - x) < 0.5 else min(x - die[0], die[2] - x)
            if along < margin:
                fail(f"pin {name} stands {along:.3f} um from a corner, under {margin} um")

    # SCAN PORT PAIRS
    # Each chain's scan_in and scan_out sit side by side on the south edge, with no pin between them
    placed = {pin["name"]: pin for pin in design["pins"] if pin["x"] is not None}
    south = sorted((pin["x"] / dbu, name) for name, pin in placed.items() if abs(pin["y"] / dbu - die[1]) < 0.5)
    chains = sorted(int(name[8:-1]) for name in placed if name.startswith("scan_in["))
    if not chains:
        fail("no placed scan_in ports")
    for index in chains:
        pair = [f"scan_in[{index}]", f"scan_out[{index}]"]
        if pair[1] not in placed:
            fail(f"{pair[1]} is not placed")
            continue
        xs = [placed[name]["x"] / dbu for name in pair]
        between = [name for x, name in south if min(xs) < x < max(xs)]
        if abs(xs[0] - xs[1]) > float(settings["scan_port_spacing"]) + 0.01 or between:
            fail(f"{pair[0]} at x {xs[0]:.3f} and {pair[1]} at x {xs[1]:.3f} are not side by side"
                 + (f" ({between[0]} between)" if between else ""))
        elif placed[pair[0]]["layer"] != placed[pair[1]]["layer"]:
            fail(f"{pair[0]} and {pair[1]} are on different layers")
    print(f"scan port pairs {len(chains)}")

    # ROUTING LAYERS
    for key in ("signal_layers", "clock_layers"):
        low, high = (int(layer[1:]) for layer in settings[key].split("-"))
        if low < 1 or high > 7:
            fail(f"{key} {settings[key]} leave M1 to M7")

    # SCAN FLOPS
    masters = [c["master"] for c in design["components"]]
    scan = sum(m.startswith("SDFH") for m in masters)
    plain = sum(m.startswith(("DFFHQ", "DFFL")) for m in masters)
    print(f"scan flops {scan}, flops without scan {plain}")
    if not scan or plain:
        fail(f"{scan} scan flops and {plain} flops without a scan input")

    print(f"{len(failures)} failed" if failures else "floorplan and scan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
