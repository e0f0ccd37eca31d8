import argparse
import re
import sys


def statements(text):
    """Split a module body into statements ending in ';'."""
    return [part.strip() + ";" for part in text.split(";") if part.strip()]


def main():
    parser = argparse.ArgumentParser(description="synthesized netlist with the spares that the ECO left unused")
    parser.add_argument("--synth", required=True, help="flat netlist of the patched RTL")
    parser.add_argument("--spares", required=True, help="release 1.4's reference netlist with the spare groups")
    parser.add_argument("--used", required=True, help="the ECO's list of used spares")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    with open(args.used) as handle:
        for line in handle:
            if line.strip():
                used.add(line.split()[0])
    if not used:
        sys.exit("reference: the list of used spares is empty")

    # SPARE INSTANCES AND THEIR WIRES
    spare_text = open(args.spares).read()
    kept = []
    wires = set()
    found = set()
    for statement in statements(spare_text):
        match = re.match(r"(\w+)\s+(spare_g\d+_\w+)\s*\(", statement)
        if match:
            name = match.group(2)
            found.add(name)
            if name in used:
                continue
            kept.append(statement)
            wires.update(re.findall(r"\((spare_g\d+_\w+)\)", statement))
    missing = used - found
    if missing:
        sys.exit("reference: used spares missing from release 1.4's reference: " + " ".join(sorted(missing)))
    if not kept:
        sys.exit("reference: no spare instance found in " + args.spares)

    # INSERTION INTO THE SYNTHESIZED NETLIST
    synth = open(args.synth).read()
    top = re.search(r"^module kde_engine\s*\(", synth, re.M)
    if not top:
        sys.exit("reference: no module kde_engine in " + args.synth)
    end = synth.find("endmodule", top.start())
    if end < 0:
        sys.exit("reference: module kde_engine has no end")
    declared = set(re.findall(r"^\s*wire\s+(\w+)\s*;", synth[top.start():end], re.M))
    block = ["  wire %s;" % wire for wire in sorted(wires - declared)]
    block += ["  " + statement.replace("\n", "\n  ") for statement in kept]
    with open(args.out, "w") as handle:
        handle.write(synth[:end] + "\n".join(block) + "\n" + synth[end:])
    print("reference: %d spare instances kept, %d used ones left out" % (len(kept), len(used)))


if __name__ == "__main__":
    main()
