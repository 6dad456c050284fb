#!/usr/bin/env python3
# ============================================================================
# first_difference.py  Both responses of the register difference trace
# ============================================================================

# Reads the cover trace of reg_differ_miter (a VCD file) and prints, for the
# original register block and for the copy under test, the ring_clk cycle in
# which its response began to leave ring_out, the answer time from the
# request's last byte, and the response's fields. Cycles count ring_clk edges
# from the release of the ring reset. A missing signal or an unreadable value
# is an error.

import re
import sys

SIGNALS = ["request_cycle", "original_first_cycle", "held_first_cycle",
           "original_bytes", "held_bytes", "original_response", "held_response"]


def fail(message):
    sys.exit("first_difference.py: " + message)


def read_final_values(path):
    names = {}
    scope = []
    values = {}
    in_header = True
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if in_header:
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    # $var kind width id name [range] $end, at the miter's own level
                    if len(scope) == 1:
                        names.setdefault(words[3], []).append(words[4])
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue
            token = words[0]
            if token[0] in "bB":
                if len(words) < 2:
                    fail("vector change without an identifier: " + line.strip())
                values[words[1]] = token[1:]
            elif token[0] in "01xXzZ":
                values[token[1:]] = token[0]
    final = {}
    for identifier, signal_names in names.items():
        for name in signal_names:
            if name in SIGNALS and identifier in values:
                bits = values[identifier]
                if re.search(r"[xXzZ]", bits):
                    fail(f"{name} is unknown at the end of the trace")
                final[name] = int(bits, 2)
    missing = [name for name in SIGNALS if name not in final]
    if missing:
        fail("not in the trace: " + ", ".join(missing))
    return final


def fields(response):
    command = response >> 48
    address = (response >> 32) & 0xFFFF
    data_bytes = [(response >> shift) & 0xFF for shift in (24, 16, 8, 0)]
    data = data_bytes[0] | (data_bytes[1] << 8) | (data_bytes[2] << 16) | (data_bytes[3] << 24)
    return command, address, data


def main():
    if len(sys.argv) != 2:
        fail("usage: first_difference.py TRACE.vcd")
    final = read_final_values(sys.argv[1])
    for side in ("original", "held"):
        if final[side + "_bytes"] != 7:
            fail(f"the {side} response is not complete in the trace")
    request = final["request_cycle"]
    print(f"request's last byte taken from ring_in in ring_clk cycle {request}")
    for side, label in (("original", "original register block"), ("held", "acknowledge held at 1")):
        first = final[side + "_first_cycle"]
        command, address, data = fields(final[side + "_response"])
        error = (command >> 4) & 1
        print(f"{label:24s} ring_out cycles {first} to {first + 6} ({first - request} after the request), "
              f"command 0x{command:02X} (error {error}), address 0x{address:04X}, data 0x{data:08X}")
    if (final["original_first_cycle"] == final["held_first_cycle"]
            and final["original_response"] == final["held_response"]):
        fail("the two responses are equal: the trace shows no difference")


if __name__ == "__main__":
    main()
