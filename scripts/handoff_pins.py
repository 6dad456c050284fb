#!/usr/bin/env python3
# ============================================================================
# handoff_pins.py  Hand-off pin lists against the interface tables
# ============================================================================

import argparse
import re
import sys

SECTIONS = {"arras_amq": "Top-level ports", "amq_port": "Partition ports"}
DIRECTIONS = {"in": "input", "out": "output"}
SUPPLIES = {"VDD": "power", "VSS": "ground"}


class PinError(Exception):
    pass


# ----------------------------------------------------------------------------
# Interface tables
# ----------------------------------------------------------------------------

def section_text(text, title):
    lines = text.splitlines()
    start = None
    for number, line in enumerate(lines[:-1]):
        underline = lines[number + 1]
        if not re.fullmatch(r"=+", underline) or len(underline) < len(line.strip()):
            continue
        heading = re.fullmatch(r"\d+\s+(.*)", line.strip())
        if heading is None:
            continue
        if start is not None:
            return lines[start:number]
        if heading.group(1) == title:
            start = number + 2
    if start is None:
        raise PinError(f"no section '{title}'")
    return lines[start:]


def simple_tables(lines):
    """Rows of every simple table, as lists of cells cut at the rule's columns."""
    tables = []
    number = 0
    while number < len(lines):
        if not re.fullmatch(r"=+( +=+)+ *", lines[number]):
            number += 1
            continue
        columns = [(found.start(), found.end()) for found in re.finditer(r"=+", lines[number])]
        rows = []
        rules = 1
        number += 1
        while number < len(lines) and rules < 3:
            line = lines[number]
            if re.fullmatch(r"=+( +=+)+ *", line):
                rules += 1
            elif line.strip():
                cells = []
                for index, (start, end) in enumerate(columns):
                    stop = columns[index + 1][0] if index + 1 < len(columns) else len(line)
                    cells.append(line[start:stop].strip())
                if cells[0]:
                    rows.append(cells)
                elif rows:
                    rows[-1][-1] += " " + cells[-1]
            number += 1
        tables.append(rows)
    return tables


def expand(name, width, port_numbers):
    # Port names are lower case, so a capital N stands for the port number.
    names = [name.replace("N", str(port)) for port in port_numbers] if "N" in name else [name]
    ranged = re.fullmatch(r"(.*?)(\d+)\.\.(\d+)", name)
    if ranged:
        stem, low, high = ranged.groups()
        names = [f"{stem}{index}" for index in range(int(low), int(high) + 1)]
    bits = []
    for item in names:
        bus = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", item)
        if bus:
            stem, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
            if high - low + 1 != width:
                raise PinError(f"{item}: width {width} does not match its range")
            bits.extend(f"{stem}[{index}]" for index in range(low, high + 1))
        elif width > 1:
            bits.extend(f"{item}[{index}]" for index in range(width))
        else:
            bits.append(item)
    return bits


def interface_pins(path, level):
    text = open(path).read()
    lines = section_text(text, SECTIONS[level])
    numbers = re.search(r"\(N = (\d+) to (\d+)\)", "\n".join(lines))
    port_numbers = range(int(numbers.group(1)), int(numbers.group(2)) + 1) if numbers else []
    pins = {}
    for rows in simple_tables(lines):
        if not rows or rows[0][:3] != ["Port", "Width", "Dir"]:
            continue
        for cells in rows[1:]:
            name, width, direction = cells[0], cells[1], cells[2]
            if direction not in DIRECTIONS or not width.isdigit():
                raise PinError(f"{path}: row not understood: {' | '.join(cells)}")
            if "N" in name and not port_numbers:
                raise PinError(f"{path}: {name} needs the port numbers (N = a to b) in its section")
            for pin in expand(name, int(width), port_numbers):
                if pin in pins:
                    raise PinError(f"{path}: {pin} is listed twice")
                pins[pin] = DIRECTIONS[direction]
    if not pins:
        raise PinError(f"{path}: no port table in section '{SECTIONS[level]}'")
    return pins


# ----------------------------------------------------------------------------
# Pin lists of the views
# ----------------------------------------------------------------------------

def view_pins(path):
    views = {}
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if len(words) != 3:
            raise PinError(f"{path}:{number}: line not understood")
        source, name, kind = words
        views.setdefault(source, {})[name] = kind
    for source in ("lef", "liberty"):
        if source not in views:
            raise PinError(f"{path}: no {source} pins")
    return views


def compare(label, listed, found):
    signals = {name: kind for name, kind in found.items() if kind in ("input", "output")}
    supplies = {name: kind for name, kind in found.items() if kind not in ("input", "output")}
    missing = sorted(set(listed) - set(signals))
    extra = sorted(set(signals) - set(listed))
    turned = sorted(name for name in set(listed) & set(signals) if listed[name] != signals[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} missing, such as {missing[:4]}")
    if extra:
        problems.append(f"{len(extra)} not in the interface tables, such as {extra[:4]}")
    if turned:
        problems.append(f"{len(turned)} in the other direction, such as {turned[:4]}")
    expected = SUPPLIES if label.startswith("lef") else {name: "supply" for name in SUPPLIES}
    if supplies != expected:
        problems.append(f"supply pins {sorted(supplies.items())}, expected {sorted(expected.items())}")
    if problems:
        print(f"FAIL           {label}: {'; '.join(problems)}")
        return False
    print(f"ok             {label}: {len(signals)} signal pins as the interface tables list them, "
          f"supplies {', '.join(sorted(supplies))}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(SECTIONS))
    parser.add_argument("--interface", required=True, help="interface document with the port tables")
    parser.add_argument("--pins", required=True, nargs="+", help="pin lists written by handoff_link.tcl")
    args = parser.parse_args()
    try:
        listed = interface_pins(args.interface, args.level)
        print(f"interface      {len(listed)} pins of {args.level} in '{SECTIONS[args.level]}' of {args.interface}")
        passed = True
        for path in args.pins:
            views = view_pins(path)
            for source in ("lef", "liberty"):
                passed &= compare(f"{source} of {path}", listed, views[source])
    except (PinError, OSError) as error:
        print(f"FAIL           {error}")
        return 1
    print(f"handoff pins {args.level}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
