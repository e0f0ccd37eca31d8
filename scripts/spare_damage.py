#!/usr/bin/env python3
import argparse
import json
import re
import sys

LAYOUT_DAMAGES = ["group-removed", "input-untied", "output-connected", "gate-off-tree", "enable-low",
                  "flop-clock-on-tree", "se-off", "qn-extra-load", "gate-inverted", "enable-moved", "output-open",
                  "si-inverted"]
CHAIN_DAMAGES = ["chain-clock", "chain-swapped"]
# Damages of an ECO's list of used spares
LIST_DAMAGES = ["list-missing", "list-tied", "list-resized", "list-renamed"]
# Damages that leave the pin open
OPENED = {"input-untied", "output-open"}
PIN = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s+(-?\d+)\s+(-?\d+)\s+\)\s+(\w+)")

# Added by gate-inverted between the tree and the gate's clock pin, and by si-inverted between the
# first flop's scan input and its driver
INVERTER = "damage_clock_inverter"
INVERTER_MASTER = "INVx2_ASAP7_75t_L"
INVERTED_NET = "damage_clock_inverted"
SI_INVERTER = "damage_scan_inverter"
SI_INVERTED_NET = "damage_scan_inverted"


# DEF
def statements(path):
    """Every line of the DEF as (section, statement lines), a statement of COMPONENTS or NETS whole."""
    section = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is None or not lines and not words:
                if words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                yield None, [line]
                continue
            if not lines and words[:2] == ["END", section]:
                section = None
                yield None, [line]
                continue
            lines.append(line)
            if line.rstrip().endswith(";"):
                yield section, lines
                lines = []


def connections(lines):
    head = "".join(lines).split(" + ")[0]
    return head.split()[1], PIN.findall(head.rsplit(";", 1)[0])


def net_text(name, pins, lines=None):
    text = "".join(lines) if lines else " ;\n"
    start = text.find(" + ")
    if start < 0:
        start = text.rstrip().rfind(";") - 1
    return f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + "\n     " + text[start:]


# LAYOUT DAMAGES
class Plan:
    def __init__(self):
        self.components = set()  # removed
        self.drop = set()  # nets removed
        self.edits = {}  # net: new pins
        self.added_components = []
        self.added_nets = {}
        self.target = None


def survey(args, prefix):
    """Nets that hold a pin of the group, the group's components and the first candidate targets."""
    nets, pin_net, components = {}, {}, {}
    functional = gated = None
    for section, lines in statements(args.def_file):
        if section == "COMPONENTS":
            name = lines[0].split()[1]
            if name.startswith(prefix):
                components[name] = "".join(lines)
            continue
        if section != "NETS":
            continue
        name, pins = connections(lines)
        if any(instance.startswith(prefix) for instance, pin in pins):
            nets[name] = pins
            pin_net.update((key, name) for key in pins)
        elif not any(instance == "PIN" or instance.startswith("spare_") for instance, pin in pins):
            # a functional net with loads, and the output of one of the design's clock gates
            if functional is None and len(pins) > 2:
                functional = name
                nets[name] = pins
            if gated is None and any(pin == "GCLK" for instance, pin in pins):
                gated = name
                nets[name] = pins
    return nets, pin_net, components, functional, gated


def plan_layout(args):
    group = f"spare_g{args.group:02d}"
    prefix = group + "_"
    nets, pin_net, components, functional, gated = survey(args, prefix)
    plan = Plan()
    if not components:
        return plan, f"no cell of {group} in the layout"

    if args.damage == "group-removed":
        plan.components = set(components)
        for name, pins in nets.items():
            kept = [key for key in pins if not key[0].startswith(prefix)]
            if not kept:
                plan.drop.add(name)
            elif len(kept) != len(pins):
                plan.edits[name] = kept
        return plan, None

    gate, low = f"{prefix}icg", f"{group}_low"
    moves = {
        "input-untied": [((f"{prefix}nand1", "B"), None)],
        "output-connected": [((f"{prefix}xor", "Y"), functional)],
        "gate-off-tree": [((gate, "CLK"), gated)],
        "enable-low": [((gate, "ENA"), low)],
        "flop-clock-on-tree": [((f"{prefix}flop0", "CLK"), pin_net.get((gate, "CLK")))],
        "se-off": [((f"{prefix}flop1", "SE"), low)],
        "qn-extra-load": [((f"{prefix}inv0", "A"), pin_net.get((f"{prefix}flop0", "QN")))],
        "gate-inverted": [((gate, "CLK"), INVERTED_NET)],
        "enable-moved": [((gate, "ENA"), functional)],
        "output-open": [((f"{prefix}nand1", "Y"), None)],
        "si-inverted": [((f"{prefix}flop0", "SI"), SI_INVERTED_NET)],
    }[args.damage]

    inverted = {"gate-inverted": (gate, "CLK", INVERTER, INVERTED_NET),
                "si-inverted": (f"{prefix}flop0", "SI", SI_INVERTER, SI_INVERTED_NET)}.get(args.damage)
    if inverted:
        instance, pin, inverter, inverted_net = inverted
        source = pin_net.get((instance, pin))
        placement = PLACEMENT.search(components.get(instance, ""))
        if source is None or placement is None:
            return plan, f"{instance} is not placed or its {pin} is on no net"
        x, y, orientation = placement.group(2, 3, 4)
        plan.added_components.append(f"    - {inverter} {INVERTER_MASTER} + PLACED ( {x} {y} ) {orientation} ;\n")
        plan.added_nets[inverted_net] = [(inverter, "Y")]
        plan.edits[source] = nets[source] + [(inverter, "A")]

    for key, target in moves:
        if args.damage != "output-connected" and key not in pin_net:
            return plan, f"{key[0]}/{key[1]} is on no net"
        if args.damage not in OPENED and target is None:
            return plan, f"no net to move {key[0]}/{key[1]} to"
        source = pin_net.get(key)
        if source is not None:
            plan.edits[source] = [pin for pin in plan.edits.get(source, nets[source]) if pin != key]
        if target in plan.added_nets:
            plan.added_nets[target].append(key)
        elif target is not None:
            plan.edits[target] = plan.edits.get(target, nets[target]) + [key]
        plan.target = target
    return plan, None


def write_layout(args, plan):
    with open(args.out, "w") as out:
        for section, lines in statements(args.def_file):
            if section is None:
                words = lines[0].split()
                if words[:1] == ["COMPONENTS"]:
                    lines = [f"COMPONENTS {int(words[1]) - len(plan.components) + len(plan.added_components)} ;\n"]
                elif words[:1] == ["NETS"]:
                    lines = [f"NETS {int(words[1]) - len(plan.drop) + len(plan.added_nets)} ;\n"]
                elif words[:2] == ["END", "COMPONENTS"]:
                    out.writelines(plan.added_components)
                elif words[:2] == ["END", "NETS"]:
                    out.writelines(net_text(name, pins) for name, pins in plan.added_nets.items())
                out.write(lines[0])
                continue
            name = lines[0].split()[1]
            if section == "COMPONENTS" and name in plan.components or section == "NETS" and name in plan.drop:
                continue
            if section == "NETS" and name in plan.edits:
                out.write(net_text(name, plan.edits[name], lines))
            else:
                out.writelines(lines)


# CHAIN RECORD DAMAGES
def damage_chains(args):
    group = f"spare_g{args.group:02d}"
    record = json.load(open(args.chains))
    places = {}
    for chain in record["chains"]:
        for position, flop in enumerate(chain["flops"]):
            places[flop["name"]] = (chain, position)
    first, second = f"{group}_flop0", f"{group}_flop1"
    if first not in places or second not in places:
        return f"{first} or {second} is in no chain of the record"

    chain, position = places[first]
    if args.damage == "chain-swapped":
        other, other_position = places[second]
        chain["flops"][position], other["flops"][other_position] = other["flops"][other_position], chain["flops"][position]
        text = f"{first} and {second} swapped"
    else:
        targets = [candidate for candidate in record["chains"] if candidate["clock"] != chain["clock"]]
        if not targets:
            return f"no chain on another clock than {chain['clock']}"
        target = targets[0]
        flop = chain["flops"].pop(position)
        target["flops"].insert(len(target["flops"]) // 2, flop)
        text = f"{first} moved from the {chain['clock']} chain to {chain['scan_out']} into the middle of the " \
               f"{target['clock']} chain to {target['scan_out']}"
    with open(args.out, "w") as out:
        json.dump(record, out, indent=1)
    print(f"{args.out}: {args.damage}: {text}")
    return None


# USED LIST DAMAGES
def find_component(path, instance):
    """Master and placement origin in um of one component of the DEF."""
    dbu = None
    for section, lines in statements(path):
        if section is None:
            words = lines[0].split()
            if words[:1] == ["UNITS"]:
                dbu = int(words[3])
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            continue
        words = lines[0].split()
        if section == "COMPONENTS" and words[1] == instance:
            placement = PLACEMENT.search("".join(lines))
            if placement is None or dbu is None:
                return None
            return words[2], int(placement.group(2)) / dbu, int(placement.group(3)) / dbu
    return None


def damage_list(args):
    instance = f"spare_g{args.group:02d}_{args.cell}"
    lines = open(args.used).read().splitlines(keepends=True)
    places = [index for index, line in enumerate(lines) if line.split()[:1] == [instance]]
    if args.damage == "list-tied":
        if places:
            return f"{instance} is in the list already"
        found = find_component(args.def_file, instance)
        if found is None:
            return f"{instance} is not placed in {args.def_file}"
        master, x, y = found
        lines.append(f"{instance} {master} {x:.2f} {y:.2f} still tied\n")
        text = f"{instance} added, which is still tied as an unused spare"
    elif not places:
        return f"{instance} is not in the list"
    elif args.damage == "list-missing":
        del lines[places[0]]
        text = f"the line of {instance} left out"
    else:
        words = lines[places[0]].split(" ")
        if args.damage == "list-resized":
            words[1] = re.sub(r"x(\d+)_", lambda match: f"x{int(match.group(1)) + 1}_", words[1], count=1)
            text = f"{instance} given as {words[1]}"
        else:
            words[0] += "_eco"
            text = f"{instance} named {words[0]}, which the layout does not hold"
        lines[places[0]] = " ".join(words)
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"{args.out}: {args.damage}: {text}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="final DEF, for the damages of the layout")
    parser.add_argument("--chains", help="chain record, for the damages of the record")
    parser.add_argument("--used", help="an ECO's list of used spares, for the damages of the list")
    parser.add_argument("--damage", required=True, choices=LAYOUT_DAMAGES + CHAIN_DAMAGES + LIST_DAMAGES)
    parser.add_argument("--group", type=int, default=17)
    parser.add_argument("--cell", default="nor0", help="suffix of the spare that a damage of the list names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.damage in CHAIN_DAMAGES:
        if not args.chains:
            parser.error(f"{args.damage} needs --chains")
        problem = damage_chains(args)
        source = args.chains
    elif args.damage in LIST_DAMAGES:
        if not args.used or args.damage == "list-tied" and not args.def_file:
            parser.error(f"{args.damage} needs --used" + (" and --def" if args.damage == "list-tied" else ""))
        problem = damage_list(args)
        source = args.used
    else:
        if not args.def_file:
            parser.error(f"{args.damage} needs --def")
        plan, problem = plan_layout(args)
        source = args.def_file
        if not problem:
            write_layout(args, plan)
            print(f"{args.out}: {args.damage} in group {args.group:02d}: {len(plan.components)} components and "
                  f"{len(plan.drop)} nets removed, {len(plan.added_components)} components and {len(plan.added_nets)} "
                  f"nets added, {len(plan.edits)} nets reconnected ({', '.join(sorted(plan.edits)[:4])})"
                  + (f", the pin moved onto {plan.target}" if plan.target else ""))
    if problem:
        print(f"{source}: {args.damage} in group {args.group:02d} cannot be made: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
