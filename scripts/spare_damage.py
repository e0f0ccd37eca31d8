#!/usr/bin/env python3
import argparse
import re
import sys

DAMAGES = ["group-removed", "input-untied", "output-connected", "gate-off-tree"]
PIN = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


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


def rewritten(name, pins, lines):
    text = "".join(lines)
    start = text.find(" + ")
    if start < 0:
        start = text.rstrip().rfind(";") - 1
    return f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + "\n     " + text[start:]


def plan(args):
    """Components and nets to drop and nets to reconnect, from a first pass."""
    group = f"spare_g{args.group:02d}"
    prefix = group + "_"
    components, drop, edits = set(), set(), {}
    moved = {"input-untied": (f"{group}_nand1", "B"), "output-connected": (f"{group}_xor", "Y"),
             "gate-off-tree": (f"{group}_icg", "CLK")}.get(args.damage)
    target = None
    found = False
    for section, lines in statements(args.def_file):
        if section == "COMPONENTS":
            name = lines[0].split()[1]
            if args.damage == "group-removed" and name.startswith(prefix):
                components.add(name)
            continue
        if section != "NETS":
            continue
        name, pins = connections(lines)
        if args.damage == "group-removed":
            kept = [key for key in pins if not key[0].startswith(prefix)]
            if not kept:
                drop.add(name)
            elif len(kept) != len(pins):
                edits[name] = kept
        elif moved in pins:
            found = True
            edits[name] = [key for key in pins if key != moved]
        elif target is None and not any(key[0] == "PIN" or key[0].startswith("spare_") for key in pins):
            # a functional net with loads, or for the clock the output of one of the design's clock gates
            if args.damage == "output-connected" and len(pins) > 2 or \
                    args.damage == "gate-off-tree" and any(pin == "GCLK" for instance, pin in pins):
                target = name
                edits[name] = pins + [moved]
    if args.damage == "group-removed":
        problem = None if components else "no cell of the group"
    elif args.damage != "output-connected" and not found:
        problem = f"{moved[0]}/{moved[1]} is on no net"
    elif args.damage != "input-untied" and target is None:
        problem = "no net to connect it to"
    else:
        problem = None
    return components, drop, edits, target, problem


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--damage", required=True, choices=DAMAGES)
    parser.add_argument("--group", type=int, default=17)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components, drop, edits, target, problem = plan(args)
    if problem:
        print(f"{args.def_file}: {args.damage} in group {args.group:02d} cannot be made: {problem}")
        return 1

    with open(args.out, "w") as out:
        for section, lines in statements(args.def_file):
            if section is None:
                words = lines[0].split()
                if words[:1] == ["COMPONENTS"]:
                    lines = [f"COMPONENTS {int(words[1]) - len(components)} ;\n"]
                elif words[:1] == ["NETS"]:
                    lines = [f"NETS {int(words[1]) - len(drop)} ;\n"]
                out.write(lines[0])
                continue
            name = lines[0].split()[1]
            if section == "COMPONENTS" and name in components or section == "NETS" and name in drop:
                continue
            if section == "NETS" and name in edits:
                out.write(rewritten(name, edits[name], lines))
            else:
                out.writelines(lines)
    print(f"{args.out}: {args.damage} in group {args.group:02d}: {len(components)} components and {len(drop)} nets "
          f"removed, {len(edits)} nets reconnected ({', '.join(sorted(edits)[:4])})"
          + (f", the pin moved onto {target}" if target else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
