#!/usr/bin/env python3
"""Failing endpoints of a sign-off timing table, grouped by the engine's path classes."""
import argparse
import re
import sys

MACRO = re.compile(r"\.u_ram/")
SRAM_GATE = re.compile(r"u_clock_gate\.u_icg/ENA$")
CLOCK_GATE = re.compile(r"/(ENA|SE)$")
FANOUT = [
    ("segment select", re.compile(r"^(acc|lkp)_seg_r2\[")),
    ("frame parity", re.compile(r"^u_frame_ctrl\.acc_next_set")),
    ("configuration", re.compile(r"^u_regs\.(cfg_|g_gain|g_bp)")),
    ("acc_ready", re.compile(r"^u_frame_ctrl\.acc_ready_q")),
]
LOOKUP_STAGES = [
    ("R0 to R1", re.compile(r"(u_lkp_norm\.r1_|^lkp_r1_|^lkp_seg_r1|^lkp_tag_r1)")),
    ("R1 to R2", re.compile(r"(u_lkp_norm\.value|^lkp_r2_|^lkp_seg_r2|^lkp_tag_r2)")),
    ("R2 to R3", re.compile(r"(u_lkp_quant\.bin|^lkp_r3_|^lkp_seg_r3|^lkp_tag_r3)")),
]
CLASSES = [
    "port paths",
    "SRAM gate enables",
    "SRAM inputs",
    "fan-out registers",
    "lookup R0 to R1",
    "lookup R1 to R2",
    "lookup R2 to R3",
    "lookup, after R3",
    "accumulate stages",
    "count banks and forwarding",
    "turnaround",
    "clock gate enables",
    "other",
]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def classify(end, start, ports):
    end_inst = instance(end)
    start_inst = instance(start)
    if end in ports or start in ports:
        return "port paths"
    if SRAM_GATE.search(end):
        return "SRAM gate enables"
    if MACRO.search(end):
        return "SRAM inputs"
    for _, pattern in FANOUT:
        if pattern.search(start_inst):
            return "fan-out registers"
    for label, pattern in LOOKUP_STAGES:
        if pattern.search(end_inst):
            return "lookup " + label
    if re.search(r"(lkp|u_lookup|g_copy|flg_)", end_inst):
        return "lookup, after R3"
    if re.search(r"(u_acc_norm|u_acc_quant|^acc_)", end_inst):
        return "accumulate stages"
    if re.search(r"(u_accum|u_bank|g_set)", end_inst):
        return "count banks and forwarding"
    if re.search(r"(u_smooth|u_pctl)", end_inst):
        return "turnaround"
    if CLOCK_GATE.search(end):
        return "clock gate enables"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sta.tsv of one mode and corner")
    parser.add_argument("--check", choices=["setup", "hold"], default="setup")
    parser.add_argument("--margin", type=float, default=0.0, help="ns; also count ends below this slack")
    parser.add_argument("--cones", help="worst path's cells of each failing end (scripts/failing_cones.tcl)")
    parser.add_argument("--fanout", action="store_true",
                        help="also the worst slack of the ends whose worst path starts at each fan-out group")
    args = parser.parse_args()

    ports = set()
    rows = []
    with open(args.table) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports.add(fields[1])
            elif fields[0] == "slack":
                rows.append(fields)
    if not rows:
        sys.exit(f"{args.table}: no slack rows")

    side = "max" if args.check == "setup" else "min"
    classes = {name: [] for name in CLASSES}
    ends = 0
    for fields in rows:
        if fields[1] != side:
            continue
        ends += 1
        slack = float(fields[4])
        if slack >= args.margin:
            continue
        end, start = fields[5], fields[6]
        classes[classify(end, start, ports)].append((slack, end, start))

    print(f"{args.table}: {args.check}, {ends} endpoints, below {args.margin * 1000:.1f} ps")
    print(f"{'class':28s} {'ends':>5s} {'worst ps':>9s} {'TNS ps':>9s}  worst path")
    for name in CLASSES:
        entries = classes[name]
        if not entries:
            continue
        entries.sort()
        worst, end, start = entries[0]
        total = sum(min(slack, 0.0) for slack, _, _ in entries)
        print(f"{name:28s} {len(entries):5d} {worst * 1000:9.1f} {total * 1000:9.1f}  {start} to {end}")
    if args.cones:
        cone_shares(args.cones, ports)
    if args.fanout:
        print(f"\n{'fan-out group':16s} {'ends':>6s} {'worst ps':>9s}  worst path")
        for label, pattern in FANOUT:
            found = sorted((float(f[4]), f[5], f[6]) for f in rows if f[1] == side and pattern.search(instance(f[6])))
            if found:
                worst, end, start = found[0]
                print(f"{label:16s} {len(found):6d} {worst * 1000:9.1f}  {start} to {end}")
            else:
                print(f"{label:16s} {0:6d} {'-':>9s}  no end's worst path starts here")


def cone_shares(path, ports):
    """SLVT share of the cells on the worst path into each failing end, by class."""
    counts = {}
    with open(path) as table:
        lines = [line.rstrip("\n").split("\t") for line in table if not line.startswith("#")]
    if not lines:
        sys.exit(f"{path}: no paths")
    for end, start, _, masters in lines:
        name = classify(end, start, ports)
        cells = [master for master in masters.split(",") if master]
        slvt = sum(1 for master in cells if master.endswith("_SL"))
        total, fast, ends = counts.get(name, (0, 0, 0))
        counts[name] = (total + len(cells), fast + slvt, ends + 1)
    print(f"\n{path}: SLVT share of the cells on the worst path into each end")
    print(f"{'class':28s} {'ends':>5s} {'cells':>6s} {'SLVT %':>7s}")
    for name in CLASSES:
        if name in counts:
            total, fast, ends = counts[name]
            print(f"{name:28s} {ends:5d} {total:6d} {100.0 * fast / total:7.1f}")


if __name__ == "__main__":
    main()
