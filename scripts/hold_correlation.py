#!/usr/bin/env python3
"""Hold slack of the same endpoints as the flow times them and as sign-off does, on one layout."""

import argparse
import statistics
import sys


def read_flow(path):
    slacks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "slack_ps"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: unparsed line")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def read_signoff(path):
    """Worst hold slack of each endpoint from sign-off's timing table, in ps."""
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min" or fields[2] != "hold":
                continue
            if len(fields) < 6:
                sys.exit(f"{path}:{number}: unparsed slack line")
            slack = 1000.0 * float(fields[4])
            endpoint = fields[5]
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"{path}: no hold slacks")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="table of scripts/hold_endpoints.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the fast functional corner")
    parser.add_argument("--margins", default="0,4,6,8,10,15,20", help="flow hold margins to tabulate, ps")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    signoff = read_signoff(args.signoff)
    common = sorted(set(flow) & set(signoff))
    if len(common) < 0.9 * len(signoff):
        sys.exit(f"only {len(common)} of {len(signoff)} sign-off endpoints are in the flow's table")
    # A positive difference is an endpoint that the flow finds better than sign-off does. Were the
    # flow to repair hold only up to a margin m, every endpoint whose difference exceeds m would end
    # below zero at sign-off.
    differences = sorted(flow[end] - signoff[end] for end in common)
    print(f"endpoints: flow {len(flow)}, sign-off {len(signoff)}, both {len(common)}")
    print("flow minus sign-off hold slack (ps), positive where the flow is optimistic: "
          f"min {differences[0]:.1f}, 1% {differences[len(differences) // 100]:.1f}, "
          f"median {statistics.median(differences):.1f}, 99% {differences[-1 - len(differences) // 100]:.1f}, "
          f"max {differences[-1]:.1f}")
    near = [end for end in common if signoff[end] < 20.0]
    near_differences = sorted(flow[end] - signoff[end] for end in near)
    if near_differences:
        print(f"endpoints with sign-off hold slack under 20 ps: {len(near)}, flow minus sign-off "
              f"min {near_differences[0]:.1f}, median {statistics.median(near_differences):.1f}, "
              f"max {near_differences[-1]:.1f}")
    print("endpoints on which the flow is optimistic by more than the margin")
    print(f"{'margin_ps':>9} {'all':>8} {'signoff_under_20ps':>18}")
    for margin in (float(value) for value in args.margins.split(",")):
        over = sum(1 for value in differences if value > margin)
        over_near = sum(1 for value in near_differences if value > margin)
        print(f"{margin:>9.1f} {over:>8} {over_near:>18}")


if __name__ == "__main__":
    main()
