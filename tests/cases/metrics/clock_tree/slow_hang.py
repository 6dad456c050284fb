#!/usr/bin/env python3
# ============================================================================
# slow_hang.py  Top export with one hung clock net made slow
# ============================================================================

import argparse
import os
import sys


def scale_net(source, target, pin, factor):
    instance, _, pin_name = pin.rpartition(":")
    codes = {}
    scaled = 0
    block = None
    with open(source) as spef, open(target, "w") as out:
        section = ""
        for line in spef:
            words = line.split()
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and len(words) == 2 and words[0].startswith("*"):
                codes[words[1].replace("\\", "")] = words[0]
            elif line.startswith("*D_NET"):
                section = "net"
                block = [line]
                continue
            if block is None:
                out.write(line)
                continue
            block.append(line)
            if not line.startswith("*END"):
                continue
            code = codes.get(instance)
            hit = code is not None and any(
                len(item.split()) >= 2 and item.split()[0] == "*I" and item.split()[1] == f"{code}:{pin_name}"
                for item in block)
            if hit:
                part = ""
                for item in block:
                    fields = item.split()
                    if item.startswith("*RES"):
                        part = "res"
                    elif item.startswith("*") and not item[1].isdigit():
                        part = ""
                    if part == "res" and len(fields) == 4 and fields[0].isdigit():
                        item = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:.6g}\n"
                        scaled += 1
                    out.write(item)
            else:
                out.writelines(block)
            block = None
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--export", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.export):
        if not name.startswith((args.partition + ".", args.level + ".")) or ".flat." in name:
            continue
        source = os.path.join(args.export, name)
        target = os.path.join(args.out, name)
        if os.path.lexists(target):
            os.remove(target)
        if name.startswith(args.level + ".") and name.endswith(".spef") and name != args.level + ".extracted.spef":
            scaled = scale_net(source, target, args.pin, args.factor)
            if scaled == 0:
                sys.exit(f"slow_hang.py: no net to {args.pin} with resistors in {source}")
            print(f"slow_hang.py: {scaled} resistors of the net to {args.pin} scaled by {args.factor:g} in {target}")
        else:
            os.symlink(os.path.abspath(source), target)


if __name__ == "__main__":
    main()
