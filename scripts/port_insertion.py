#!/usr/bin/env python3
# ============================================================================
# port_insertion.py  Partition insertion table in the top's constraints
# ============================================================================

import argparse
import hashlib
import re
import sys

CORNERS = ("SS", "TT", "FF")
TARGET = "make port-insertion"
NAME = "partition insertion"


class TableError(Exception):
    pass


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def measured(paths):
    """{corner: ps} from the lines that port_insertion.tcl writes."""
    figures = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise TableError(f"{path} can't be read ({error})")
        for line in text.splitlines():
            match = re.fullmatch(r"(SS|TT|FF) (-?\d+\.\d)", line.strip())
            if not match:
                raise TableError(f"{path}: unparsed line '{line}'")
            figures[match[1]] = match[2]
    missing = [corner for corner in CORNERS if corner not in figures]
    if missing:
        raise TableError(f"no figure for {', '.join(missing)}")
    return figures


def block(figures, layout):
    pairs = " ".join(f"{corner} {figures[corner]}" for corner in CORNERS)
    return [f"# From the partition's final DEF (md5 {layout}) with sign-off's parasitics",
            f"set partition_insertion {{{pairs}}}"]


def split(text, path):
    begin = f"# begin generated: {NAME} ({TARGET})"
    end = f"# end generated: {NAME}"
    lines = text.split("\n")
    if lines.count(begin) != 1 or lines.count(end) != 1:
        raise TableError(f"{path} needs exactly one '{begin}' and one '{end}' line")
    first, last = lines.index(begin), lines.index(end)
    if last < first:
        raise TableError(f"{path}: '{end}' comes before '{begin}'")
    return lines[:first + 1], lines[first + 1:last], lines[last:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("write", "check"))
    parser.add_argument("--sdc", required=True, help="constraints that hold the table")
    parser.add_argument("--def", dest="def_file", required=True, help="the partition's final DEF")
    parser.add_argument("--figures", nargs="+", required=True, help="files of port_insertion.tcl, one a corner")
    args = parser.parse_args()

    try:
        text = open(args.sdc).read()
        head, old, tail = split(text, args.sdc)
        new = block(measured(args.figures), md5(args.def_file))
    except (OSError, TableError) as error:
        print(f"port insertion: {error}", file=sys.stderr)
        return 1

    if args.mode == "write":
        with open(args.sdc, "w") as file:
            file.write("\n".join(head + new + tail))
        print(f"port insertion: {args.sdc}: {new[-1]}")
        return 0

    if old != new:
        print(f"FAIL           {args.sdc} holds '{' / '.join(old)}'; measured '{' / '.join(new)}'")
        return 1
    print(f"ok             {args.sdc} holds the measured insertion: {new[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
