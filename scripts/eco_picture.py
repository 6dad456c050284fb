#!/usr/bin/env python3
# ============================================================================
# eco_picture.py  Picture of an ECO's new and removed cells
# ============================================================================
"""Draw where an ECO placed its new cells and which standing cells it removed.

The die, its macros and partitions are drawn from the final DEF and the LEFs,
the final DEF's cells that the start DEF lacks (the patch's cells, its new
flops and the repair's buffers) as red squares, and the start DEF's cells that
the final DEF lacks as blue squares. Fill, decap and tap cells are left out. ImageMagick's convert renders the picture.
"""

import argparse
import re
import subprocess
import sys


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cells = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for record in section.split(";"):
        fields = record.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", record)
        if len(fields) < 3 or fields[0] != "-" or not place:
            continue
        cells[fields[1]] = (fields[2], int(place.group(1)) / units, int(place.group(2)) / units)
    return die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF the ECO starts from")
    parser.add_argument("--final", required=True, help="DEF the ECO ends with")
    parser.add_argument("--lef", nargs="+", required=True, help="macro and partition LEFs")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, final = read_def(args.final)
    _, start = read_def(args.start)
    width = int((die[2] - die[0]) * args.scale)
    height = int((die[3] - die[1]) * args.scale)

    def box(x0, y0, x1, y1):
        return (f"{(x0 - die[0]) * args.scale:.1f},{height - (y1 - die[1]) * args.scale:.1f} "
                f"{(x1 - die[0]) * args.scale:.1f},{height - (y0 - die[1]) * args.scale:.1f}")

    draw = ["stroke gray40 fill gray85"]
    for name, (master, x, y) in final.items():
        if master in sizes:
            w, h = sizes[master]
            draw.append(f"rectangle {box(x, y, x + w, y + h)}")
    physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
    new = [(x, y) for name, (master, x, y) in final.items()
           if name not in start and not physical.match(name) and not physical.match(master)]
    removed = [(x, y) for name, (master, x, y) in start.items()
               if name not in final and not physical.match(name) and not physical.match(master)]
    draw.append("stroke none fill blue")
    for x, y in removed:
        draw.append(f"rectangle {box(x, y, x + 0.8, y + 0.8)}")
    draw.append("fill red")
    for x, y in new:
        draw.append(f"rectangle {box(x, y, x + 0.8, y + 0.8)}")
    if not new:
        raise SystemExit(f"eco_picture: {args.final} holds no cell that {args.start} lacks")
    command = ["convert", "-size", f"{width}x{height}", "xc:white", "-draw", " ".join(draw), args.out]
    subprocess.run(command, check=True)
    print(f"eco_picture: {len(new)} new cells (red) and {len(removed)} removed cells (blue) in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
