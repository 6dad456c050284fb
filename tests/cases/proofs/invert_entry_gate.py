#!/usr/bin/env python3
# ============================================================================
# invert_entry_gate.py  Port FIFO copy with one entry gate pin inverted
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit("invert_entry_gate.py: " + message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--entry", type=int, required=True)
    parser.add_argument("--pin", choices=["clk", "enable"], required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.source).read()

    # The gate inside the entry loop, whose genvar is index
    gate = re.search(r"amq_clock_gate\s+u_entry_gate\s*\((.*?)\);", text, re.S)
    if not gate:
        fail("no u_entry_gate in " + args.source)
    pin = re.search(r"\." + args.pin + r"(\s*)\((.*)\)", gate.group(1))
    if not pin:
        fail(f"u_entry_gate has no pin {args.pin}")
    driver = pin.group(2).strip()
    start = gate.start(1) + pin.start()
    end = gate.start(1) + pin.end()
    inverted = f".{args.pin}{pin.group(1)}((index == {args.entry}) ? !({driver}) : ({driver}))"
    text = text[:start] + inverted + text[end:]

    text, renamed = re.subn(r"(\bmodule\s+)amq_port_fifo\b", r"\g<1>" + args.module, text, count=1)
    if not renamed:
        fail("no module amq_port_fifo in " + args.source)

    note = f"// Generated from {args.source}: pin {args.pin} of entry {args.entry}'s gate inverted"
    open(args.output, "w").write(note + "\n" + text)


if __name__ == "__main__":
    main()
