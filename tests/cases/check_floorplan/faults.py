#!/usr/bin/env python3
# ============================================================================
# faults.py  Placed DEF and chain report with known floorplan faults
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-chains", required=True)
    args = parser.parse_args()

    # scan_in[0] moved from the west edge to the middle of the east edge
    text = open(args.def_in).read()
    die = re.search(r"DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    pin = re.search(r"(- scan_in\\?\[0\\?\] \+ NET .*?\+ (?:PLACED|FIXED) \()\s*-?\d+\s+-?\d+\s*(\))", text, re.S)
    if not die or not pin:
        sys.exit("faults.py: no DIEAREA or pin scan_in[0] in " + args.def_in)
    moved = f"{pin.group(1)} {int(die.group(1)) - 150} {int(die.group(2)) // 2} {pin.group(2)}"
    open(args.out_def, "w").write(text[:pin.start()] + moved + text[pin.end():])

    # First lockup latch of chain 0 left out, positions renumbered
    lines = open(args.chains).read().splitlines()
    kept = []
    removed = False
    position = 0
    for line in lines:
        words = line.split()
        if words and words[0] == "chain" and words[1] == "0":
            words[3] = str(int(words[3]) - 1)
            line = "  ".join(words)
        if words and words[0] == "element" and words[1] == "0":
            if words[3] == "lockup" and not removed:
                removed = True
                continue
            words[2] = str(position)
            position += 1
            line = "  ".join(words)
        kept.append(line)
    if not removed:
        sys.exit("faults.py: chain 0 has no lockup latch in " + args.chains)
    open(args.out_chains, "w").write("\n".join(kept) + "\n")


if __name__ == "__main__":
    main()
