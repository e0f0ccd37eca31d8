#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", flags=re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="regular expression on the instance name")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        if not re.search(args.instance, name):
            continue
        connections = match.group(3)
        pin = re.search(r"\." + re.escape(args.pin) + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections)
        if not pin:
            continue
        # The pin moves to a new net that nothing drives
        start = match.start(3) + pin.start(1)
        end = match.start(3) + pin.end(1)
        damaged = text[:match.start()] + "  wire cut_pin_floating;\n" + text[match.start():start] + \
            "cut_pin_floating " + text[end:]
        open(args.out, "w").write(damaged)
        print(f"{args.out}: {name}/{args.pin} moved from {pin.group(1).strip()} to a floating net")
        return 0
    print(f"no instance matching {args.instance} with a connected pin {args.pin}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
