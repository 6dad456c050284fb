#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py  GDS top cell, outline and pin labels against the LEF
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb

BOUNDARY = (235, 0)


def lef_macro(path, level):
    text = open(path).read()
    found = re.search(rf"^MACRO\s+{re.escape(level)}\s*$(.*?)^END\s+{re.escape(level)}\s*$", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path} holds no macro {level}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: macro {level} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.M))
    return (float(size.group(1)), float(size.group(2))), origin, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "LEF"),
                        help="a hardened block whose layout the GDS must hold")
    args = parser.parse_args()
    failures = []

    def judge(passed, text):
        print(f"{'ok' if passed else 'FAIL':<14} {text}")
        if not passed:
            failures.append(text)

    try:
        (width, height), origin, pins = lef_macro(args.lef, args.level)
        layout = kdb.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL           {error}")
        return 1
    judge(origin is None or (float(origin.group(1)), float(origin.group(2))) == (0.0, 0.0),
          f"abstract {args.level} is {width:.3f} x {height:.3f} um from the origin")

    tops = [cell.name for cell in layout.top_cells()]
    judge(tops == [args.level], f"top cells of the GDS: {', '.join(tops) or 'none'}")
    if args.level not in tops:
        print(f"handoff gds {args.level}: FAIL")
        return 1
    top = layout.cell(args.level)

    # The outline is the boundary shape, and no shape may reach past it.
    # Boxes are compared in database units, to leave out rounding.
    outline = kdb.DBox(0, 0, width, height).to_itype(layout.dbu)
    boundary_layer = layout.find_layer(*BOUNDARY)
    boxes = [] if boundary_layer is None else [shape.bbox() for shape in top.shapes(boundary_layer).each()]
    judge(len(boxes) == 1 and boxes[0] == outline,
          f"boundary {BOUNDARY[0]}/{BOUNDARY[1]}: {', '.join(str(box.to_dtype(layout.dbu)) for box in boxes) or 'none'}, "
          f"abstract {outline.to_dtype(layout.dbu)}")
    judge(top.bbox().inside(outline), f"every shape within the outline (extent {top.dbbox()})")

    # Pin labels at the top cell's own level
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
    missing = sorted(pins - labels)
    extra = sorted(labels - pins)
    judge(not missing and not extra,
          f"{len(labels)} pin labels for {len(pins)} pins of the abstract"
          + (f"; unlabelled: {missing[:4]}" if missing else "")
          + (f"; labels of no pin: {extra[:4]}" if extra else ""))

    # Hardened blocks merged in with their own layout, not as empty cells
    for name, lef in args.block:
        (block_width, block_height), _, _ = lef_macro(lef, name)
        cell = layout.cell(name)
        extent = None if cell is None else cell.bbox()
        block_outline = kdb.DBox(0, 0, block_width, block_height).to_itype(layout.dbu)
        judge(cell is not None and not cell.is_empty() and extent == block_outline,
              f"block {name} merged with its layout, extent "
              f"{'none' if extent is None else extent.to_dtype(layout.dbu)}, abstract {block_outline.to_dtype(layout.dbu)}")

    print(f"handoff gds {args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
