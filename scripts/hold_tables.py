#!/usr/bin/env python3
# ============================================================================
# hold_tables.py  Hold and hold-buffer tables for a run record
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

LEVELS = {"amq_port": "partition", "arras_amq": "top"}
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
BUDGET_SECTION = "Need per interface"


class TableError(Exception):
    pass


def rst_table(header, rows):
    """A simple reStructuredText table, columns as wide as their cells."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def signed(value):
    return f"{float(value):+.1f}"


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_rows(path):
    if not os.path.exists(path):
        raise TableError(f"{path} is missing: the report was not written")
    return [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]


def hold_summary(folder, level, mode, corner):
    rows = read_rows(os.path.join(folder, f"{level}.{mode}.{corner}.hold.tsv"))
    summary = [row for row in rows if row[0] == "summary"]
    if len(summary) != 1 or len(summary[0]) != 9:
        raise TableError(f"{level} {mode} {corner}: no summary line in its report")
    _, _, _, _, timing, endpoints, worst, total, violating = summary[0]
    groups = {row[1]: row[2:] for row in rows if row[0] == "group"}
    return {"timing": timing, "endpoints": int(endpoints), "worst": worst, "total": total,
            "violating": int(violating), "groups": groups}


def buffer_report(folder, level):
    rows = read_rows(os.path.join(folder, f"{level}.hold_buffers.tsv"))
    heads = [row for row in rows if row[0] == "level"]
    if len(heads) != 1:
        raise TableError(f"{level}: no level line in its hold-buffer report")
    _, _, stage, cell_area, count, area, share, limit = heads[0]
    return {"stage": stage, "cell_area": float(cell_area), "count": int(count), "area": float(area),
            "share": float(share), "limit": float(limit),
            "interfaces": [(row[1], int(row[2]), float(row[3]), float(row[4])) for row in rows if row[0] == "interface"],
            "modes": {row[1]: (int(row[2]), float(row[3]), float(row[4])) for row in rows if row[0] == "mode"},
            "other": [(row[1], int(row[2]), float(row[3])) for row in rows if row[0] == "other"]}


# ----------------------------------------------------------------------------
# The specification's need per interface
# ----------------------------------------------------------------------------

def specification_needs(path):
    lines = open(path).read().splitlines()
    start = next((number for number, line in enumerate(lines) if re.fullmatch(rf"[\d.]+\s+{BUDGET_SECTION}", line.strip())),
                 None)
    if start is None:
        raise TableError(f"{path}: no section '{BUDGET_SECTION}'")
    rules = [number for number in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+ *", lines[number])]
    if len(rules) < 3:
        raise TableError(f"{path}: no table in '{BUDGET_SECTION}'")
    columns = [(found.start(), found.end()) for found in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[start:(columns[index + 1][0] if index + 1 < len(columns) else len(line))].strip()
                 for index, (start, _) in enumerate(columns)]
        # A row carries its need or its area; other lines continue the row above
        if cells[2] or cells[-1]:
            rows.append(cells)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
    needs = {}
    for cells in rows:
        found = re.fullmatch(r"(top|partition):\s+(.*)", cells[0])
        if not found or found.group(2) == "total":
            continue
        level = next(name for name, kind in LEVELS.items() if kind == found.group(1))
        needs[(level, found.group(2))] = float(cells[-1].replace(",", ""))
    if not needs:
        raise TableError(f"{path}: no interface rows in '{BUDGET_SECTION}'")
    return needs


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# The hold sessions take sign-off's parasitics of a corner where sign-off has
# read the layout, else the hand-off's extraction; the export says which.
def parasitics_source(folder, level):
    path = os.path.join(folder, "export", f"{level}.export")
    if not os.path.exists(path):
        raise TableError(f"{path} is missing: the sessions' netlist was not exported")
    sources = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "parasitics":
            sources = dict(word.split(":", 1) for word in words[1:])
    if not sources:
        raise TableError(f"{path} has no parasitics line")
    if set(sources.values()) == {"sign-off"}:
        return "sign-off's parasitics"
    if set(sources.values()) == {"hand-off"}:
        return "the hand-off's own extraction, since sign-off has not read this layout"
    return "parasitics of " + ", ".join(f"{source} at {corner}" for corner, source in sources.items())


def hold_table(folder, level):
    reports = {(mode, corner): hold_summary(folder, level, mode, corner) for mode in MODES for corner in CORNERS}
    timing = {report["timing"] for report in reports.values()}
    rows = []
    for corner in CORNERS:
        row = [corner.upper()]
        for mode in MODES:
            report = reports[(mode, corner)]
            row += [signed(report["worst"]), f"{float(report['total']):.1f}",
                    f"{report['violating']} of {report['endpoints']:,}"]
        rows.append(row)
    header = ["Corner"] + [f"{mode} {figure}" for mode in MODES for figure in ("worst", "total", "violating")]
    return timing, rst_table(header, rows)


def buffer_table(folder, level, needs):
    report = buffer_report(folder, level)
    rows = []
    for name, count, area, budget in report["interfaces"]:
        need = needs.get((level, name))
        if need is not None and abs(need - budget) > 0.05:
            raise TableError(f"hold_buffers.tcl gives {level} '{name}' {budget} um2, the specification {need} um2")
        shown = f"{need:.1f}" if need is not None else f"{budget:.1f} (rest)"
        rows.append([name, str(count), f"{area:.1f}", shown])
    rows.append(["all", str(report["count"]), f"{report['area']:.1f}",
                 f"{report['limit'] / 100 * report['cell_area']:.1f} (limit)"])
    modes = {mode: f"{count:,} buffers ({area:.1f} um2, {share:.2f}%)"
             for mode, (count, area, share) in report["modes"].items()}
    if sorted(modes) != sorted(MODES):
        raise TableError(f"{level}: the hold-buffer report splits by {sorted(modes)}, not {list(MODES)}")
    other = " and ".join(f"{count} delay {'cell' if count == 1 else 'cells'} named {stem}* ({area:.1f} um2)"
                         for stem, count, area in report["other"])
    return report, rst_table(["Interface", "Buffers", "Area (um2)", "Need (um2)"], rows), modes, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the hold and hold-buffer reports")
    parser.add_argument("--specification", required=True)
    parser.add_argument("--run", required=True, help="run record that the build belongs to")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.run.strip():
        print("hold_tables.py: name the run record of this build, as make hold-reports HANDOFF_RUN='...'")
        return 1
    try:
        needs = specification_needs(args.specification)
        parts = [f".. Generated by make hold-reports (scripts/hold_tables.py) from the run '{args.run}'.", ""]
        for level, kind in LEVELS.items():
            timing, table = hold_table(args.reports, level)
            parts += [f"Hold slack of the {kind} {level} at each corner and mode is listed below in ps, from the "
                      f"final layout of the run '{args.run}' with {parasitics_source(args.reports, level)}, timed "
                      f"{'; '.join(sorted(timing))}.", "", table, ""]
        for level, kind in LEVELS.items():
            report, table, modes, other = buffer_table(args.reports, level, needs)
            parts += [f"The {kind}'s hold buffers are listed below by interface against the specification's need. "
                      f"They take {report['area']:.1f} um2, {report['share']:.2f}% of {report['cell_area']:,.1f} um2 "
                      f"of standard cells, against a limit of {report['limit']:.0f}%. Shift mode needs those between "
                      f"scan flops and those behind scan_in, {modes['shift']}, and func mode the rest, "
                      f"{modes['func']}."
                      + (f" The port buffers also hold {other}, which the share leaves out." if other else ""),
                      "", table, ""]
    except (TableError, OSError) as error:
        print(f"hold_tables.py: {error}")
        return 1
    text = "\n".join(part if part.startswith(("=", "..")) or not part else textwrap.fill(part, width=120)
                     for part in parts)
    open(args.out, "w").write(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
