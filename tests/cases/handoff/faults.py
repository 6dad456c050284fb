#!/usr/bin/env python3
# ============================================================================
# faults.py  Hand-off views with one known fault each
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as kdb


def write(path, text):
    open(path, "w").write(text)
    print(f"faults.py: wrote {path}")


def replace_once(text, pattern, new, what, flags=0):
    changed, count = re.subn(pattern, new, text, flags=flags)
    if count == 0:
        sys.exit(f"faults.py: {what} not found")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top_netlist", required=True)
    args = parser.parse_args()
    renamed = f"{args.pin}_renamed"

    # A pin renamed in the abstract
    text = open(args.lef).read()
    text = replace_once(text, rf"^(\s*(?:PIN|END)\s+){re.escape(args.pin)}\s*$", rf"\g<1>{renamed}",
                        f"pin {args.pin} in {args.lef}", re.M)
    write(os.path.join(args.out, os.path.basename(args.lef)), text)

    # The same pin renamed in the timing view
    text = open(args.lib).read()
    text = replace_once(text, rf'pin\("{re.escape(args.pin)}"\)', f'pin("{renamed}")', f"pin {args.pin} in {args.lib}")
    write(os.path.join(args.out, os.path.basename(args.lib)), text)

    # One instance of a cell that no LEF holds
    text = open(args.netlist).read()
    stem = args.cell.split("_")[0]
    changed = re.sub(rf"^(\s*){re.escape(args.cell)}(\s)", rf"\g<1>{stem}_renamed\g<2>", text, count=1, flags=re.M)
    if changed == text:
        sys.exit(f"faults.py: no instance of {args.cell} in {args.netlist}")
    write(os.path.join(args.out, os.path.basename(args.netlist)), changed)

    # One buffer added to the top's netlist, whose output reaches nothing
    text = open(args.top_netlist).read()
    text = replace_once(text, r"^endmodule\s*$",
                        "  wire unloaded_net;\n  BUFx2_ASAP7_75t_R unloaded_buffer (.A(core_clk), .Y(unloaded_net));\nendmodule",
                        f"the end of the module in {args.top_netlist}", re.M)
    write(os.path.join(args.out, "unloaded_" + os.path.basename(args.top_netlist)), text)

    # One net left out of the parasitics
    lines = open(args.spef).read().split("\n")
    index = next((line.split()[0] for line in lines if len(line.split()) == 2 and line.split()[1] == args.net), None)
    if index is None:
        sys.exit(f"faults.py: net {args.net} not in the name map of {args.spef}")
    kept = []
    dropping = False
    for line in lines:
        if line.startswith("*D_NET ") and line.split()[1] == index:
            dropping = True
        if not dropping:
            kept.append(line)
        elif line.startswith("*END"):
            dropping = False
    if len(kept) == len(lines):
        sys.exit(f"faults.py: net {args.net} has no parasitics in {args.spef}")
    write(os.path.join(args.out, os.path.basename(args.spef)), "\n".join(kept))

    # The GDS's top cell renamed
    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    if cell is None:
        sys.exit(f"faults.py: no cell {args.top} in {args.gds}")
    cell.name = f"{args.top}_renamed"
    path = os.path.join(args.out, os.path.basename(args.gds))
    layout.write(path)
    print(f"faults.py: wrote {path}")


if __name__ == "__main__":
    main()
