#!/usr/bin/env python3
# ============================================================================
# integration_tables.py  Generated tables of the integration notes
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap

LEVELS = (("arras_amq", "top"), ("amq_port", "partition"))
EDGE_ORDER = (("south", "west to east"), ("north", "west to east"), ("west", "south to north"),
              ("east", "south to north"))
CORNERS = ("ss", "tt", "ff")


class TableError(Exception):
    pass


def rst_table(header, rows):
    """A simple reStructuredText table, columns as wide as their cells."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def paragraph(text):
    return textwrap.fill(text, width=120, break_on_hyphens=False)


def level_args(pairs, what):
    found = {}
    for pair in pairs:
        level, _, path = pair.partition("=")
        if not path:
            raise TableError(f"{what} must be given as LEVEL=PATH, not {pair}")
        found[level] = path
    missing = [level for level, _ in LEVELS if level not in found]
    if missing:
        raise TableError(f"no {what} for {', '.join(missing)}")
    return found


def micron(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# DEF pins
# ----------------------------------------------------------------------------

def read_def_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise TableError(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not shapes or not place:
            raise TableError(f"{path}: pin {name} has no shape or is not placed")
        if place.group(3) != "N":
            raise TableError(f"{path}: pin {name} is turned ({place.group(3)}), which the tables do not follow")
        x, y = int(place.group(1)), int(place.group(2))
        boxes = [(layer, (x + int(x1)) / scale, (y + int(y1)) / scale, (x + int(x2)) / scale, (y + int(y2)) / scale)
                 for layer, x1, y1, x2, y2 in shapes]
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "boxes": boxes})
    return die, pins


def edge_of(box, die):
    _, x1, y1, x2, y2 = box
    xl, yl, xh, yh = die
    centre = ((x1 + x2) / 2, (y1 + y2) / 2)
    distances = {"west": centre[0] - xl, "east": xh - centre[0], "south": centre[1] - yl, "north": yh - centre[1]}
    edge = min(distances, key=distances.get)
    along = centre[0] if edge in ("south", "north") else centre[1]
    return edge, along


def bus_of(name):
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def pin_runs(pins, die):
    """Runs of pins that follow each other along an edge: one bus, one layer, indices in a row."""
    by_edge = {edge: [] for edge, _ in EDGE_ORDER}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["boxes"]) != 1:
            raise TableError(f"pin {pin['name']} has {len(pin['boxes'])} shapes")
        edge, along = edge_of(pin["boxes"][0], die)
        by_edge[edge].append((along, pin["name"], pin["boxes"][0][0]))
    runs = []
    for edge, _ in EDGE_ORDER:
        current = None
        for along, name, layer in sorted(by_edge[edge]):
            stem, index = bus_of(name)
            if current and index is not None and current["stem"] == stem and current["layer"] == layer \
                    and current["last"] is not None and abs(index - current["last"]) == 1 \
                    and (current["step"] in (None, index - current["last"])):
                current["step"] = index - current["last"]
                current["last"] = index
                current["positions"].append(along)
                continue
            current = {"edge": edge, "stem": stem, "first": index, "last": index, "step": None,
                       "layer": layer, "positions": [along]}
            runs.append(current)
    return runs


def run_rows(runs):
    rows = []
    for run in runs:
        if run["first"] is None:
            label = run["stem"]
        elif run["first"] == run["last"]:
            label = f"{run['stem']}[{run['first']}]"
        else:
            label = f"{run['stem']}[{run['first']}..{run['last']}]"
        positions = run["positions"]
        pitches = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
        pitch = "-" if not pitches else micron(pitches[0]) if len(pitches) == 1 \
            else f"{micron(pitches[0])} to {micron(pitches[-1])}"
        rows.append([run["edge"], label, run["layer"], micron(positions[0]), micron(positions[-1]),
                     str(len(positions)), pitch])
    return rows


def pin_order_block(defs, run):
    parts = [f"The tables below are generated by make pin-order from the final DEF of each level, of the run "
             f"'{run}'. Each row is a run of pins that follow each other along their edge on one layer, with the "
             f"first and last pin's centre in um along the edge. South and north edges are read from west to east, "
             f"west and east edges from south to north, all from the level's own origin.", ""]
    for level, kind in LEVELS:
        die, pins = read_def_pins(defs[level])
        rows = run_rows(pin_runs(pins, die))
        count = sum(int(row[5]) for row in rows)
        parts += [f"The {kind} {level} ({micron(die[2] - die[0])} x {micron(die[3] - die[1])} um) has {count} "
                  f"signal pins in {len(rows)} runs.", "",
                  rst_table(["Edge", "Pins", "Layer", "First (um)", "Last (um)", "Count", "Pitch (um)"], rows), ""]
    return "\n".join(parts).rstrip()


# ----------------------------------------------------------------------------
# Supply pins and IR drop
# ----------------------------------------------------------------------------

def spacing_text(centres):
    centres = sorted(centres)
    if len(centres) == 1:
        return micron(centres[0])
    steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
    if len(set(steps)) == 1:
        return f"{micron(centres[0])} to {micron(centres[-1])}, every {micron(steps[0])}"
    # Groups of equal size and spacing, the groups evenly spaced
    for size in range(2, len(centres)):
        if len(centres) % size:
            continue
        groups = [centres[start:start + size] for start in range(0, len(centres), size)]
        inner = {round(b - a, 3) for group in groups for a, b in zip(group, group[1:])}
        outer = {round(b[0] - a[0], 3) for a, b in zip(groups, groups[1:])}
        if len(inner) == 1 and len(outer) == 1:
            return (f"groups of {size}, {micron(inner.pop())} apart, starting at {micron(groups[0][0])} to "
                    f"{micron(groups[-1][0])}, every {micron(outer.pop())}")
    return ", ".join(micron(centre) for centre in centres)


def signoff_figures(folder, def_path):
    """Sign-off's figures where its report read this very DEF."""
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        return None
    data = json.load(open(report))
    digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
    # An ECO's sign-off also records the final DEF that it started from, so
    # the DEF is matched by its folder, not by the level's name.
    layout = os.path.basename(os.path.dirname(os.path.normpath(def_path)))
    recorded = [value for key, value in data.get("inputs", {}).items() if key.endswith(f"{layout}/final.def")]
    if recorded != [digest]:
        return None
    return data.get("figures", {})


def supplies_block(defs, signoff, run):
    rows = []
    drops = []
    for level, kind in LEVELS:
        _, pins = read_def_pins(defs[level])
        for pin in pins:
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            by_layer = {}
            for layer, x1, y1, x2, y2 in pin["boxes"]:
                by_layer.setdefault(layer, []).append((x1, y1, x2, y2))
            for layer, boxes in sorted(by_layer.items()):
                upright = all(y2 - y1 > x2 - x1 for x1, y1, x2, y2 in boxes)
                widths = sorted({round(min(x2 - x1, y2 - y1), 3) for x1, y1, x2, y2 in boxes})
                centres = [(x1 + x2) / 2 if upright else (y1 + y2) / 2 for x1, y1, x2, y2 in boxes]
                rows.append([level, pin["name"], layer, str(len(boxes)), "/".join(micron(width) for width in widths),
                             "vertical, x" if upright else "horizontal, y", spacing_text(centres)])
        figures = signoff_figures(signoff[level], defs[level])
        share = "2% of 3%" if kind == "top" else "1% of 3%"
        if figures and "ir_drop_pct" in figures:
            drops.append([level, share, f"{figures['ir_drop_pct']:.2f}% ({figures['ir_drop_mv']:.2f} mV)"])
        else:
            drops.append([level, share, "not measured on this layout"])
    parts = [f"The supply pins below are generated by make integration-tables from the final DEF of each level, of "
             f"the run '{run}'. Each row gives one net's straps on one layer, with their centres in um from the "
             f"level's origin.", "",
             rst_table(["Level", "Net", "Layer", "Straps", "Width (um)", "Direction", "Centres (um)"], rows), "",
             f"The static IR drop that sign-off measured on the same layouts is listed below against each level's "
             f"share of the 3% budget.", "",
             rst_table(["Level", "Share", "Sign-off's worst drop"], drops)]
    return "\n".join(parts)


# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

def clocks_block(folder, run):
    parts = [f"The clock insertion below is generated by make integration-tables from the hold reports of the "
             f"run '{run}', each corner timed in a session of its own with sign-off's parasitics. Each cell gives "
             f"the earliest, mean and latest arrival in ps from the clock pin at the register and macro clock pins, "
             f"midway between early and late arrival. The top is timed flat, so its figures reach into the "
             f"partitions.", ""]
    for level, kind in LEVELS:
        rows = {}
        for mode in ("func", "shift"):
            for corner in CORNERS:
                path = os.path.join(folder, f"{level}.{mode}.{corner}.hold.tsv")
                if not os.path.exists(path):
                    raise TableError(f"{path} is missing: run make hold-reports first")
                found = False
                for line in open(path):
                    words = line.rstrip("\n").split("\t")
                    if words[0] != "insertion":
                        continue
                    _, clock, pins, sinks, low, mean, high = words
                    key = (clock, pins.replace(" ", ", "), mode, sinks)
                    rows.setdefault(key, {})[corner] = f"{float(low):.0f} / {float(mean):.0f} / {float(high):.0f}"
                    found = True
                if not found:
                    raise TableError(f"{path} holds no clock insertion")
        table = [[clock, pins, mode, sinks] + [figures.get(corner, "-") for corner in CORNERS]
                 for (clock, pins, mode, sinks), figures in sorted(rows.items(), key=lambda item: (item[0][2], item[0][0]))]
        parts += [f"Clock insertion of the {kind} {level}:", "",
                  rst_table(["Clock", "Pin", "Mode", "Sinks", "SS", "TT", "FF"], table), ""]
    return "\n".join(parts).rstrip()


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    elements = {}
    left_off = 0
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains[int(words[1])] = {"flops": int(words[2]), "lockups": int(words[3]), "segments": int(words[4])}
        elif words[0] == "element":
            elements.setdefault(int(words[1]), []).append((int(words[2]), words[3], words[4], words[7]))
        elif words[0] == "left_off":
            left_off += 1
    if not chains:
        raise TableError(f"{path} lists no chain")
    return chains, {chain: sorted(items) for chain, items in elements.items()}, left_off


def chain_order(items):
    """Pieces of a chain from scan_in to scan_out: flops of one tree, lockups, partition segments."""
    pieces = []
    for _, kind, tree, name in items:
        if kind == "flop":
            if pieces and pieces[-1][0] == "flop" and pieces[-1][1] == tree:
                pieces[-1][2] += 1
            else:
                pieces.append(["flop", tree, 1])
        elif kind == "lockup":
            pieces.append(["lockup", tree, 1])
        else:
            pieces.append(["segment", name, 1])
    words = []
    index = 0
    while index < len(pieces):
        kind, what, count = pieces[index]
        if kind == "flop":
            words.append(f"{count:,} {what}")
        elif kind == "lockup":
            words.append("lockup")
        else:
            last = index
            while last + 1 < len(pieces) and pieces[last + 1][0] == "segment":
                last += 1
            words.append(what if last == index else f"{what} to {pieces[last][1]}")
            index = last
        index += 1
    return ", ".join(words)


def count_mask(path):
    return sum(1 for line in open(path) if line.strip() and not line.startswith("#"))


def scan_block(chain_files, mask_files, run):
    partition_chains, _, _ = read_chains(chain_files["amq_port"])
    rows = []
    summary = []
    for level, kind in LEVELS:
        chains, elements, left_off = read_chains(chain_files[level])
        lengths = []
        for chain in sorted(chains):
            own = chains[chain]
            flops = own["flops"] + own["segments"] * partition_chains[chain]["flops"]
            lockups = own["lockups"] + own["segments"] * partition_chains[chain]["lockups"]
            lengths.append(flops)
            rows.append([level, str(chain), chain_order(elements[chain]),
                         f"{flops:,}", str(lockups), f"{flops * 10 / 1000:.1f}"])
        summary.append([level, str(len(chains)), f"{min(lengths):,} to {max(lengths):,}" if min(lengths) != max(lengths)
                        else f"{lengths[0]:,}", str(left_off), str(count_mask(mask_files[level]))])
    parts = [f"The chains below are generated by make integration-tables from the chain reports of the scan stitch, "
             f"or of the ECO stage that added flops to the chains, and the capture mask lists of the run '{run}'. A chain's length counts "
             f"its flops, which is its number of shift cycles; the lockup latches add none. Each partition segment "
             f"at the top is that partition's own chain of the same number.", "",
             rst_table(["Level", "Chains", "Flops a chain", "Reset synchronizer flops left off", "Capture mask flops"],
                       summary), "",
             "The order of each chain from scan_in to scan_out is listed below, with the shift time at 100 MHz.", "",
             rst_table(["Level", "Chain i", "Order from scan_in[i] to scan_out[i]", "Flops", "Lockups", "Shift (us)"],
                       rows)]
    return "\n".join(parts)


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def wrap_prose(content):
    """Prose lines of a block wrapped at 120 columns; tables stay as they are."""
    lines = []
    for block in content.split("\n\n"):
        lines.append(block if block.startswith("=") or "\n" in block else paragraph(block))
    return "\n\n".join(lines)


def replace_block(text, name, target, content):
    begin = f".. begin generated: {name} ({target})"
    end = f".. end generated: {name}"
    if text.count(begin) != 1 or text.count(end) != 1:
        raise TableError(f"the notes need exactly one '{begin}' and one '{end}' line")
    head, rest = text.split(begin, 1)
    _, tail = rest.split(end, 1)
    return f"{head}{begin}\n\n{wrap_prose(content)}\n\n{end}{tail}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", required=True, help="integration notes to update")
    parser.add_argument("--run", required=True, help="run record that the build belongs to")
    parser.add_argument("--target", required=True, help="make target named in the blocks")
    parser.add_argument("--pin-order", nargs="+", metavar="LEVEL=DEF")
    parser.add_argument("--supplies", nargs="+", metavar="LEVEL=DEF")
    parser.add_argument("--signoff", nargs="+", metavar="LEVEL=FOLDER",
                        help="sign-off's output folder of each level, for the IR figures")
    parser.add_argument("--clocks", metavar="HOLD_REPORTS")
    parser.add_argument("--chains", nargs="+", metavar="LEVEL=CHAINS")
    parser.add_argument("--masks", nargs="+", metavar="LEVEL=MASK")
    args = parser.parse_args()
    if not args.run.strip():
        print(f"integration_tables.py: name the run record of this build, as make {args.target} HANDOFF_RUN='...'")
        return 1
    try:
        text = open(args.doc).read()
        new = text
        if args.pin_order:
            new = replace_block(new, "pin order", f"make {args.target}",
                                pin_order_block(level_args(args.pin_order, "DEF"), args.run))
        if args.supplies:
            new = replace_block(new, "supply pins", f"make {args.target}",
                                supplies_block(level_args(args.supplies, "DEF"),
                                               level_args(args.signoff or [], "sign-off folder"), args.run))
        if args.clocks:
            new = replace_block(new, "clock insertion", f"make {args.target}", clocks_block(args.clocks, args.run))
        if args.chains:
            new = replace_block(new, "scan chains", f"make {args.target}",
                                scan_block(level_args(args.chains, "chain report"),
                                           level_args(args.masks or [], "capture mask"), args.run))
    except (TableError, OSError) as error:
        print(f"integration_tables.py: {error}")
        return 1
    if new == text:
        print(f"integration_tables.py: {args.doc} unchanged")
    else:
        open(args.doc, "w").write(new)
        print(f"integration_tables.py: {args.doc} updated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
