#!/usr/bin/env python3
# ============================================================================
# hold_condition.py  Copy of a module with one register's condition held
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit("hold_condition.py: " + message)


def block_bounds(lines, line_index):
    start = line_index
    while start >= 0 and not re.match(r"\s*always_ff\b", lines[start]):
        start -= 1
    if start < 0:
        fail(f"line {line_index + 1} is in no always_ff block")

    depth = 0
    for index in range(start, len(lines)):
        code = lines[index].split("//")[0]
        depth += len(re.findall(r"\bbegin\b", code))
        depth -= len(re.findall(r"\bend\b", code))
        if depth == 0 and index > start:
            return start, index
    fail("no end of the always_ff block at line " + str(start + 1))


def assigned_register(line):
    match = re.match(r"\s*([A-Za-z_]\w*)\b[^<=]*<=", line)
    return match.group(1) if match else None


def held_condition(line, value):
    match = re.search(r"\bif\s*\(", line)
    if not match:
        fail("the condition line holds no 'if ('")
    depth = 0
    for index in range(match.end() - 1, len(line)):
        if line[index] == "(":
            depth += 1
        elif line[index] == ")":
            depth -= 1
            if depth == 0:
                return line[:match.end()] + value + line[index:]
    fail("unbalanced condition: " + line.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--line", type=int, required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--held", choices=["false", "true"], required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.source).read().splitlines()
    condition_index = args.line - 1
    if not 0 <= condition_index < len(lines):
        fail(f"{args.source} has no line {args.line}")
    start, end = block_bounds(lines, condition_index)

    # Registers of the block, each by the first name on an assignment line
    registers = {assigned_register(line) for line in lines[start:end + 1]} - {None}
    if args.register not in registers:
        fail(f"{args.register} is not assigned in the block at line {start + 1}")

    # The block is split in two: the other registers keep the code as it is,
    # and the held register gets a copy with the one condition replaced.
    value = "1'b0" if args.held == "false" else "1'b1"
    others = [line for line in lines[start:end + 1] if assigned_register(line) in (None, *(registers - {args.register}))]
    held = []
    for index in range(start, end + 1):
        register = assigned_register(lines[index])
        if register is not None and register != args.register:
            continue
        held.append(held_condition(lines[index], value) if index == condition_index else lines[index])

    split = (others + [""] if registers - {args.register} else []) + held
    mutated = lines[:start] + split + lines[end + 1:]

    # Module renamed so that both copies elaborate together
    header = next((index for index, line in enumerate(mutated) if re.match(r"\s*module\s+\w+", line)), None)
    if header is None:
        fail("no module header in " + args.source)
    mutated[header] = re.sub(r"(\bmodule\s+)\w+", r"\g<1>" + args.module, mutated[header], count=1)

    note = f"// Generated from {args.source}: line {args.line} held {args.held} for {args.register}"
    open(args.output, "w").write(note + "\n" + "\n".join(mutated) + "\n")


if __name__ == "__main__":
    main()
