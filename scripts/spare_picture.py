#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

import numpy as np

from spare_check import PHYSICAL_MASTER, read_def, read_lef, SWAPPED

BACKGROUND = (0, 0, 0)
CORE = (40, 40, 40)
CELL = (110, 110, 110)
MACRO = (190, 230, 130)
SPARE = (255, 40, 40)
USED = (255, 230, 0)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height - 1, -1, -1))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(rows, 9)), (b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            handle.write(struct.pack(">I", len(data)) + kind + data)
            handle.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser(description="Layout picture with the spare cells marked")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--resolution", type=float, default=0.2, help="um a pixel")
    parser.add_argument("--prefix", default="spare_g")
    parser.add_argument("--used", help="list of used spares, one instance name at the start of each line")
    args = parser.parse_args()

    failures = []
    masters = read_lef(args.lef, failures)
    layout = read_def(args.def_file, failures)
    if failures or layout is None:
        print("\n".join(failures), file=sys.stderr)
        sys.exit(1)

    scale = 1.0 / (layout.dbu * args.resolution)
    die_x0, die_y0, die_x1, die_y1 = layout.die
    pixels = np.zeros((int((die_y1 - die_y0) * scale) + 1, int((die_x1 - die_x0) * scale) + 1, 3), np.uint8)
    pixels[:] = BACKGROUND

    def paint(box, colour, grow=0):
        x0, y0, x1, y1 = ((value - origin) * scale for value, origin in zip(box, (die_x0, die_y0, die_x0, die_y0)))
        pixels[max(int(y0) - grow, 0):int(y1) + 1 + grow, max(int(x0) - grow, 0):int(x1) + 1 + grow] = colour

    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.split()[0] for line in handle if line.strip()}
        if not used:
            sys.exit(f"{args.used} names no spare")
    spares = []
    used_boxes = []
    for name, (master, location) in layout.components.items():
        if location is None:
            continue
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"no size for {master}")
        width, height = (size * layout.dbu for size in masters[master]["size"])
        if location[2] in SWAPPED:
            width, height = height, width
        box = (location[0], location[1], location[0] + width, location[1] + height)
        if name in used:
            used_boxes.append(box)
        elif name.startswith(args.prefix):
            spares.append(box)
        elif masters[master]["class"].startswith("BLOCK"):
            paint(box, MACRO)
        elif not PHYSICAL_MASTER.match(master):
            paint(box, CELL)
    # spare cells drawn last and a pixel larger, so that each group shows as a red mark
    # used spares drawn larger still, so that each one shows as a yellow mark over its group
    for box in spares:
        paint(box, SPARE, grow=1)
    for box in used_boxes:
        paint(box, USED, grow=3)
    if len(used_boxes) != len(used):
        sys.exit(f"{len(used) - len(used_boxes)} used spares are not placed in {args.def_file}")
    write_png(args.out, pixels)
    print(f"{args.out}: {pixels.shape[1]} x {pixels.shape[0]} pixels, {len(spares)} spare cells marked"
          + (f", {len(used_boxes)} of them used" if used else ""))


if __name__ == "__main__":
    main()
