#!/usr/bin/env python3
# ============================================================================
# equal_trace.py  Negative case for first_difference.py
# ============================================================================

# Copies the difference run's trace with the held copy's response and first
# cycle replaced by the original's, so that the two responses are equal and
# first_difference.py must fail on the copy.

import sys

PAIRS = {"held_first_cycle": "original_first_cycle", "held_response": "original_response"}


def fail(message):
    sys.exit("equal_trace.py: " + message)


def main():
    if len(sys.argv) != 3:
        fail("usage: equal_trace.py TRACE.vcd COPY.vcd")
    lines = open(sys.argv[1]).read().splitlines()
    identifiers = {}
    depth = 0
    header_end = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            depth += 1
        elif words[0] == "$upscope":
            depth -= 1
        elif words[0] == "$var" and depth == 1:
            identifiers[words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            header_end = index
            break
    if header_end is None:
        fail("no end of definitions in " + sys.argv[1])
    missing = [name for pair in PAIRS.items() for name in pair if name not in identifiers]
    if missing:
        fail("not in the trace: " + ", ".join(missing))
    source_to_target = {identifiers[original]: identifiers[held] for held, original in PAIRS.items()}
    targets = set(source_to_target.values())

    body = []
    for line in lines[header_end + 1:]:
        words = line.split()
        if len(words) == 2 and words[0][0] in "bB":
            if words[1] in targets:
                continue
            body.append(line)
            if words[1] in source_to_target:
                body.append(f"{words[0]} {source_to_target[words[1]]}")
        else:
            body.append(line)
    open(sys.argv[2], "w").write("\n".join(lines[:header_end + 1] + body) + "\n")


if __name__ == "__main__":
    main()
