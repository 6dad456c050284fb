#!/usr/bin/env python3
# ============================================================================
# port_insertion.py  Partition insertion table in the top's constraints
# ============================================================================

import argparse
import re
import sys

CORNERS = ("SS", "TT", "FF")
BEGIN = "# begin generated: partition insertion (make port-insertion)"
END = "# end generated: partition insertion"


class TableError(Exception):
    pass


def arrivals(path):
    """{(instance, corner): ps} from the lines that port_insertion.tcl writes."""
    found = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise TableError(f"{path} can't be read ({error})")
    for line in text.splitlines():
        match = re.fullmatch(r"(\S+) (\S+) (ss|tt|ff) (-?\d+\.\d+)", line.strip())
        if not match:
            raise TableError(f"{path}: unparsed line '{line}'")
        found[match[1], match[3].upper()] = float(match[4])
    if not found:
        raise TableError(f"{path} holds no arrival")
    return found


def insertion(flat, views):
    """{corner: ps}, the mean arrival at the registers less the arrival at the pin, over the instances."""
    if flat.keys() != views.keys():
        raise TableError(f"the flat and the views sessions measured other instances or corners: "
                         f"{sorted(flat.keys() ^ views.keys())}")
    table = {}
    for corner in CORNERS:
        gaps = [flat[key] - views[key] for key in flat if key[1] == corner]
        if not gaps:
            raise TableError(f"no arrival at {corner}")
        table[corner] = sum(gaps) / len(gaps)
    return table


def split(text, path):
    lines = text.split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(END) < lines.index(BEGIN):
        raise TableError(f"{path} needs one '{BEGIN}' line and one '{END}' line after it")
    first, last = lines.index(BEGIN), lines.index(END)
    return lines[:first + 1], lines[first + 1:last], lines[last:]


def held(block, path):
    """{corner: ps} of the table that the constraints hold."""
    for line in block:
        match = re.fullmatch(r"set partition_insertion \{SS (\S+) TT (\S+) FF (\S+)\}", line)
        if match:
            return dict(zip(CORNERS, map(float, match.groups())))
    raise TableError(f"{path} holds no 'set partition_insertion {{SS .. TT .. FF ..}}' line between its markers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("write", "check"))
    parser.add_argument("--sdc", required=True, help="constraints that hold the table")
    parser.add_argument("--flat", required=True, help="mean arrivals at the registers, both levels flat")
    parser.add_argument("--views", required=True, help="arrivals at the partitions' clock pins, partitions as views")
    parser.add_argument("--layout", required=True, help="the top's layout that was measured")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps between the table and each instance")
    args = parser.parse_args()

    try:
        text = open(args.sdc).read()
        head, block, tail = split(text, args.sdc)
        flat, views = arrivals(args.flat), arrivals(args.views)
        measured = insertion(flat, views)
        table = measured if args.mode == "write" else held(block, args.sdc)
    except (OSError, TableError) as error:
        print(f"port insertion: {error}", file=sys.stderr)
        return 1

    if args.mode == "write":
        pairs = " ".join(f"{corner} {table[corner]:.1f}" for corner in CORNERS)
        block = [f"# Measured on {args.layout} with both levels' extraction",
                 f"set partition_insertion {{{pairs}}}"]
        with open(args.sdc, "w") as file:
            file.write("\n".join(head + block + tail))
        print(f"port insertion: {args.sdc}: {block[-1]}")
        return 0

    # Each partition's clock pin plus the table must give its registers'
    # mean arrival, as a session that reads the partitions as views takes it.
    failed = 0
    print(f"{'instance':<10} {'corner':<6} {'pin_ps':>8} {'table_ps':>9} {'sum_ps':>8} {'registers_ps':>13} {'error_ps':>9}")
    for instance, corner in sorted(flat, key=lambda key: (key[0], CORNERS.index(key[1]))):
        pin, mean = views[instance, corner], flat[instance, corner]
        error = pin + table[corner] - mean
        print(f"{instance:<10} {corner:<6} {pin:8.1f} {table[corner]:9.1f} {pin + table[corner]:8.1f} {mean:13.1f} {error:9.1f}")
        if abs(error) > args.tolerance:
            print(f"FAIL           {instance} at {corner}: the table puts the port registers {error:.1f} ps from their mean "
                  f"arrival, most {args.tolerance:g} ps")
            failed += 1
    print(f"measured       {' '.join(f'{corner} {measured[corner]:.1f}' for corner in CORNERS)} ps on {args.layout}")
    print(f"port insertion: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
