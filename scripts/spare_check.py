#!/usr/bin/env python3
import argparse
import json
import re
import sys

import numpy as np

PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
PHYSICAL_CLASS = re.compile(r"^(CORE (WELLTAP|SPACER|ANTENNACELL)|ENDCAP)")
CLOCK_TREE_MASTER = re.compile(r"^(BUF|CKINV|INV|HB)")
INVERTER_MASTER = re.compile(r"^(CKINV|INV)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")

# Repair leaves buffers, hold buffers and inverter pairs in the scan enable tree, and buffers and
# inverter pairs between a QN and the next SI (a scan_in port and the first SI, the last QN and a
# scan_out port), so both paths are followed through them, the scan path from either end. Where the
# QN also drives logic, the repair's buffers and inverters on the way to an SI have other loads too.
SCAN_ENABLE_MASTER = re.compile(r"^(BUF|HB|CKINV|INV)")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
MAX_SCAN_BUFFERS = 16

# Spare flops and gates are left free for the tree builder, so repair may resize them or change
# their threshold voltage. Any scan flop or clock gate of the library is taken and counted.
FREE_MASTERS = {"flop": "SDFH", "icg": "ICGx"}
REGION_NAMES = ["west_band", "update_channel", "lookup_channel", "east_strip"]
CLOCK_PORTS = ["clk_core", "clk_fab"]
GATE_PINS = {"ENA", "SE", "CLK", "GCLK"}
FLOP_PINS = {"D", "SE", "CLK", "SI", "QN"}
SWAPPED = {"E", "W", "FE", "FW"}

# DEF statements outside the sections that are read
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY"}
# Sections that hold nothing the check needs
SKIPPED = {"VIAS", "REGIONS", "BLOCKAGES", "SPECIALNETS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
           "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"}


# GROUP FILE
def read_tcl_values(path):
    text = open(path).read()
    values = {}
    for match in re.finditer(r"^[ \t]*set[ \t]+(\w+)[ \t]+", text, re.M):
        start = match.end()
        if text.startswith("{", start):
            depth = 0
            for index in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    break
            else:
                raise ValueError(f"unbalanced braces in the value of {match.group(1)}")
            values[match.group(1)] = text[start + 1:index].split()
        else:
            values[match.group(1)] = [re.match(r"[^\s;]*", text[start:]).group()]
    return values


def read_mix(path):
    values = read_tcl_values(path)
    roles = {"spare_logic": "logic", "spare_tie_low": "tielo", "spare_tie_high": "tiehi", "spare_gate": "icg",
             "spare_flops": "flop"}
    missing = [name for name in list(roles) + ["spare_prefix", "spare_columns", "spare_fab_groups"] if name not in values]
    if missing:
        raise ValueError(f"no {', '.join(missing)}")
    mix = {}
    for name, role in roles.items():
        words = values[name]
        if not words or len(words) % 2:
            raise ValueError(f"{name} is not a list of suffix and master pairs")
        if role != "logic" and role != "flop" and len(words) != 2:
            raise ValueError(f"{name} names more than one cell")
        for suffix, master in zip(words[0::2], words[1::2]):
            if suffix in mix:
                raise ValueError(f"suffix {suffix} given twice")
            mix[suffix] = (master, role)

    # kinds, where a suffix loses its index if others share the stem (inv0 and inv1 are inv)
    stems = {}
    for suffix in mix:
        stems.setdefault(re.sub(r"\d+$", "", suffix), []).append(suffix)
    kinds = {}
    for stem, suffixes in stems.items():
        for suffix in suffixes:
            kinds[suffix] = stem if len(suffixes) > 1 else suffix
    columns = [int(word) for word in values["spare_columns"]]
    return mix, kinds, values["spare_prefix"][0], columns, int(values["spare_fab_groups"][0])


# LEF
def read_lef(paths, failures):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            failures.append(f"cannot read LEF {path}: {error.strerror}")
            continue
        with handle:
            macro_name = macro = pin_name = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro_name = words[1]
                    macro = masters[macro_name] = {"class": "", "size": None, "pins": {}}
                    pin = None
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif words[1] == macro_name:
                        macro = None
                elif pin is None and key == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(";").strip()
                elif pin is None and key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin_name = words[1]
                    pin = macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
    return masters


def signal_pins(macro, direction=None):
    return [name for name, pin in macro["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and (direction is None or pin["direction"] == direction)]


# DEF
class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.components = {}  # name: (master, (x, y, orientation) or None)
        self.ports = {}  # name: (net, direction)
        self.nets = {}  # name: [(instance, pin)], a port as ("PIN", name)
        self.pin_net = {}


def statement_lines(lines, first):
    text = first
    while not text.rstrip().endswith(";"):
        number, line = next(lines)
        text += " " + line
    return text.split()


def read_components(layout, lines, failures):
    count = 0
    statement = []
    for number, line in lines:
        stripped = line.strip()
        if not statement:
            if not stripped:
                continue
            if stripped.startswith("END COMPONENTS"):
                return count
            if not stripped.startswith("-"):
                failures.append(f"{layout.path} line {number}: component statement not understood")
                return None
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        words = " ".join(statement).split()
        statement = []
        count += 1
        if len(words) < 4 or words[3] not in ("+", ";"):
            failures.append(f"{layout.path} line {number}: component statement not understood")
            continue
        location = None
        for index in range(3, len(words) - 5):
            if words[index] in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        layout.components[words[1]] = (words[2], location)
    failures.append(f"{layout.path}: no END COMPONENTS")
    return None


def read_pins(layout, lines, failures):
    count = 0
    statement = []
    for number, line in lines:
        stripped = line.strip()
        if not statement:
            if not stripped:
                continue
            if stripped.startswith("END PINS"):
                return count
            if not stripped.startswith("-"):
                failures.append(f"{layout.path} line {number}: pin statement not understood")
                return None
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        words = " ".join(statement).split()
        statement = []
        count += 1
        net = direction = None
        for index in range(2, len(words) - 1):
            if words[index - 1] == "+" and words[index] == "NET":
                net = words[index + 1]
            elif words[index - 1] == "+" and words[index] == "DIRECTION":
                direction = words[index + 1]
        layout.ports[words[1]] = (net, direction)
    failures.append(f"{layout.path}: no END PINS")
    return None


def read_nets(layout, lines, failures):
    # Only the connections ahead of the first "+" are read. The routing after it is passed over line by
    # line without splitting, because it is most of a routed DEF.
    count = 0
    net = None
    wiring = False
    nets, pin_net = layout.nets, layout.pin_net
    for number, line in lines:
        if wiring:
            if line.rstrip().endswith(";"):
                net, wiring = None, False
            continue
        words = line.split()
        if net is None:
            if not words:
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                return count
            if words[0] != "-" or len(words) < 2:
                failures.append(f"{layout.path} line {number}: net statement not understood")
                return None
            net = words[1]
            if net in nets:
                failures.append(f"{layout.path} line {number}: net {net} given twice")
            pins = nets[net] = []
            count += 1
            words = words[2:]
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                key = (words[index + 1], words[index + 2])
                if key in pin_net:
                    failures.append(f"{layout.path} line {number}: {key[0]}/{key[1]} is on {pin_net[key]} and {net}")
                pins.append(key)
                pin_net[key] = net
                index += 4
            elif word == "+":
                wiring = True
                break
            elif word == ";":
                break
            else:
                failures.append(f"{layout.path} line {number}: connection of {net} not understood")
                return None
        if line.rstrip().endswith(";"):
            net, wiring = None, False
    failures.append(f"{layout.path}: no END NETS")
    return None


def skip_section(layout, key, lines, failures):
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", key]:
            return
    failures.append(f"{layout.path}: no END {key}")


def read_def(path, failures):
    layout = Layout(path)
    try:
        handle = open(path)
    except OSError as error:
        failures.append(f"cannot read DEF {path}: {error.strerror}")
        return None
    readers = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}
    ended = False
    with handle:
        lines = enumerate(handle, 1)
        try:
            for number, line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                    break
                if key in readers:
                    count = readers[key](layout, lines, failures)
                    if count is None:
                        return None
                    if count != int(words[1]):
                        failures.append(f"{path}: {key} declares {words[1]} statements and holds {count}")
                elif key in SKIPPED:
                    skip_section(layout, key, lines, failures)
                elif key in HEADER:
                    words = statement_lines(lines, line)
                    if key == "UNITS":
                        layout.dbu = int(words[3])
                    elif key == "DIEAREA":
                        points = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                        layout.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                else:
                    failures.append(f"{path} line {number}: DEF statement {key} not understood")
                    return None
        except StopIteration:
            pass
    if not ended:
        failures.append(f"{path}: no END DESIGN, the file is cut short")
        return None
    if layout.dbu is None or layout.die is None:
        failures.append(f"{path}: no UNITS or DIEAREA")
        return None
    return layout


# CONNECTIVITY
class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters

    def master(self, instance):
        entry = self.layout.components.get(instance)
        return entry[0] if entry else None

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.layout.ports.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port[1] if port else None)
        macro = self.masters.get(self.master(instance))
        if macro is None or pin not in macro["pins"]:
            return None
        return macro["pins"][pin]["direction"]

    def net(self, instance, pin):
        return self.layout.pin_net.get((instance, pin))

    def drivers(self, net):
        return [key for key in self.layout.nets.get(net, ()) if self.direction(*key) == "OUTPUT"]

    def others(self, net, instance, pin):
        return [key for key in self.layout.nets.get(net, ()) if key != (instance, pin)]

    def fan_out(self, net, through):
        """Nets reached from net through cells whose master matches through, with the inversions on the way."""
        reached = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            for instance, pin in self.layout.nets.get(current, ()):
                master = self.master(instance)
                if instance == "PIN" or master is None or not through.match(master):
                    continue
                if self.direction(instance, pin) != "INPUT":
                    continue
                for output in signal_pins(self.masters[master], "OUTPUT"):
                    child = self.net(instance, output)
                    if child is not None and child not in reached:
                        reached[child] = reached[current] + bool(INVERTER_MASTER.match(master))
                        queue.append(child)
        return reached


def pin_text(key):
    return f"{key[0]} {key[1]}" if key[0] == "PIN" else f"{key[0]}/{key[1]}"


def listing(keys, limit=4):
    text = ", ".join(pin_text(key) for key in keys[:limit])
    return text + (f" and {len(keys) - limit} more" if len(keys) > limit else "")


# GEOMETRY
def centre(layout, masters, instance):
    master, location = layout.components[instance]
    width, height = masters[master]["size"]
    if location[2] in SWAPPED:
        width, height = height, width
    return location[0] / layout.dbu + width / 2, location[1] / layout.dbu + height / 2


def macro_columns(layout, masters, merge_gap=0.0):
    spans = []
    for instance, (master, location) in layout.components.items():
        macro = masters.get(master)
        if macro and macro["class"].startswith("BLOCK") and location:
            width, height = macro["size"]
            if location[2] in SWAPPED:
                width = height
            low = location[0] / layout.dbu
            spans.append((low, low + width))
    columns = []
    for low, high in sorted(spans):
        if columns and low <= columns[-1][1] + merge_gap:
            columns[-1][1] = max(columns[-1][1], high)
        else:
            columns.append([low, high])
    return columns


def region_of(x, columns):
    for index, (low, high) in enumerate(columns):
        if x < low:
            return REGION_NAMES[index]
        if x <= high:
            return f"macro_column_{index + 1}"
    return REGION_NAMES[len(columns)]


def nearest_spares(points, spares):
    """Index of the nearest spare to each point and its distance."""
    nearest = np.empty(len(points), dtype=int)
    shortest = np.empty(len(points))
    for start in range(0, len(points), 8192):
        block = points[start:start + 8192]
        distance = np.hypot(block[:, None, 0] - spares[None, :, 0], block[:, None, 1] - spares[None, :, 1])
        nearest[start:start + len(block)] = distance.argmin(axis=1)
        shortest[start:start + len(block)] = distance.min(axis=1)
    return nearest, shortest


def farthest_cell(cells, points, spares, bound):
    """Largest distance from a cell to its nearest spare, the cell, that spare's index and the cells over bound."""
    nearest, shortest = nearest_spares(points, spares)
    worst = int(shortest.argmax())
    return float(shortest[worst]), cells[worst], int(nearest[worst]), int((shortest > bound).sum())


# CHECK
class Check:
    def __init__(self, args):
        self.args = args
        self.failures = []
        self.report = []

    def fail(self, text):
        self.failures.append(text)

    def say(self, text=""):
        self.report.append(text)

    def run(self):
        args = self.args
        try:
            self.mix, self.kinds, self.prefix, self.column_counts, self.fab_groups = read_mix(args.groups_file)
        except (OSError, ValueError) as error:
            self.fail(f"cannot read the group mix from {args.groups_file}: {error}")
            return
        self.masters = read_lef(args.lef, self.failures)
        self.layout = read_def(args.def_file, self.failures)
        if self.layout is None or self.failures:
            return
        self.netlist = Netlist(self.layout, self.masters)

        unknown = {}
        for instance, (master, location) in self.layout.components.items():
            if master not in self.masters or self.masters[master]["size"] is None:
                unknown.setdefault(master, []).append(instance)
        for master, instances in sorted(unknown.items()):
            self.fail(f"{instances[0]}: master {master} is in no LEF ({len(instances)} instances)")
        strays = sorted({instance for net, pins in self.layout.nets.items() for instance, pin in pins
                         if instance != "PIN" and instance not in self.layout.components})
        for instance in strays[:20]:
            self.fail(f"{instance}: on a net but not among the components")
        if unknown or strays:
            return

        self.find_spares()
        self.used = None
        if args.used and not self.read_used():
            return
        self.count()
        if self.used is None:
            self.check_distances()
        self.check_groups()
        if args.chains:
            self.check_chains()
        else:
            self.check_unstitched()

        # The distances leave out the gates whose enable was moved, which the groups find
        if self.used is not None:
            self.report_used()
            self.check_reserve()

    # SPARES
    def find_spares(self):
        pattern = re.compile(re.escape(self.prefix) + r"(\d\d)_(\w+)$")
        self.groups = {}
        self.spares = {}
        for instance, (master, location) in self.layout.components.items():
            if self.prefix not in instance:
                continue
            match = pattern.match(instance)
            if not match or match.group(2) not in self.mix or int(match.group(1)) >= self.args.groups:
                self.fail(f"{instance}: holds {self.prefix} in its name but is not a planned spare "
                          f"({self.prefix}00 to {self.prefix}{self.args.groups - 1:02d} with a suffix of the mix)")
                continue
            if location is None:
                self.fail(f"{instance}: not placed")
            group = self.prefix + match.group(1)
            self.groups.setdefault(group, {})[match.group(2)] = instance
            self.spares[instance] = (group, match.group(2))

    # USED SPARES
    def read_used(self):
        path = self.args.used
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            self.fail(f"cannot read the list of used spares {path}: {error.strerror}")
            return False
        self.used = {}
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            try:
                instance, master, x, y = words[0], words[1], float(words[2]), float(words[3])
            except (IndexError, ValueError):
                self.fail(f"{path} line {number}: not understood, expected instance, master, x and y in um, role")
                continue
            if instance not in self.spares:
                self.fail(f"{path} line {number}: {instance} is not a spare of the layout")
                continue
            placed, location = self.layout.components[instance]
            origin = (location[0] / self.layout.dbu, location[1] / self.layout.dbu) if location else (None, None)
            # The list gives the placement origin rounded to 0.01 um
            if master != placed or location is None or abs(x - origin[0]) > 0.006 or abs(y - origin[1]) > 0.006:
                where = f"{origin[0]:.2f} {origin[1]:.2f} um" if location else "no place"
                self.fail(f"{path} line {number}: {instance} listed as {master} at {x:.2f} {y:.2f} um, "
                          f"the layout holds {placed} at {where}")
            self.used[instance] = " ".join(words[4:])
        return True

    def listed(self, instance):
        return self.used is not None and instance in self.used

    def expect_listed(self, instance, before):
        """With a list of used spares, a spare that broke a rule of unused spares since before must be listed."""
        if self.used is None or len(self.failures) == before or instance in self.unlisted:
            return
        self.unlisted.add(instance)
        self.fail(f"{instance}: used spare missing from the list {self.args.used} (its connections break the "
                  "rules of an unused spare)")

    def count(self):
        layout, masters = self.layout, self.masters
        self.columns = macro_columns(layout, masters, self.args.merge_gap)
        self.say(f"Spare cells of {layout.path}")
        self.say()
        self.say("Macro columns (um): " + ", ".join(f"{low:.2f} to {high:.2f}" for low, high in self.columns))
        if len(self.columns) != len(REGION_NAMES) - 1:
            self.fail(f"{len(self.columns)} macro columns found, expected {len(REGION_NAMES) - 1}")
            self.columns = self.columns[:len(REGION_NAMES) - 1]

        # kinds by region
        kinds = list(dict.fromkeys(self.kinds.values()))
        regions = REGION_NAMES + [f"macro_column_{index + 1}" for index in range(len(self.columns))]
        table = {kind: dict.fromkeys(regions, 0) for kind in kinds}
        area = 0.0
        placed = [instance for instance in self.spares if layout.components[instance][1]]
        for instance in placed:
            group, suffix = self.spares[instance]
            x, y = centre(layout, masters, instance)
            table[self.kinds[suffix]][region_of(x, self.columns)] += 1
            width, height = masters[layout.components[instance][0]]["size"]
            area += width * height
        group_regions = dict.fromkeys(regions, 0)
        for group, cells in self.groups.items():
            xs = [centre(layout, masters, instance)[0] for instance in cells.values() if instance in placed]
            if not xs:
                continue
            group_regions[region_of(sum(xs) / len(xs), self.columns)] += 1
        shown = [region for region in regions if region in REGION_NAMES or group_regions[region]
                 or any(table[kind][region] for kind in kinds)]
        self.say()
        self.say(f"{'kind':<8}" + "".join(f"{region:>16}" for region in shown) + f"{'total':>8}")
        for kind in kinds:
            self.say(f"{kind:<8}" + "".join(f"{table[kind][region]:>16}" for region in shown)
                     + f"{sum(table[kind].values()):>8}")
        self.say(f"{'cells':<8}" + "".join(f"{sum(table[kind][region] for kind in kinds):>16}" for region in shown)
                 + f"{len(placed):>8}")
        self.say(f"{'groups':<8}" + "".join(f"{group_regions[region]:>16}" for region in shown)
                 + f"{len(self.groups):>8}")

        standard = sum(masters[master]["size"][0] * masters[master]["size"][1]
                       for master, location in layout.components.values()
                       if not masters[master]["class"].startswith("BLOCK") and not self.physical(master))
        self.say()
        self.say(f"Spare cells: {len(self.spares)}, {area:.2f} um2, {100 * area / standard:.2f} % of the "
                 f"{standard:.1f} um2 of standard cells (taps, fillers and decaps aside)")

        # groups by region against the columns of the mix
        total_columns = sum(self.column_counts)
        if len(self.column_counts) != len(REGION_NAMES) or self.args.groups % total_columns:
            self.fail(f"spare_columns {self.column_counts} does not share {self.args.groups} groups over "
                      f"{len(REGION_NAMES)} regions")
            return
        for region, columns in zip(REGION_NAMES, self.column_counts):
            wanted = columns * self.args.groups // total_columns
            if group_regions[region] != wanted:
                self.fail(f"{region}: {group_regions[region]} spare groups, expected {wanted}")
        for region in regions[len(REGION_NAMES):]:
            if group_regions[region]:
                self.fail(f"{region}: {group_regions[region]} spare groups stand over a macro column")

    def physical(self, master):
        return bool(PHYSICAL_MASTER.match(master) or PHYSICAL_CLASS.match(self.masters[master]["class"]))

    # DISTANCES
    def functional_cells(self):
        layout, masters = self.layout, self.masters
        cells = [instance for instance, (master, location) in layout.components.items()
                 if instance not in self.spares and self.prefix not in instance
                 and not masters[master]["class"].startswith("BLOCK") and not self.physical(master)]
        unplaced = [instance for instance in cells if layout.components[instance][1] is None]
        if unplaced:
            self.fail(f"{len(unplaced)} functional cells are not placed, such as {unplaced[0]}")
            return None, None
        return cells, np.array([centre(layout, masters, instance) for instance in cells])

    def check_distances(self):
        layout, masters = self.layout, self.masters
        cells, points = self.functional_cells()
        if cells is None:
            return
        self.say()
        self.say(f"Distance from a functional cell to the nearest spare of each kind ({len(cells)} cells, "
                 f"bound {self.args.bound:g} um)")
        self.say(f"{'kind':<8}{'spares':>7}{'um':>8}{'over':>6}  {'nearest spare':<18}{'x um':>7}{'y um':>7}  cell")
        for kind in dict.fromkeys(self.kinds.values()):
            spares = [instance for instance, (group, suffix) in self.spares.items()
                      if self.kinds[suffix] == kind and layout.components[instance][1]]
            if not spares:
                self.fail(f"{kind}: no spare of this kind")
                continue
            spare_points = np.array([centre(layout, masters, spare) for spare in spares])
            distance, cell, nearest, over = farthest_cell(cells, points, spare_points, self.args.bound)
            x, y = centre(layout, masters, cell)
            self.say(f"{kind:<8}{len(spares):>7}{distance:>8.2f}{over:>6}  {spares[nearest]:<18}{x:>7.1f}{y:>7.1f}  {cell}")
            if distance > self.args.bound:
                self.fail(f"{kind}: {cell} at {x:.1f} {y:.1f} um is {distance:.2f} um from the nearest spare "
                          f"{kind} ({spares[nearest]}), over {self.args.bound:g} um ({over} cells over)")

    # RESERVE AFTER AN ECO
    def report_used(self):
        layout = self.layout
        self.say()
        groups = sorted({self.spares[instance][0] for instance in self.used})
        self.say(f"Used spares in {self.args.used}: {len(self.used)} in {len(groups)} groups ({', '.join(groups)})")
        self.say(f"{'instance':<18}{'kind':<8}{'master':<22}{'x um':>8}{'y um':>8}  role")
        for instance in sorted(self.used):
            master, location = layout.components[instance]
            x, y = (location[0] / layout.dbu, location[1] / layout.dbu) if location else (float("nan"),) * 2
            kind = self.kinds[self.spares[instance][1]]
            self.say(f"{instance:<18}{kind:<8}{master:<22}{x:>8.2f}{y:>8.2f}  {self.used[instance]}")
        self.say("Clock gates with their enable moved off the tie-high net: "
                 + (", ".join(sorted(self.moved_gates)) if self.moved_gates else "none"))

    def check_reserve(self):
        """Distance to the nearest unused spare of each kind, bounded at every cell but those whose nearest spare
        of the kind, used ones included, is in a group that has used the kind up."""
        layout, masters = self.layout, self.masters
        cells, points = self.functional_cells()
        if cells is None:
            return
        taken = set(self.used) | self.moved_gates
        bound = self.args.bound
        self.say()
        self.say(f"Distance from a functional cell to the nearest spare of each kind, with the used spares and "
                 f"without them ({len(cells)} cells, bound {bound:g} um)")
        self.say("The bound holds at every cell but the exempt ones, whose nearest spare of the kind is in a group "
                 "that has used the kind up (checked: largest distance without the used spares at the other cells)")
        self.say(f"{'kind':<8}{'spares':>7}{'unused':>7}{'with':>8}{'without':>9}{'exempt':>7}{'checked':>9}"
                 f"{'over':>6}  {'nearest unused spare':<22}{'x um':>7}{'y um':>7}  cell")
        gone_lines = []
        exempt_counts = {}
        for kind in dict.fromkeys(self.kinds.values()):
            spares = [instance for instance, (group, suffix) in self.spares.items()
                      if self.kinds[suffix] == kind and layout.components[instance][1]]
            unused = [instance for instance in spares if instance not in taken]
            if not unused:
                self.fail(f"{kind}: no unused spare of this kind")
                continue
            owner, every = nearest_spares(points, np.array([centre(layout, masters, spare) for spare in spares]))
            nearest, shortest = nearest_spares(points, np.array([centre(layout, masters, spare) for spare in unused]))

            # groups whose every cell of the kind is used, and the cells whose nearest spare of the kind is there
            gone = [group for group, members in sorted(self.groups.items())
                    if all(instance in taken for suffix, instance in members.items() if self.kinds[suffix] == kind)
                    and any(self.kinds[suffix] == kind for suffix in members)]
            owner_groups = np.array([self.spares[spare][0] for spare in spares])[owner]
            exempt = np.isin(owner_groups, gone)
            exempt_counts[kind] = int(exempt.sum())
            for group in gone:
                members = np.flatnonzero(owner_groups == group)
                if not len(members):
                    gone_lines.append(f"RESERVE GONE {group} {kind}: no functional cell has its nearest {kind} there")
                    continue
                worst = members[shortest[members].argmax()]
                gone_lines.append(f"RESERVE GONE {group} {kind}: largest distance {shortest[worst]:.2f} um to the next "
                                  f"unused {kind} ({unused[nearest[worst]]} from {cells[worst]}) at the {len(members)} "
                                  f"cells whose nearest {kind} is in {group}, where the bound is not applied "
                                  f"({int((shortest[members] > bound).sum())} over {bound:g} um)")

            # every other cell keeps the bound
            checked = np.flatnonzero(~exempt)
            prefix = (f"{kind:<8}{len(spares):>7}{len(unused):>7}{every.max():>8.2f}{shortest.max():>9.2f}"
                      f"{len(cells) - len(checked):>7}")
            if not len(checked):
                self.say(prefix + f"{'-':>9}{0:>6}")
                continue
            worst = checked[shortest[checked].argmax()]
            over = int((shortest[checked] > bound).sum())
            x, y = centre(layout, masters, cells[worst])
            self.say(prefix + f"{shortest[worst]:>9.2f}{over:>6}  {unused[nearest[worst]]:<22}{x:>7.1f}{y:>7.1f}  "
                     f"{cells[worst]}")
            if shortest[worst] > bound:
                self.fail(f"{kind}: {cells[worst]} at {x:.1f} {y:.1f} um is {shortest[worst]:.2f} um from the nearest "
                          f"unused spare {kind} ({unused[nearest[worst]]}), over {bound:g} um ({over} cells over)")
        self.say()
        self.say(f"Kinds used up in a group: {len(gone_lines)}")
        for text in gone_lines:
            self.say(text)
        self.say("Cells exempt from the bound: " + (", ".join(f"{kind} {count}" for kind, count in exempt_counts.items()
                                                              if count) or "none"))

    # GROUPS AND PINS
    def check_groups(self):
        netlist = self.netlist
        scan_net = self.layout.ports.get("scan_en", (None,))[0]
        if scan_net is None:
            self.fail("no port scan_en with a net")
        self.scan_enable = netlist.fan_out(scan_net, SCAN_ENABLE_MASTER) if scan_net else {}
        self.trees = {}
        for port in CLOCK_PORTS:
            net = self.layout.ports.get(port, (None,))[0]
            if net is None:
                self.fail(f"no port {port} with a net")
                continue
            for tree_net, inversions in netlist.fan_out(net, CLOCK_TREE_MASTER).items():
                self.trees.setdefault(tree_net, (port, inversions))
        self.group_clocks = {}
        self.resized = []
        self.moved_gates = set()
        self.unlisted = set()
        for index in range(self.args.groups):
            group = f"{self.prefix}{index:02d}"
            cells = self.groups.get(group)
            if not cells:
                self.fail(f"{group}: group missing, none of its cells is in the layout")
                continue
            for suffix in self.mix:
                if suffix not in cells:
                    self.fail(f"{group}_{suffix}: missing from the layout")
            self.check_group(group, cells)

        self.say()
        masters = {master: self.resized.count(master) for master in sorted(set(self.resized))}
        self.say(f"Spare flops and clock gates on another master than the group mix: {len(self.resized)}"
                 + (f" ({', '.join(f'{master} {count}' for master, count in masters.items())})" if masters else ""))

        domains = {}
        for group, port in self.group_clocks.items():
            domains.setdefault(port, []).append(group)
        self.say()
        fabric = domains.get("clk_fab", [])
        self.say("Groups by clock: " + ", ".join(f"{port} {len(domains.get(port, []))}" for port in CLOCK_PORTS)
                 + (f" (clk_fab: {', '.join(sorted(fabric))})" if fabric else ""))
        if len(fabric) != self.fab_groups:
            self.fail(f"{len(fabric)} spare groups on clk_fab, expected {self.fab_groups}")

    def check_group(self, group, cells):
        netlist, masters = self.netlist, self.masters
        roles = {}
        for suffix, instance in cells.items():
            wanted, role = self.mix[suffix]
            master = netlist.master(instance)
            family = FREE_MASTERS.get(role)
            if master != wanted and family and re.fullmatch(family + r"\w*_ASAP7_75t_\w+", master):
                self.resized.append(master)
            elif master != wanted:
                self.fail(f"{instance}: master {master}, expected {wanted}"
                          + (f" or another {family}* cell" if family else ""))
            roles.setdefault(role, []).append(instance)

        # tie-low net
        low_name = f"{group}_low"
        low = low_name
        allowed = set()
        for instance in roles.get("tielo", []):
            outputs = signal_pins(masters[netlist.master(instance)], "OUTPUT")
            if not outputs:
                continue
            low = netlist.net(instance, outputs[0])
            allowed.add((instance, outputs[0]))
            if low is None:
                self.fail(f"{instance}/{outputs[0]}: open, expected to drive {low_name}")
                low = low_name
            elif low != low_name:
                self.fail(f"{instance}/{outputs[0]}: drives {low}, expected {low_name}")
        for instance in roles.get("logic", []):
            allowed.update((instance, pin) for pin in signal_pins(masters[netlist.master(instance)], "INPUT"))
        allowed.update((instance, "D") for instance in roles.get("flop", []))
        strangers = [key for key in self.layout.nets.get(low, ()) if key not in allowed]
        if strangers and not any(self.listed(instance) for instance in roles.get("tielo", [])):
            before = len(self.failures)
            self.fail(f"{low}: holds {listing(strangers)}, which {'is' if len(strangers) == 1 else 'are'} "
                      f"not a spare input of {group}")
            for instance in roles.get("tielo", []):
                self.expect_listed(instance, before)

        # logic and ties
        for instance in roles.get("logic", []):
            if self.listed(instance):
                self.expect_used_logic(instance, low)
                continue
            before = len(self.failures)
            macro = masters[netlist.master(instance)]
            for pin in signal_pins(macro):
                if macro["pins"][pin]["direction"] == "INPUT":
                    self.expect_net(instance, pin, low, "the tie-low net")
                elif macro["pins"][pin]["direction"] == "OUTPUT":
                    self.expect_open(instance, pin)
                else:
                    self.fail(f"{instance}/{pin}: no rule for a {macro['pins'][pin]['direction']} pin")
            self.expect_listed(instance, before)
        # the tie-high drives the gate's enable alone
        high_name = f"{group}_high"
        high = high_name
        for instance in roles.get("tiehi", []):
            outputs = signal_pins(masters[netlist.master(instance)], "OUTPUT")
            if not outputs:
                continue
            high = netlist.net(instance, outputs[0])
            if high is None:
                self.fail(f"{instance}/{outputs[0]}: open, expected to drive {high_name}")
                high = high_name
                continue
            if high != high_name:
                self.fail(f"{instance}/{outputs[0]}: drives {high}, expected {high_name}")
            strangers = [key for key in netlist.others(high, instance, outputs[0])
                         if key[0] not in roles.get("icg", []) or key[1] != "ENA"]
            if strangers and not self.listed(instance):
                before = len(self.failures)
                self.fail(f"{high}: holds {listing(strangers)} besides the ENA pin of {group}'s gate")
                self.expect_listed(instance, before)

        # clock gate
        clock_name = f"{group}_clock"
        clock = clock_name
        flops = roles.get("flop", [])
        for instance in roles.get("icg", []):
            if not self.expect_pins(instance, GATE_PINS):
                continue
            enable = netlist.net(instance, "ENA")
            if self.used is not None and enable not in (None, high):
                self.moved_gates.add(instance)
                missing = [flop for flop in flops if not self.listed(flop)]
                if missing:
                    self.fail(f"{instance}/ENA: on {enable}, not on the tie-high net {high}, so both flops of "
                              f"{group} must be in the list of used spares ({' and '.join(missing)} "
                              f"{'is' if len(missing) == 1 else 'are'} not)")
            else:
                self.expect_net(instance, "ENA", high, "the tie-high net")
            self.expect_scan_enable(instance)
            tree = self.expect_tree(instance)
            if tree:
                port, inversions = tree
                self.group_clocks[group] = port
                if inversions % 2:
                    self.fail(f"{instance}/CLK: on {netlist.net(instance, 'CLK')}, which carries {port} inverted "
                              f"(an odd count of clock tree inverters from the port: {inversions})")
            clock = netlist.net(instance, "GCLK")
            if clock is None:
                self.fail(f"{instance}/GCLK: open, expected to drive {clock_name}")
                clock = clock_name
                continue
            if clock != clock_name:
                self.fail(f"{instance}/GCLK: drives {clock}, expected {clock_name}")
            strangers = [key for key in netlist.others(clock, instance, "GCLK")
                         if key[0] not in flops or key[1] != "CLK"]
            if strangers:
                self.fail(f"{clock}: holds {listing(strangers)} besides the CLK pins of {group}'s flops")

        # flops
        gated = any(instance in self.moved_gates for instance in roles.get("icg", []))
        for instance in flops:
            if not self.expect_pins(instance, FLOP_PINS):
                continue
            data = netlist.net(instance, "D")
            if not self.listed(instance):
                before = len(self.failures)
                self.expect_net(instance, "D", low, "the tie-low net")
                self.expect_listed(instance, before)
            elif data is None:
                self.fail(f"{instance}/D: input open on a used spare")
            elif data == low and not gated:
                self.fail(f"{instance}: in the list of used spares, but D is still on the tie-low net {low} and "
                          f"the gate's enable on the tie-high net {high}")
            self.expect_scan_enable(instance)
            self.expect_net(instance, "CLK", clock, "the gated clock net")

    def expect_used_logic(self, instance, low):
        netlist = self.netlist
        macro = self.masters[netlist.master(instance)]
        inputs = signal_pins(macro, "INPUT")
        for pin in inputs:
            if netlist.net(instance, pin) is None:
                self.fail(f"{instance}/{pin}: input open on a used spare")
        if all(netlist.net(instance, pin) == low for pin in inputs):
            self.fail(f"{instance}: in the list of used spares, but every input is still on the tie-low net {low}")
        for pin in signal_pins(macro, "OUTPUT"):
            net = netlist.net(instance, pin)
            if net is None or not netlist.others(net, instance, pin):
                self.fail(f"{instance}/{pin}: output of a used spare drives nothing")

    def expect_pins(self, instance, pins):
        found = set(signal_pins(self.masters[self.netlist.master(instance)]))
        if found != pins:
            self.fail(f"{instance}: pins {' '.join(sorted(found))}, expected {' '.join(sorted(pins))}")
            return False
        return True

    def expect_net(self, instance, pin, net, role):
        found = self.netlist.net(instance, pin)
        if found is None:
            self.fail(f"{instance}/{pin}: input open, expected {role} {net}")
        elif found != net:
            drivers = listing(self.netlist.drivers(found)) or "nothing"
            tree = f"on the {self.trees[found][0]} tree, " if found in self.trees else ""
            self.fail(f"{instance}/{pin}: input on {found} ({tree}driven by {drivers}), expected {role} {net}")

    def expect_open(self, instance, pin):
        net = self.netlist.net(instance, pin)
        others = self.netlist.others(net, instance, pin) if net else []
        if others:
            self.fail(f"{instance}/{pin}: output drives {net} with {len(others)} other pins "
                      f"({listing(others)}), expected open")

    def expect_scan_enable(self, instance):
        net = self.netlist.net(instance, "SE")
        if net is None:
            self.fail(f"{instance}/SE: input open, expected scan_en")
        elif net not in self.scan_enable:
            self.fail(f"{instance}/SE: on {net}, which is not scan_en nor a net of its buffer tree")
        elif self.scan_enable[net] % 2:
            self.fail(f"{instance}/SE: on {net}, which carries scan_en inverted")

    def expect_tree(self, instance):
        net = self.netlist.net(instance, "CLK")
        if net is None:
            self.fail(f"{instance}/CLK: input open, expected the clock tree")
            return None
        if net in self.trees:
            return self.trees[net]
        drivers = self.netlist.drivers(net)
        text = listing(drivers) if drivers else "nothing"
        if any(key[0] != "PIN" and CLOCK_GATE_MASTER.match(self.netlist.master(key[0])) for key in drivers):
            text += ", a clock gate"
        self.fail(f"{instance}/CLK: not on the clock tree of {' or '.join(CLOCK_PORTS)} "
                  f"(its net {net} is driven by {text})")
        return None

    # SCAN CHAINS
    def check_unstitched(self):
        netlist = self.netlist
        flops = [instance for instance, (group, suffix) in self.spares.items() if self.mix[suffix][1] == "flop"]
        tied = 0
        for instance in sorted(flops):
            own = netlist.net(instance, "QN")
            si = netlist.net(instance, "SI")
            if si is None:
                self.fail(f"{instance}/SI: input open, expected its own QN net before the chains are stitched")
            elif si != own:
                self.fail(f"{instance}/SI: on {si}, expected its own QN net {own or '(QN is open)'} before the "
                          "chains are stitched")
            else:
                others = [key for key in netlist.others(own, instance, "QN") if key != (instance, "SI")]
                if others:
                    self.fail(f"{instance}/QN: {own} also holds {listing(others)}, expected only the flop's own SI")
                else:
                    tied += 1
        self.say(f"Spare flops with SI on their own QN (chains not stitched): {tied} of {len(flops)}")

    def check_chains(self):
        try:
            chains = json.load(open(self.args.chains))["chains"]
            places = {}
            for chain in chains:
                for position, flop in enumerate(chain["flops"]):
                    places.setdefault(flop["name"], []).append((chain, position))
        except (OSError, ValueError, KeyError, TypeError) as error:
            self.fail(f"cannot read the chain record {self.args.chains}: {error}")
            return
        flops = [instance for instance, (group, suffix) in self.spares.items() if self.mix[suffix][1] == "flop"]
        for flop in sorted(places):
            if flop.startswith(self.prefix) and flop not in self.spares:
                self.fail(f"{flop}: in the chain record but not in the layout")
        chained = 0
        driven = 0
        buffered = []
        for instance in sorted(flops):
            group = self.spares[instance][0]
            found = places.get(instance, [])
            if len(found) != 1:
                self.fail(f"{instance}: in {len(found)} scan chains of the record, expected exactly one")
                continue
            chained += 1
            chain, position = found[0]
            if group in self.group_clocks and chain["clock"] != self.group_clocks[group]:
                self.fail(f"{instance}: in the {chain['clock']} chain to {chain['scan_out']}, "
                          f"but {group} is clocked from {self.group_clocks[group]}")

            # scan input from the predecessor in the record
            if position:
                wanted = (chain["flops"][position - 1]["name"], "QN")
                role = f"its predecessor in the chain to {chain['scan_out']}"
            else:
                wanted = ("PIN", chain["scan_in"])
                role = f"the first flop of the chain to {chain['scan_out']}"
            start, problem = self.scan_source(instance)
            if problem:
                self.fail(f"{instance}/SI: {problem}, expected a path from {pin_text(wanted)}, {role}")
            elif start != wanted:
                self.fail(f"{instance}/SI: driven from {pin_text(start)}, expected {pin_text(wanted)}, {role}")
            else:
                driven += 1

            # scan output to the successor
            if position + 1 < len(chain["flops"]):
                wanted = (chain["flops"][position + 1]["name"], "SI")
            else:
                wanted = ("PIN", chain["scan_out"])
            used = self.listed(instance)
            end, buffers, problem = self.scan_path(instance, wanted if used else None)
            if problem and used:
                self.fail(f"{instance}/QN: {problem}, expected one of them on the way to {pin_text(wanted)}")
            elif problem:
                before = len(self.failures)
                self.fail(f"{instance}/QN: {problem}, expected exactly one load on the way to {pin_text(wanted)}")
                output = self.netlist.net(instance, "QN")
                loads = self.netlist.others(output, instance, "QN") if output else []
                if len([load for load in loads if self.netlist.direction(*load) == "INPUT"]) > 1:
                    self.expect_listed(instance, before)
            elif end != wanted:
                self.fail(f"{instance}/QN: leads to {pin_text(end)}, expected {pin_text(wanted)}, "
                          f"the next in the chain to {chain['scan_out']}")
            elif buffers:
                buffered.append(f"{instance} ({' '.join(buffers)})")
        self.say(f"Spare flops in the chain record: {chained} of {len(flops)}")
        self.say(f"Spare scan inputs driven from their place in the record: {driven} of {len(flops)}")
        self.say(f"Spare scan outputs that reach the next scan input through buffers: {len(buffered)}")
        for text in buffered:
            self.say(f"  {text}")

    def scan_path(self, instance, target=None):
        """Follow QN through single-load buffers to the first pin that is not a buffer input."""
        netlist = self.netlist
        key = (instance, "QN")
        buffers = []
        while len(buffers) <= MAX_SCAN_BUFFERS:
            net = netlist.net(*key)
            loads = [load for load in netlist.others(net, *key) if netlist.direction(*load) == "INPUT"] if net else []
            # A used flop's QN drives its logic as well. Its scan path is then the target itself or the one
            # buffer among the loads, as repair puts hold buffers there.
            if target and not buffers and len(loads) > 1:
                buffered = [load for load in loads
                            if load[0] != "PIN" and BUFFER_MASTER.match(netlist.master(load[0]) or "")]
                way = [load for load in loads if load == target] or buffered
                if len(way) == 1:
                    loads = way
            if len(loads) != 1:
                where = f" on {pin_text(key)}" if buffers else ""
                return None, buffers, f"{len(loads)} loads{where} ({listing(loads) or 'open'})"
            load = loads[0]
            master = netlist.master(load[0])
            if load[0] == "PIN" or not BUFFER_MASTER.match(master or ""):
                return load, buffers, None
            buffers.append(load[0])
            outputs = signal_pins(self.masters[master], "OUTPUT")
            key = (load[0], outputs[0])
        return None, buffers, f"more than {MAX_SCAN_BUFFERS} buffers in a row"

    def scan_source(self, instance):
        """Follow SI back through buffers and inverter pairs to the first driver that is neither."""
        netlist = self.netlist
        key = (instance, "SI")
        inverters = 0
        for _ in range(MAX_SCAN_BUFFERS + 1):
            net = netlist.net(*key)
            if net is None:
                return None, f"{pin_text(key)} open"
            drivers = netlist.drivers(net)
            if len(drivers) != 1:
                return None, f"{net} has {len(drivers)} drivers ({listing(drivers) or 'none'})"
            driver = drivers[0]
            master = netlist.master(driver[0]) or ""
            if driver[0] == "PIN" or not (BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master)):
                if inverters % 2:
                    return None, f"an odd count of inverters ({inverters}) on the way from {pin_text(driver)}"
                return driver, None
            if INVERTER_MASTER.match(master):
                inverters += 1
            key = (driver[0], signal_pins(self.masters[master], "INPUT")[0])
        return None, f"more than {MAX_SCAN_BUFFERS} buffers and inverters in a row"

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the block")
    parser.add_argument("--lef", nargs="+", required=True, help="tech, cell and macro LEFs")
    parser.add_argument("--merge-gap", type=float, default=0.0,
                        help="macro columns this close (um) count as one, as where two columns' halos meet")
    parser.add_argument("--groups-file", required=True, help="Tcl file with the group's mix")
    parser.add_argument("--groups", type=int, default=40)
    parser.add_argument("--bound", type=float, default=20.0, help="um from any functional cell to a spare of each kind")
    parser.add_argument("--chains", help="chain record of a stitched layout; without it SI must be on its own QN")
    parser.add_argument("--table", help="report file")
    parser.add_argument("--used", help="list of the spares that an ECO used: instance, master, x and y in um, role")
    args = parser.parse_args()
    if args.used and not args.chains:
        parser.error("--used needs --chains")

    check = Check(args)
    try:
        check.run()
    except Exception as error:
        check.fail(f"check stopped: {type(error).__name__}: {error}")
    lines = check.report + [""] + [f"FAIL {failure}" for failure in check.failures]
    lines.append(f"SPARE CHECK FAIL: {len(check.failures)} problems" if check.failures else "SPARE CHECK PASS")
    text = "\n".join(lines).lstrip("\n") + "\n"
    print(text, end="")
    if args.table:
        try:
            with open(args.table, "w") as handle:
                handle.write(text)
        except OSError as error:
            print(f"FAIL cannot write {args.table}: {error.strerror}")
            return 1
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
