#!/usr/bin/env python3
import argparse
import json
import re
import sys

SI_PIN = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def statement(text, name):
    plain = name.replace("\\", "")
    written = plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain
    match = re.search(r"(?<=\s)" + re.escape(written) + r"\s+\(.*?\);", text, flags=re.S)
    if not match:
        raise SystemExit(f"no instance {plain} in the netlist")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chain = next((c for c in json.load(open(args.chains))["chains"] if len(c["flops"]) >= 3), None)
    if chain is None:
        print("no chain of three flops or more")
        return 1
    # The second and third flops of the chain trade their scan input nets
    text = open(args.netlist).read()
    first, second = chain["flops"][1]["name"], chain["flops"][2]["name"]
    spans = []
    for name in (first, second):
        match = statement(text, name)
        pin = SI_PIN.search(match.group(0))
        if not pin:
            raise SystemExit(f"{name} has no SI connection")
        spans.append((match.start() + pin.start(1), match.start() + pin.end(1), pin.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    open(args.out, "w").write(text)
    print(f"{args.out}: SI of {first} and {second} swapped ({net_a.strip()} <-> {net_b.strip()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
